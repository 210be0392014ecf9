==================================
Birchwood-RDC ports and registers
==================================

At its ports the block takes one ADC word per reader per cycle, returns one
word of three equalized samples per reader per cycle to the detector, and
drives a VGA code and a coarse phase code back to each reader's front end.
Everything there is synchronous to ``clk`` (680 ps), with no handshake. The
registers sit behind a 32-bit AXI4-Lite slave on ``axi_clk``, which is ``clk``
divided by two, with its rising edges on every other rising edge of ``clk``.
At the pins ``axi_clk`` may arrive up to 20 ps before or after ``clk``. How the
outputs are computed is in *Birchwood-RDC specification*.

In this document core edges are numbered so that ``axi_clk`` rises with the
even ones. Word w of a reader is the ADC word that the top's port register
takes at core edge ``c_w``.

Ports
=====

===================  ===  =====  ========  =====================================================
port                 dir  width  clock     use
===================  ===  =====  ========  =====================================================
``clk``              in   1                core clock
``rst_n``            in   1      clk       core reset, active low, at least 16 cycles
``adc_data``         in   72     clk       ADC words of the four readers
``vga_code``         out  32     clk       VGA gain codes, unsigned
``pi_coarse``        out  28     clk       coarse phase codes to the phase interpolators, unsigned
``det_data``         out  96     clk       equalized samples
``det_valid``        out  4      clk       ``det_data`` of the reader is valid
``det_sync``         out  4      clk       sync mark found, one-cycle strobe
``det_sync_phase``   out  8      clk       which sample of the ``det_data`` word ends the mark
``axi_clk``          in   1                AXI4-Lite clock
``s_axi_aresetn``    in   1      axi_clk   AXI reset, active low
``s_axi_awaddr``     in   12     axi_clk   write address (byte address)
``s_axi_awprot``     in   3      axi_clk   ignored
``s_axi_awvalid``    in   1      axi_clk
``s_axi_awready``    out  1      axi_clk
``s_axi_wdata``      in   32     axi_clk
``s_axi_wstrb``      in   4      axi_clk   byte enables, honoured
``s_axi_wvalid``     in   1      axi_clk
``s_axi_wready``     out  1      axi_clk
``s_axi_bresp``      out  2      axi_clk   00 OKAY, 10 SLVERR
``s_axi_bvalid``     out  1      axi_clk
``s_axi_bready``     in   1      axi_clk
``s_axi_araddr``     in   12     axi_clk   read address (byte address)
``s_axi_arprot``     in   3      axi_clk   ignored
``s_axi_arvalid``    in   1      axi_clk
``s_axi_arready``    out  1      axi_clk
``s_axi_rdata``      out  32     axi_clk
``s_axi_rresp``      out  2      axi_clk   00 OKAY, 10 SLVERR
``s_axi_rvalid``     out  1      axi_clk
``s_axi_rready``     in   1      axi_clk
``scan_en``          in   1                scan shift enable, 0 in functional mode
``scan_in``          in   21               scan chain inputs
``scan_out``         out  21               scan chain outputs
===================  ===  =====  ========  =====================================================

``det_sync_phase`` was added after the first plan, because a strobe per word
could not say which of its three samples ends the mark. The port delays are
listed with the port budgets in *Birchwood-RDC specification*, section
Pipeline.

Bit layouts
-----------

====================  ====================  ====================================================
port                  reader R              within the reader
====================  ====================  ====================================================
``adc_data``          bits 18R+17 to 18R    sample k (k = 0 earliest) in bits 6k+5 to 6k
``vga_code``          bits 8R+7 to 8R
``pi_coarse``         bits 7R+6 to 7R
``det_data``          bits 24R+23 to 24R    sample k in bits 8k+7 to 8k
``det_valid``         bit R
``det_sync``          bit R
``det_sync_phase``    bits 2R+1 to 2R       k (0 to 2) of the mark's last sample, 0 when ``det_sync`` is 0
====================  ====================  ====================================================

ADC samples are 6-bit two's complement. Each ``det_data`` sample is 8-bit two's
complement in quarter ADC steps (4 is one ADC step). Within a reader, sample k
of word w is sample ``3w + k`` of the reader's stream. Readers 0 and 1 belong
to actuator 0, readers 2 and 3 to actuator 1.

Scan chain i runs from ``scan_in[i]`` to ``scan_out[i]``. Chains 0 to 15 are
chain c (0 to 3) of reader R's three tiles, with ``i = 4R + c``. Chains 16 to
19 hold the top's core-domain flops and chain 20 its AXI-domain flops. In
``shift`` mode both clocks run at 200 MHz with ``scan_en`` high.

Cycle relation between ADC words and outputs
============================================

For word w of a reader, taken at the port at edge ``c_w``:

* ``det_data`` of word w, and its ``det_valid``, ``det_sync`` and
  ``det_sync_phase``, load at edge ``c_w + 16``.
* ``pi_coarse`` and ``vga_code`` load at edge ``c_w + 15`` from the loop update
  that used the timing and gain errors of word w. Those errors also depend on
  the first samples of word w+1, so a change in the ADC word taken at edge c
  can first show in ``pi_coarse`` and ``vga_code`` loaded at edge ``c + 14``.
  Counting the port edge as edge 1, that is edge 15 against the bound of 20.
* The front end is expected to sample the ADC word that the port takes at edge
  c under the coarse code that ``pi_coarse`` held after edge
  ``c - 1 - pi_delay``. ``pi_delay`` (0 to 7, in ``TLOOP``) must be set to match
  the front end, because the top uses it to pick the coarse code of the words
  in flight.

``adc_data`` is taken on every edge while the reader runs. There is no input
valid, and a reader has no bubbles, so a running reader outside refill has
``det_valid`` high on every cycle.

A stopped reader keeps ``det_data``, ``pi_coarse`` and ``vga_code`` at their
last values, and its ``det_valid``, ``det_sync`` and ``det_sync_phase`` are 0
from the third edge after the ``ACT_ENABLE`` write until the refill after the
restart ends. If the write that sets the bit again is performed at edge f,
``det_valid`` rises after edge f+35 with the word taken at the port at edge
f+19.

Reset values
------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - output
     - value in and after reset
   * - ``det_data``
     - 0 in reset. After it a word is valid only with ``det_valid``
   * - ``det_valid``, ``det_sync``, ``det_sync_phase``
     - 0
   * - ``pi_coarse``
     - 0
   * - ``vga_code``
     - 128
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - 0 from an ``axi_clk`` edge that samples ``rst_n`` or ``s_axi_aresetn``
       low until one samples it high
   * - ``s_axi_bvalid``, ``s_axi_rvalid``
     - 0 from the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low
       until a response after the AXI reset. A core reset that cuts a transfer
       raises an SLVERR response

Every output reaches its reset value within 16 cycles of ``rst_n`` falling.
The core logic is in reset from the second core edge that samples ``rst_n``
low to the second core edge that samples it high. After a core reset both
actuators run and refill, and ``det_valid`` rises 33 edges after the edge on
which the core logic leaves reset.

Register map
============

Registers are 32 bits wide at word-aligned byte addresses, and the two low
address bits are ignored. Reads return 0 in unused bits. The per-reader
registers of reader R start at ``B = 0x100 * (R + 1)``. Settings marked as
tile settings are copied into the reader's three tiles over their ``cfg_``
port.

=================  ==================  ======  ========================================  ==================
address            name                access  fields                                    reset
=================  ==================  ======  ========================================  ==================
0x000              ``ID``              RO      [31:0] 0x52444301                         0x52444301
0x004              ``ACT_ENABLE``      RW      [1:0] enable of actuator 1 and 0          0x3
0x008              ``STATUS``          RO      [1:0] actuator stopped or refilling
0x00C              ``SCRATCH``         RW      [31:0]                                    0
B + 0x00           ``TLOOP``           RW      [0] en, [7:4] kp_shift,                   en 0, kp_shift 8,
                                               [11:8] ki_shift, [14:12] pi_delay         ki_shift 2, pi_delay 0
B + 0x04           ``GLOOP``           RW      [0] en, [6:4] kg_shift                    en 0, kg_shift 2
B + 0x08           ``LMS``             RW      [0] en, [7:4] step_shift,                 en 0, step_shift 12,
                                               [11:8] comp_shift, [14:12] batch_code     comp_shift 4,
                                               (tile setting)                            batch_code 0
B + 0x0C           ``SLICER``          RW      [6:0] thr, [14:8] L (tile setting)        thr 16, L 64
B + 0x10           ``SYNC_PATTERN``    RW      [15:0] (tile setting)                     0xE9B3
B + 0x14           ``SYNC_THRESHOLD``  RW      [11:0] (tile setting)                     1500
B + 0x18           ``PHASE``           RO      [23:0] phase accumulator ``acc_loop``     0
B + 0x1C           ``FREQ``            RW      [23:0] frequency integrator               0
B + 0x20           ``GAIN``            RO      [17:0] gain integrator                    0x20000
B + 0x80 + 4k      ``COEF`` k          RW      [9:0] coefficient k, signed Q2.8          k = 0: 256, else 0
                                               (tile setting, master copy)
=================  ==================  ======  ========================================  ==================

``COEF`` k exists for k below ``EQ_TAPS``. Bit a of ``STATUS`` is 1 while
actuator a is stopped or in its refill, and during a core reset. The refill
ends on the edge at which its counter ``rf`` reaches 0: f+34 after a restart
performed at edge f, and x+32 after a core reset that the core logic leaves
at edge x. In ``PHASE``, bits 23 to 17 are the coarse code and bits 16 to 11
the fraction. A ``batch_code`` of 6 or 7 is stored, and read back, as 5.

Every other address is unmapped. A write to it changes nothing and a read
returns 0, both with SLVERR. A write to a read-only register changes nothing
and is answered OKAY. Bytes whose ``s_axi_wstrb`` bit is 0 keep their value,
and a tile setting is sent to the tiles with the bytes merged in the top.

AXI4-Lite transfers
===================

The slave holds one write and one read at a time. Its READY outputs are::

   AWREADY = axi_ok & core_ok & !aw_held & !wr_busy & !bvalid
   WREADY  = axi_ok & core_ok & !w_held  & !wr_busy & !bvalid
   ARREADY = axi_ok & core_ok & !ar_held & !rd_busy & !rvalid

``axi_ok`` is low after an ``axi_clk`` edge that samples ``s_axi_aresetn``
low. ``core_ok`` is low after an ``axi_clk`` edge that samples ``rst_n`` low,
which at every ``axi_clk`` edge matches the core's own reset in the cycle
before that edge. Both are ``axi_clk`` registers, so the READY outputs change
only on ``axi_clk`` edges. AW and W may come in either order
or together. The write is issued at the ``axi_clk`` edge of the later of the
two handshakes, or after a read in progress, as described below.

The register file takes every request from the slave through a request
register on ``clk`` beside the slave (the address selects, data, strobes, the
request toggle and the AXI reset), so that no path from an ``axi_clk``
register runs across the die. A request issued at an ``axi_clk`` edge is
therefore seen by the register file one core edge later and performed on the
core edge after that.

Write, with both handshakes at edge 10:

====  ===========================================================================
edge  event
====  ===========================================================================
10    AW and W handshakes. The write is issued, and AWREADY and WREADY fall.
11    The request register takes the write.
12    The register file performs the write. A tile setting waits instead for the
      first core edge from 12 on without an LMS write on that reader's ``cfg_``
      port.
14    BVALID rises with BRESP (the first ``axi_clk`` edge after the write was
      performed).
16    BVALID falls if BREADY was high. AWREADY and WREADY rise after this edge.
18    The next write can be accepted.
====  ===========================================================================

Read, with the AR handshake at edge 10 and no write pending:

====  ===========================================================================
edge  event
====  ===========================================================================
10    AR handshake. The read is issued and ARREADY falls.
11    The request register takes the read.
12    The register file reads the value held before this edge.
14    RVALID rises with RDATA and RRESP.
16    RVALID falls if RREADY was high. ARREADY rises after this edge.
====  ===========================================================================

With BREADY and RREADY held high the slave completes at most one write every
four ``axi_clk`` cycles, and likewise one read.

Reads and writes are never in flight together, which keeps them apart in the
register file and on the readers' coefficient read port. A read is issued at
its handshake (or at once, if it is held) unless a write is in progress or is
being issued on the same edge. Otherwise it is issued at the edge at which that
write's BVALID rises, so it returns the written value. A write of which only AW
or only W has arrived does not hold a read back: the read passes it and returns
the value from before that write. A write whose AW and W have both arrived is
issued at once unless a read is in progress. Otherwise it is issued at the edge
at which that read's RVALID rises. When a read and a write become ready on the
same edge, the write goes first.

So RVALID depends only on ARVALID and ARREADY, never on WVALID or BREADY, and
BVALID depends only on the write's own handshakes and on a read already issued,
never on RREADY. A master may hold back W (or AW) until it has the data of a
read. Release 1.3 made a read wait for a write of which only one half had
arrived, so such a master deadlocked, and it could issue a write while a read
was in flight.

Write, with AW at edge 10 and W held back until RVALID of a read whose AR
handshake is at edge 12:

====  ===========================================================================
edge  event
====  ===========================================================================
10    AW handshake. AWREADY falls.
12    AR handshake. The read is issued past the lone AW.
16    RVALID rises with the value from before the write.
18    W handshake. The write is issued.
22    BVALID rises.
====  ===========================================================================

Read, with the AR handshake at edge 10, and AW and W both at edge 12:

====  ===========================================================================
edge  event
====  ===========================================================================
10    AR handshake. The read is issued.
12    AW and W handshakes. The write waits for the read.
14    RVALID rises, and the write is issued on the same edge.
18    BVALID rises.
====  ===========================================================================

A register written at core edge p is used by the core from the cycle after p.
A tile setting goes to the ``cfg_`` port register at p, and the tiles' FIR,
slicer or correlator use it from the cycle after edge p+2. The slicer decides
in the error stage, so a new ``thr`` or ``L`` is first used by the errors that
load at p+3, tile 0's decision on the previous word's phase 2 included; a new
sync pattern or threshold is first used by the metric that loads at p+3.

Resets in the middle of a transfer
----------------------------------

A core reset cuts each transfer that has both its halves and has not yet
received its response. At the first ``axi_clk`` edge at which ``core_ok`` is
low, a write that is in progress, or whose AW and W have both arrived, is
answered with SLVERR (BVALID rises), and a read that is held or in progress is
answered with SLVERR and RDATA 0. A response already raised before the reset
keeps its value. The core reset also returns the registers to their reset
values, so SLVERR tells the master that the write may not have taken effect.
No new transfer is accepted while the core reset lasts.

A write of which only AW or only W has arrived is not cut, because AXI lets
BVALID rise only after both handshakes. Its half stays held through the
reset. The other half is accepted after the reset, and the write is then
performed on the registers' reset values and answered as usual. Release 1.3
answered such a write with SLVERR at the reset, and its late W was then paired
with the next AW.

An AXI reset returns the slave to idle. BVALID, RVALID and the READY outputs
fall after the first ``axi_clk`` edge that samples ``s_axi_aresetn`` low, and
stay low while it is low. The slave registers ``s_axi_aresetn`` for the rest of
the interface, but clears BVALID and RVALID from the pin itself, so a response
that would complete on that edge is not raised. The register file
sees the AXI reset through its request register, one core edge after the
slave. If the ``axi_clk`` edge that first samples ``s_axi_aresetn`` low is
edge e, a request can still be performed at core edge e+1, and a request that
is not performed by then, including a tile-setting write waiting for the
``cfg_`` port, is dropped and changes no register. A write that was performed
stays performed, and its response is discarded. No response from before the
reset can appear after it.

BRESP, RRESP and RDATA keep their last values while BVALID and RVALID are low,
and are 0 (OKAY) after an AXI reset.

An AW, W or AR presented in the first ``axi_clk`` cycle after either reset
ends is accepted on the edge that ends that cycle, provided no earlier response
is still waiting for its READY and, after a core reset, no half of a write of
the same channel is held through it (a held AW keeps AWREADY low until its
write completes, and a held W likewise WREADY).

Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - requests
     - outcome
   * - AXI write to ``COEF`` k and LMS update of tap k
     - The AXI value wins. The write is performed on the first core edge
       without an LMS write on the reader's ``cfg_`` port. On that edge the
       master copy and the port take the AXI value, the compensation
       history of tap k is cleared, and any LMS result for tap k still in
       the update pipeline is dropped, a result that the top takes from the
       tiles on that edge included. Results of later batches apply to
       the new value as usual.
   * - AXI write to a tile setting and LMS writes on the same ``cfg_`` port
     - The LMS writes go first. The AXI write waits in the register file
       (at most ``EQ_TAPS`` cycles) and BVALID waits with it. Then the
       top's copy and the port register are written on one edge, and the
       tiles' settings load two edges later. A write to ``LMS`` waits as a whole,
       because of its ``batch_code`` field.
   * - read and write of one register, held together
     - The write goes first and the read returns the new value.
   * - read, with AW (or W) of a write held and its other half held back
       by the master until RVALID
     - The read is issued past the half write and returns the value from
       before it. The write completes once its other half arrives. Release
       1.3 waited for the write, and the transfer never completed.
   * - read in flight, and AW and W of a write to the same ``COEF`` k (partial
       strobes) on the next ``axi_clk`` edge
     - The read returns the value from before the write. The write is issued
       at the edge at which RVALID rises, and performed with its strobes on
       the master copy and the tiles. Release 1.3 issued the write while the
       read was in flight.
   * - core reset while only AW or only W of a write has arrived
     - The half is held through the reset. The write completes with its
       other half on the reset register values and is answered as usual, and
       the next write goes to its own address. Release 1.3 answered with SLVERR at the
       reset and wrote the late W's data to the next write's address.
   * - AXI write to ``FREQ`` and the integrator update on the same edge
     - The AXI value wins. On that edge the phase accumulator still adds
       the old ``FREQ``.
   * - read of a register that the core updates (``PHASE``, ``FREQ``,
       ``GAIN``, ``COEF`` k, ``STATUS``)
     - The read returns the value held before its core edge (edge 12
       above), and an update on that edge shows in the next read.
   * - core reset during a transfer
     - SLVERR, as described above. Registers return to their reset values.
   * - AXI reset during a transfer
     - The request is cancelled. A write not yet performed changes no
       register, and no response is given.
   * - access in the first cycle after a core or AXI reset ends
     - Accepted, as described above. After a core reset, a half write held
       through the reset completes when its other half arrives. A read in
       that first cycle passes it, unless the other half arrives on the same
       edge, when the write goes first.
   * - write to a stopped reader
     - Kept. Coefficients and tile settings are performed at once, since a
       stopped reader makes no LMS writes, and reach the master copy and
       the tiles, whose settings stay on the free-running clock. ``FREQ``
       and the loop fields are kept too, and the reader uses them after its
       refill.
   * - ``ACT_ENABLE`` write and any other pending write
     - The order is free, because they act on separate registers.

Tile interface
==============

This section is for integration. The twelve tiles ``u_tile_r<R>_p<P>`` are
identical hard macros, wired by the top. Each tile input except the
``tile_phase`` strap goes straight into a register, and each tile output
comes straight from one.

====================  ===  =====  =====================================================
port                  dir  width  use
====================  ===  =====  =====================================================
``clk``               in   1      free-running core clock
``rst_n``             in   1      from the top's reset pipeline, registered again inside
``clk_en``            in   1      datapath clock enable (``run_tile`` of the actuator)
``tile_phase``        in   2      strap, tied to P at the top
``adc_word``          in   18     the reader's ADC word, laid out as in ``adc_data``
``phase_mu``          in   6      fractional phase u, unsigned
``xch_interp_out``    out  9      own interpolated sample
``xch_interp_in_a``   in   9      from phase (P+1) mod 3
``xch_interp_in_b``   in   9      from phase (P+2) mod 3
``xch_eq_out``        out  8      own equalized sample, to the siblings
``xch_eq_in_a``       in   8      from phase (P+1) mod 3
``xch_eq_in_b``       in   8      from phase (P+2) mod 3
``eq_sample``         out  8      own equalized sample, to the top (separate register)
``ted_error``         out  10     timing error
``ged_error``         out  10     gain error
``sync_hit``          out  1      metric above the sync threshold
``sync_metric``       out  13     correlator metric
``lms_valid``         out  1      gradient sum on ``lms_data``
``lms_tap``           out  4      tap of that sum
``lms_data``          out  16     ``sat_16(sum >>> 8)``
``lms_restart``       in   1      one-cycle pulse at the end of refill
``cfg_we``            in   1      settings write
``cfg_addr``          in   5      settings address
``cfg_data``          in   16     settings data
``scan_en``           in   1      scan shift enable
``scan_in``           in   4      chain inputs
``scan_out``          out  4      chain outputs (tied to 0 in RTL)
====================  ===  =====  =====================================================

With T0 the edge at which the tile takes word w into its ADC input register,
the phase register loaded at T0+1 serves base word w, ``xch_interp_out``
carries ``y[3w+P]`` after T0+4, ``eq_sample`` and ``xch_eq_out`` carry
``z[3w+P]`` after T0+8, the errors come after T0+10 and the sync outputs after
T0+11. The datapath receives edge e when ``clk_en`` was high before edge e-1,
and on every edge while the tile is in reset.

Settings
--------

========  =================================================  ===================
address   setting                                            reset
========  =================================================  ===================
0 to 15   coefficient k in ``cfg_data[9:0]``, k < EQ_TAPS    k = 0: 256, else 0
16        ``thr`` in ``cfg_data[6:0]``, ``L`` in [14:8]       thr 16, L 64
17        sync pattern in ``cfg_data[15:0]``                 0xE9B3
18        sync threshold in ``cfg_data[11:0]``               1500
19        batch code in ``cfg_data[2:0]``, 6 and 7 stored    0
          as 5
========  =================================================  ===================

Writes to coefficients k of ``EQ_TAPS`` or more, and to addresses 20 to 31,
are ignored. The tile registers ``cfg_we``, ``cfg_addr`` and ``cfg_data`` at
edge e, the setting loads at e+1, and the datapath uses it from the cycle after
e+1 (FIR stage 1 loading at e+2 is the first to use a new coefficient).

LMS port
--------

The ``lms_`` outputs carry one tap per cycle after each batch, and are 0 on
every other edge. Batch counting from ``lms_restart`` and the edges of each
tap are given in *Birchwood-RDC specification*, section LMS gradient
accumulation.
