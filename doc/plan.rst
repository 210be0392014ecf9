===========================
Birchwood-RDC specification
===========================

Birchwood-RDC is the read-channel front end of the disk controller. It takes
the ADC words of four readers (two actuators with two readers each), recovers
the sample timing with a cubic Farrow interpolator, equalizes the samples with
an adaptive FIR and hands 96 bits of equalized samples per cycle to the
detector. It runs on one core clock of 680 ps (1.47 GHz) in ASAP7 and is a hard
macro of standard cells with no SRAM.

The macro has two levels. Twelve copies of one tile (``rdc_tile``) each own
one sample phase of one reader, and the top (``rdc_top``) holds the loops of
all four readers, sync-mark arbitration, the register file behind a 32-bit AXI4-Lite
slave, and the ports. The tiles are named ``u_tile_r<R>_p<P>`` for reader R
(0 to 3) and phase P (0 to 2). The top's logic for one reader sits in one
``rdc_reader`` (``u_reader_r<R>``), beside the reset pipeline
(``rdc_reset_pipe``), the AXI slave (``rdc_axi_slave``), the request register
(``rdc_request_register``), the register file (``rdc_regfile``) and the
actuator control (``rdc_actuator_ctrl``). Actuator 0
drives readers 0 and 1, and actuator 1 drives readers 2 and 3.

What is seen at the ports and registers, with the collisions between
requests, is specified in *Birchwood-RDC ports and registers*.

Targets
=======

These are the specification's limits, taken from the statement of work.

=========================================  ==========================================================
target                                     value
=========================================  ==========================================================
core clock ``clk``                         680 ps (1.47 GHz)
AXI4-Lite clock ``axi_clk``                1,360 ps, the core clock divided by two, rising edges aligned
skew between the clock pins                ``axi_clk`` up to 20 ps before or after ``clk``, at SS, TT and FF
scan shift                                 5 ns (200 MHz) on both clocks
corners                                    setup at SS (0.63 V, 100 C) with 5% OCV, hold at SS and FF
clock uncertainty                          20 ps setup, 8 ps hold
throughput                                 three equalized samples per reader per cycle, 12 in all, no bubbles
timing loop                                at most 20 cycles from an ADC word at the port to the new phase at the interpolators
phase accumulator, frequency integrator    each updates in one cycle
SLVT share                                 at most 35% of the cells, at each level separately
tile utilization                           70%
channels between tiles                     plain, at most 10 um wide
routing layers                             tiles M1 to M6, top M1 to M7, M8 and M9 for power
static IR drop                             at most 2% per rail, shared as 0.8% in the tile and 1.2% in the top
=========================================  ==========================================================

The port delays are given with the port budgets in `Pipeline`_.

Sample formats
==============

Each reader delivers one ADC word per cycle with three 6-bit two's-complement
samples (-32 to 31). Sample k of a word (k = 0 is the earliest) sits in bits
6k+5 to 6k of the reader's 18 bits. We number the words of a reader w = 0, 1,
2 and so on, and the samples of its stream m = 3w + k. Tile P of a reader
computes the samples with m = 3w + P.

===========================  =====  ==========================================================
quantity                     width  format
===========================  =====  ==========================================================
ADC sample ``x``             6      two's complement, one ADC step per LSB
interpolated sample ``y``    9      two's complement, a quarter ADC step per LSB (``y = 4`` is one step)
equalized sample ``z``       8      two's complement, a quarter ADC step per LSB
coefficient ``c``            10     two's complement Q2.8 (256 is 1.0, range -2.0 to 1.996)
decision ``d``               2      ternary (-1, 0 or +1)
===========================  =====  ==========================================================

In the formulas below, ``>>>`` is an arithmetic shift right (floor division by
a power of two), and ``sat_N`` clamps to -2^(N-1) .. 2^(N-1)-1.

Tile datapath
=============

ADC window and Farrow interpolator
----------------------------------

A tile keeps the reader's last three ADC words W2, W1 and W0 (oldest
first), nine samples ``s[0..8]`` in time order. W1 is the base word. Tile P
interpolates between ``x0 = s[3+P]`` and ``x1 = s[4+P]`` with the neighbours
``x_m1 = s[2+P]`` and ``x2 = s[5+P]``. Phases 1 and 2 need samples of the
following word, so base word w is interpolated once word w+1 has arrived.

The analog phase interpolator spreads its 128 coarse codes over one core
period, which is three sample periods T, so one coarse step is 3T/128. The
6-bit fractional phase u (0 to 63) splits a coarse step into 64, so the Farrow
delay is ``mu_T = 3u/8192`` sample periods (at most 0.023 T). A larger code or
fraction samples later. In fixed point we use ``t = 3u`` and ``mu_T =
t/8192``.

The interpolator is the Catmull-Rom (Keys) cubic in Farrow form, in three
registered stages::

   stage 1   x0
             d1 = x1 - x_m1                      8 bits
             d2 = 2 x_m1 - 5 x0 + 4 x1 - x2       11 bits
             d3 = -x_m1 + 3 x0 - 3 x1 + x2        10 bits
             t  = 3u                              8 bits, unsigned
             t2 = t * t                           16 bits, unsigned
             t3 = (t2 * t) >> 13                  10 bits, unsigned

   stage 2   a0 = x0
             a1 = d1 * t
             a2 = (d2 * t2) >>> 13
             a3 = (d3 * t3) >>> 13

   stage 3   S  = a0 * 2^14 + a1 + a2 + a3
             y  = (S + 2^11) >>> 12

The result rounds half up, in quarter steps, and always fits 9 bits. At
``u = 0`` it is ``4 x0``. As an example, take the ramp ``x_m1 = 0``,
``x0 = 8``, ``x1 = 16``, ``x2 = 24`` at ``u = 63``. Then ``t = 189``,
``d1 = 16``, ``d2 = d3 = 0``, ``S = 131072 + 3024`` and ``y = 33``, against an
exact 32.74 quarter steps.

Sample exchange and FIR equalizer
---------------------------------

Each tile sends its ``y`` to its two siblings and registers theirs, so
the word ``Y_w = (y[3w], y[3w+1], y[3w+2])`` is complete in all three tiles on
the same edge. A tile keeps the reader's interpolated stream deep enough for
the FIR and for the delayed copy that the LMS gradient uses (``EQ_TAPS`` plus
three times the error latency, in samples). The newest words of the stream
reset to 0, and so do the Farrow and FIR outputs that enter it. The older words
have no reset. A core reset lasts at least 16 cycles, and zeros are shifted
through the deepest history (nine words) well within that, so the stream holds
only zeros when the reset ends. The ADC window and the first stages of the
Farrow interpolator and the FIR have no reset, so words taken during the reset
can still enter the stream after it, but the refill that follows every reset
hides them: the first valid word reaches back only to samples taken after the
reset.

Tile P computes, for ``m = 3w + P``::

   acc  = sum over k = 0 .. EQ_TAPS-1 of c[k] * y[m-k]
   z[m] = sat_8(rnd(acc / 256))

   rnd(acc / 256) = (acc + 128) >>> 8         for acc >= 0
                  = -((-acc + 128) >>> 8)     for acc < 0

The division rounds to nearest with ties away from zero, and saturation
follows the rounding. For example ``acc = 384`` gives 2 and ``acc = -384``
gives -2, while ``acc = 33,000`` rounds to 129 and saturates to 127. The
products stay in carry-save form through FIR stages 1 and 2, and stage 3 does
the one carry-propagate add with the rounding constant folded in, then
saturates. With the reset coefficients (``c[0] = 256``, the others 0) the
equalizer passes ``y`` through, saturated to 8 bits.

Slicer and error detectors
--------------------------

The ternary slicer uses the 7-bit unsigned threshold ``thr`` and target level
``L`` from the tile's settings::

   d[m]   = +1 if z[m] > thr,  -1 if z[m] < -thr,  else 0

   ted[m] = d[m] * z[m-1] - d[m-1] * z[m]         10 bits
   ged[m] = d[m] * z[m] - |d[m]| * L              10 bits
   e[m]   = z[m] - d[m] * L                       8 bits

``ted`` is the Mueller-Muller timing error and ``ged`` the gain error. Tile 0
takes ``z[m-1]`` and ``d[m-1]`` from phase 2 of the previous word, which is why
the equalized samples are exchanged too. A positive ``ted`` means the samples
were taken late, and a positive ``ged`` means the amplitude is above the
target.

The error ``e[m]`` always fits in 8 bits, so the detector keeps its low 8
bits and does not saturate it. ``z`` lies in -128 to 127 and ``L`` in 0 to
127, and ``thr`` is at least 0. Where ``d = +1``, ``z`` is 1 to 127, so
``z - L`` lies in -126 to 127. Where ``d = -1``, ``z`` is -128 to -1, so
``z + L`` lies in -128 to 126. Where ``d = 0`` the error is ``z`` itself. None
of these ranges depends on ``EQ_TAPS``, since ``z`` is saturated to 8 bits at
every tap count from 6 to 14. Release 1.1 still had the saturation, which
could never act.

LMS gradient accumulation
-------------------------

For each tap k the tile sums ``e[m] * y[m-k]`` over a batch into 27 bits,
which holds 1024 samples without overflow. The ``y`` samples come from the
delayed copy of the stream that lines up with ``e``. The batch length is
``B = 32 << batch_code`` with ``batch_code`` 0 to 5 (32 to 1024 samples). The
settings register stores a written code of 6 or 7 as 5.

A new batch code takes effect at the next ``lms_restart``: at the edge r that
takes ``lms_restart``, the batch counter takes the code that the tile's
settings hold after edge r (a code that loads on r itself is used) and keeps
that length until the next one, so a write of ``batch_code`` alone changes no
batch that is counting. The top sends ``lms_restart`` at the end of the refill
that follows an actuator start or a reset, so software stops and starts the
actuator after writing the code.

Batches are counted in the tile from the edge r at which its input register
takes ``lms_restart``. Let q(m) be the edge at which ``ted[m]`` leaves the
tile. Batch i holds the B samples with q(m) from ``r + iB`` to
``r + iB + B - 1``. With ``q_end`` the edge of the batch's last sample, the
``lms_`` output registers loaded at edge ``q_end + 4 + k`` carry tap k::

   lms_valid = 1
   lms_tap   = k
   lms_data  = sat_16(sum_k >>> 8)

On every other edge the three outputs are 0. A batch is at least 32 cycles
and the port needs at most 14, so the sums of one batch are always out before
the next batch ends. The tile's reset clears the sums and the batch counter,
and the top always sends ``lms_restart`` at the end of the refill that follows
a reset, so the three tiles of a reader count their batches in step.

Sync correlator
---------------

The correlator compares the last ``SYNC_LEN`` (16) equalized samples with the
16-bit pattern ``pat``, whose bit 0 pairs with the mark's last sample::

   metric[m] = sum over j = 0 .. 15 of (pat[j] ? z[m-j] : -z[m-j])   13 bits
   hit[m]    = metric[m] > sync_thr                                   12-bit unsigned threshold

Tile settings
-------------

Coefficients, the slicer threshold and level, the sync pattern, the sync
threshold and the batch code are held in the tile's settings registers and
written over the ``cfg_`` port. These registers and the port stay on the
free-running clock, so a write to a stopped tile is kept. The registers sit
behind clock gates of their own that open only on a write (see *Register clock
gates*). The address map and the write timing are in the tile section of
*Birchwood-RDC ports and registers*.

Top logic of a reader
=====================

Timing loop
-----------

The timing loop adds the three tiles' timing errors of one word and runs a
proportional-integral update on a 24-bit phase accumulator. The gains are
powers of two from the ``TLOOP`` register, so both terms are shifts::

   E     = ted_p0 + ted_p1 + ted_p2                  12 bits
   sum   <= en ? E : 0                                12 bits, with kp and ki held beside it
   prop  = sext24(sum) << kp_held                     24 bits, wrapping
   intg  = sext24(sum) << ki_held                     24 bits, wrapping

   freq  <= freq - intg                               mod 2^24
   acc   <= acc + freq - prop                         mod 2^24

``en`` is the loop enable. It is forced low during refill and on the last
active edge before a stop, where ``run_tile`` is already 0, so ``sum`` is 0
from the stop to the end of the refill. The three-tile sum is
registered one edge before the accumulator (``terms_sum``), and the gains
``kp_shift`` and ``ki_shift`` are registered on the same edge
(``kp_shift_held``, ``ki_shift_held``), so a gain write reaches the phase on
the same edge as when the shifted terms themselves were registered. The
shifts by the held gains open the accumulate cycle, ahead of the
three-operand add. That is the one piece of logic the accumulate shares its
cycle with. It was moved out of the error return, which crosses the tile
boundary and is the top's tightest cycle at 625 ps. ``freq`` and ``acc`` each
update in one cycle, and ``acc`` uses the value of ``freq`` from before the
edge. A positive
error lowers the accumulator and moves the sampling instant earlier. An AXI
write to ``FREQ`` wins over the integrator update on the same edge.

Bits 23 to 17 of the accumulator are the coarse code and bits 16 to 11 the
fractional phase. The accumulator register is duplicated. ``acc_loop`` closes
the loop and is what the ``PHASE`` register reads, and ``acc_fanout`` drives
the coarse code and the tiles' phases, so the long wires never load the
adder's feedback. Synthesis keeps both copies by name.

Coarse code history
-------------------

A new coarse code changes the samples only after the analog delay, but the
fraction wraps at once. Take coarse 40 with fraction 63 and an update of two
fractional steps, which gives coarse 41 and fraction 1. The words still in
flight were sampled at coarse 40, and interpolating them with fraction 1 would
put them a whole coarse step early.

The top therefore sends each tile the accumulator phase measured from the
coarse code under which the word now entering its interpolator was sampled.
The front end is modelled as follows. The ADC word registered at the port at
edge c was sampled under the coarse code that the ``pi_coarse`` port register
held after edge ``c - 1 - pi_delay``, where ``pi_delay`` (0 to 7, a field of
``TLOOP``) is set from the front end's data sheet. The phase register that a
tile loads at edge j serves base word w with ``c_w = j - 3``, so that word was
sampled under the code held after edge ``j - 4 - pi_delay``.

The history holds ``hist[0]``, the ``pi_coarse`` port register itself, and ten
older values ``hist[i]``, the port register's content after edge ``j - 1 - i``
(``PI_HIST_DEPTH`` = 11 counts the port register). In the cycle before edge j
the top computes, without a register in between::

   diff = (acc_fanout - {hist[3 + pi_delay], 17'b0}) mod 2^24, read as signed
   mu   = 0           if diff < 0
          63          if diff >= 2^17
          diff[16:11] otherwise

The tiles' phase registers load ``mu`` at edge j, and the ``pi_coarse`` port
register loads ``acc_fanout[23:17]`` on the same edge. In the example, the
words sampled at coarse 40 get ``diff = 2^17 + 2^11`` and ``mu = 63``, two
fractional steps short instead of a whole coarse step off, and from the word
sampled at coarse 41 on (``pi_delay + 4`` edges after the code changed) they
get ``mu = 1``. The subtract and saturate fill the cycle between the
accumulator copy and the phase registers, so the history costs no edge. While
an actuator is stopped, its history, accumulator and port register freeze
together.

Gain loop
---------

The gain loop integrates the three gain errors into an 18-bit integrator whose
top eight bits are the VGA code::

   G     = ged_p0 + ged_p1 + ged_p2                  12 bits
   gterm <= en ? sext(G) << kg_shift : 0

   gint  <= clamp(gint - gterm, 0, 2^18 - 1)
   vga_code <= gint[17:10]

``gterm`` is a register, and ``en`` (the ``GLOOP`` enable) is forced low as in
the timing loop. A positive gain error lowers the VGA code. The integrator resets to
``128 << 10``, so ``vga_code`` starts at 128.

LMS update
----------

The top registers the three tiles' ``lms_`` outputs at edge u and updates one
tap per cycle::

   edge u      G = l0 + l1 + l2                                   18 bits
   edge u+1    delta = sat_19((G >>> step_shift) - (dprev[k] >>> comp_shift))
   edge u+2    c_new = sat_10(master[k] - delta)
               master[k] <= c_new,  dprev[k] <= delta
               cfg port <= write of c_new to address k

The new value of tap k reaches the tiles' FIR 10 + k cycles after the batch's
last error, so part of the next batch is measured with the old
coefficients. That batch's gradient still holds part of the error that the
previous update removed, and we subtract the share ``2^-comp_shift`` of the
previous ``delta`` of the same tap to avoid correcting it twice. Results are
taken only from a running reader outside refill and with ``lms_en`` set.

The master copies of the coefficients live in the top on the free-running
clock. Register reads return it, and an AXI write updates it and the three
tiles together. An AXI write to tap k drops any result for tap k that is still
in the update pipeline and clears ``dprev[k]``, so the written value is never
overwritten by an update computed from the old one.

The tiles' ``cfg_`` port carries one write per cycle, and LMS writes have
priority. An AXI write to a tile setting waits in the register file until a
cycle without an LMS write on that reader's port, and then the top's copy and
the port register are written on the same edge. The wait is at most
``EQ_TAPS`` cycles, because a batch's writes come on consecutive cycles.

Sync arbitration
----------------

A mark can end on either side of a word boundary, so arbitration works on the
reader's stream of metrics ``M[m]`` and hits ``H[m]``, one word after the
correlators report. Sample m is selected when::

   H[m]  and  M[m] > M[m-1]  and  M[m] >= M[m+1]

and m is not among the ``SYNC_LEN - 1`` samples that follow a selected sample.
The hold-off clears on every edge of a refill, so a sample selected before a
stop, after a reset or inside the refill never suppresses a sample of a valid
word. A tie between neighbours goes to the earlier sample, and at most one sample
per word is selected (the earliest). ``det_sync`` then rises together with
``det_data`` of the word that holds the mark's last sample, and
``det_sync_phase`` gives its position ``m - 3w``. For example, with metric 34
at sample ``3k+2`` and 40 at ``3k+3``, a decision per cycle would flag word k
and then word k+1. Here only ``3k+3`` is selected, and the strobe comes with
word k+1 at phase 0.

Detector outputs
----------------

``det_data`` of a reader carries the three ``z`` samples of one word, delayed
in the top so that the sync strobe can come with the word it belongs to.
``det_valid`` is high when the reader runs and is not in refill, and
``det_sync`` and ``det_sync_phase`` are 0 whenever ``det_valid`` is 0.

Pipeline
========

Every tile input goes straight into a register and every tile output comes
straight from one, so the paths between the levels are register to register.
The table counts the edges for the word w that the top's ADC port register
takes at edge ``c_w``.

============  =========  ==============================================================
edge          level      register loaded
============  =========  ==============================================================
c_w           top        ADC port register at the notch edge
c_w+1         top        ADC relay register beside the reader's tiles (tile ``adc_word``)
c_w+2         tile       ADC input register W0
c_w+4         tile       Farrow stage 1 for base word w (W0 now holds word w+1)
c_w+5         tile       Farrow stage 2, products
c_w+6         tile       Farrow stage 3, ``y[3w+P]`` in ``xch_interp_out``
c_w+7         tile       siblings' ``y`` registered, ``Y_w`` complete
c_w+8, +9     tile       FIR stages 1 and 2, carry-save
c_w+10        tile       FIR stage 3, ``z[3w+P]`` in ``eq_sample`` and ``xch_eq_out``
c_w+11        tile       siblings' ``z`` registered
c_w+12        tile       ``ted_error`` and ``ged_error``
c_w+13        tile       ``sync_metric`` and ``sync_hit``
c_w+13        top        error sums (the timing loop's with its held gains) and the gain term
c_w+14        top        both accumulator copies, frequency and gain integrators
c_w+15        top, tile  ``pi_coarse`` and ``vga_code`` port registers, tiles' phase registers
c_w+16        top        ``det_data``, ``det_valid``, ``det_sync``, ``det_sync_phase``
============  =========  ==============================================================

Timing loop budget
------------------

The loop is measured from the first word that carries a phase step. That word
(s = w+1) is taken by the port register at ``c_w + 1``, which we count as edge
1. It enters Farrow stage 1 of base word w as the right-hand samples, so it
changes ``ted`` of word w, the sums, the accumulator and, at ``c_w + 15``, the
coarse code. That is edge 15 against the bound of 20.

=========  =========  =======================================================
edge       level      stage
=========  =========  =======================================================
1, 2       top        ADC port and relay registers
3          tile       ADC input register
4 to 6     tile       Farrow stages 1 to 3
7          tile       interpolated exchange
8 to 10    tile       FIR
11         tile       equalized exchange
12         tile       timing and gain error registers
13         top        error sums, held loop gains and the gain term
14         top        phase accumulator and frequency integrator
15         top, tile  coarse code port register and fractional phase registers
=========  =========  =======================================================

The five spare edges are kept for relays where a wire turns out too long in
layout. None is fitted at the frozen outline. A relay can go on the ADC path
between port and relay register, on the error return between the tiles and
the sums, or on the phase fan-out, and each adds one edge to the loop. Only
the ADC relay adds one to the ``det_`` latency, and it moves the first clean
word after a restart to f+31, four cycles inside the refill.

A relay changes the history entry that the phase is measured from. On the ADC
path, the phase register that loads at edge j serves the word with
``c_w = j - 4``, so the entry is ``hist[4 + pi_delay]``. At ``pi_delay`` 7 that
is ``hist[11]``, one beyond the history, so such a relay needs
``PI_HIST_DEPTH`` 12 or a limit of 6 on ``pi_delay``. The coarse code and the
three phase registers must always load on the same edge, so a relay on the
phase fan-out goes into the coarse code path as well. The subtract then runs
one edge earlier against the same port register, and the entry becomes
``hist[2 + pi_delay]``. A relay on the error return leaves the entry as it is.
The runs ``r1_pi_delay0`` and ``r1_pi_delay7`` must pass again with any relay
that is fitted.

Stage and port budgets
----------------------

At SS a 680 ps stage loses 20 ps to uncertainty and about 34 ps to the 5% OCV
derate, and the flops' delay takes most of the rest, which leaves about
520 ps of logic with LVT cells. The accumulator's three-operand 24-bit add
needs about 320 ps. The FIR would not fit with the products in one stage and
the tree in the next (about 573 and 605 ps), so it keeps carry-save form
across two stages and spends the third on the one carry-propagate add.

=============================  ==============  ===================================================
ports                          external delay  left inside the block (period less delay and 20 ps)
=============================  ==============  ===================================================
``adc_data``                   240 ps          420 ps from the pin to the port register at the notch edge
``vga_code``, ``pi_coarse``    270 ps          390 ps from the port register to the pin
``det_*``                      340 ps          320 ps from the output register in the north band to the pin
``s_axi_*``                    680 ps          660 ps, with the AXI slave beside its pins in the west column
=============================  ==============  ===================================================

The AXI delays are half of the ``axi_clk`` period, as the statement of work
asks.

Fast grade
==========

The fast grade runs the same RTL at 625 ps (1.6 GHz) for a drive whose ADC
delivers 4.8 GS/s. It is a second implementation with its own levels
(``rdc_tile_1600``, ``rdc_top_1600``), SDCs, build folders and views, and the
same modules, ports, modes and pipeline, so the locked bench holds it cycle
by cycle as it holds the standard grade. The fast top keeps the standard
top's outline, notch, pin positions, pin layers and obstructions, so either
macro fits the same hole in the SoC. ``make GRADE=1600`` builds it.

=============================  ====================  ====================
item                           standard grade        fast grade
=============================  ====================  ====================
``clk`` in func                680 ps                625 ps
``axi_clk`` in func            1,360 ps              1,250 ps (800 MHz)
scan shift, both clocks        5 ns                  5 ns
uncertainty, OCV               20 / 8 ps, 5%         20 / 8 ps, 5%
logic left in a stage at SS    about 520 ps          about 468 ps
power at the workload          at most 157.7 mW      at most 171.6 mW
=============================  ====================  ====================

At 625 ps a stage loses 20 ps to uncertainty, about 31 ps to the 5% derate
and about 106 ps to the flops, which leaves about 468 ps of logic. The power
budget is the standard grade's scaled by 1600/1470.

The port budgets are the neighbours' delays, which don't follow our clock, so
they keep their picoseconds and the block's share shrinks by the 55 ps.

=============================  ==============  ====================================
ports                          external delay  left inside the fast block
=============================  ==============  ====================================
``adc_data``                   240 ps          365 ps to the port register
``vga_code``, ``pi_coarse``    270 ps          335 ps from the port register
``det_*``                      340 ps          265 ps from the output register
``s_axi_*``                    625 ps          605 ps, half of the 1,250 ps period
=============================  ==============  ====================================

The tile keeps its shares of the period at its pins (60% outside for most
inputs and outputs, 75% for ``phase_mu``, ``ted_error`` and ``ged_error``,
70% for the exchange outputs), which at 625 ps gives the top 375, 469 and
438 ps. The fast tile also takes its earliest input delay on ``phase_mu``
(15 ps) and ``adc_word`` (12 ps) from the top's fastest arrival at FF, which
the flat run of release 1.4's layout read at 17.8 and 15.5 ps after the tile
registers' clock. With an earliest delay of 0, hold repair put two buffers on
each ``phase_mu`` path, which at 625 ps are the tile's worst setup paths. The
flat timing run holds the boundary at SS and FF in both grades.

Four changes came out of the fast grade's trial (runs T15 and P40) and serve
both grades. The error return registers the three-tile sum and the held gains
and shifts at the start of the accumulate cycle (see `Timing loop`_). Each
reader's read stage stands beside the AXI slave, so the long wire lies in the
``clk`` to ``clk`` cycle into it and the ``clk`` to ``axi_clk`` crossing keeps
the 20 ps clock-pin window. The coefficient master copies are clock gated by
their own loads (see `Register clock gates`_), and a stage after routing
returns SLVT cells with slack to LVT.

Clocks and resets
=================

Clocks
------

``clk`` is the only clock of the datapath. ``axi_clk`` is the core clock
divided by two in the SoC, with its rising edges on every other rising edge of
``clk``, and it clocks only the AXI4-Lite interface registers. The register
file is in the core domain. Each crossing between the two is a synchronous
path of one core period (a core edge to the next ``axi_clk`` edge, or an
``axi_clk`` edge to the next core edge), timed at the real phase relation with
no exception. There is no asynchronous input and no synchronizer. In ``shift``
mode both clock ports are driven at 200 MHz.

Every signal from the AXI slave to the core goes through the request register,
a row of ``clk`` flops beside the slave in the west column, before it fans
out to the register file and the readers. So every path from ``axi_clk`` to
``clk`` is a short one inside the column, and the long wires to the readers
start from ``clk`` flops. The paths back, from the register file and the
readers' read stages to the slave, end in ``axi_clk`` flops as before. This
lets the SoC deliver ``axi_clk`` up to 20 ps before or after ``clk`` at the
pins at every corner (see *Clock distribution*). The request register delays
each access by one core edge and its response by one ``axi_clk`` cycle, so the
slave completes one access every four ``axi_clk`` cycles instead of three.
*Birchwood-RDC ports and registers* shows this in its transfer tables.

Resets
------

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both are
active low and synchronous to their clocks, and each acts on its domain
alone.

* A core reset returns the datapath, the loops, the actuator control and the
  register file to their reset values. While it lasts the AXI interface
  accepts no transfer, and a transfer it already holds is answered with
  SLVERR.
* An AXI reset returns only the interface to idle and drops any request that
  the register file has not performed by the core edge after the slave sees
  the reset (the request register delays it by one edge). The registers and
  the datapath run on.
* An access in the first ``axi_clk`` cycle after either reset ends is
  accepted.

Every flop is a scan flop without a reset pin, so resets act through the D
input and need clock edges. ``rst_n`` is registered twice in the top
(``reset_q1``, ``reset_q2``), and ``reset_q2`` is ``reset_active`` for the
top's logic. Copies of ``reset_q2``, loaded from ``reset_q1`` like it, go to
the readers and, inverted, to the tiles' ``rst_n`` pins, and each tile
registers its pin once more. The clock gates of both levels are held open
while reset is active (gate enable ``run | reset_active`` in the top,
``clk_en_q | tile_reset`` in the tile), and so are the register clock gates.
``rst_n`` must stay low for at least 16 cycles, and every output reaches its reset value within 16 cycles of
``rst_n`` falling. A four-state simulation from power-up checks that no
control output is unknown after reset.

After a core reset both actuators run and go through a refill. ``act_q``
resets to 1, and ``run_tile`` and ``run_top`` follow it on every edge without
a reset of their own, so both are 1 well before a 16-cycle reset ends. The
refill counter holds 32 through the reset and counts down from the first edge
after ``reset_active`` falls. With x the edge on which ``reset_active`` falls,
``lms_restart`` is 1 after edge x+32 and ``det_valid`` rises after edge x+33.

Register clock gates
--------------------

Most of the registers that hold settings, coefficients and results change on
few edges, yet a flop that sees every edge costs about 2 uW even when its data
holds. Such groups therefore get a clock gate of their own (``rdc_clock_gate``,
the kit's ICGx1). A gate sits on the clock that its group had before, which is
the tile's datapath clock for the hold registers and the free-running clock for
the others. Its enable must be 1 on every edge where any register of the group
could load a new value. Every flop resets through its D input, so each enable
includes the reset of its group. The test enable is ``scan_en``, so every flop
sees the shift clock. Each enable is formed from registers of the same clock
in at most a few gates, to meet the enable's setup at the gate.

.. list-table::
   :header-rows: 1
   :widths: 26 10 30 34

   * - group (gate)
     - flops
     - enable
     - why it covers every change
   * - tile coefficient digits of taps 2j and 2j+1
       (``u_settings.g_coef_gate[j]``, seven gates)
     - 30
     - ``reset | write_q & address_q[4:1] == j``
     - a tap's digits load only on reset or on a write to that tap's address
   * - tile slicer threshold and level, sync pattern and threshold, batch
       code (``u_settings.u_setting_gate``)
     - 45
     - ``reset | write_q & address_q[4]``
     - they load only on reset or on a write at address 16 to 19
   * - tile LMS hold registers (``u_lms_gradient.u_hold_gate``, behind the
       datapath gate)
     - 266
     - ``reset | end_q``
     - they load only on reset or when ``end_q`` closes a batch
   * - top register file read data (``u_regfile.u_read_gate``)
     - 37
     - ``reset_active | read_pending``
     - ``read_local``, ``read_remote_q`` and ``read_error`` load only on reset
       or while a read is pending
   * - master copy and previous update of tap k of a reader
       (``u_lms_update.g_master[k].u_master_gate``, 14 a reader)
     - 29
     - ``reset | coef_write & coef_select[k] | lms_write & scaled_select[k]``
     - a tap loads only on reset, on a register write to it, or on an LMS
       update of it. The gate is on the free-running clock and never behind
       the reader's gate, so a write to a stopped reader lands (review row R6)

This adds nine gates to a tile and 57 to the top. The other registers change
on most edges in traffic and stay on their clocks. In the tile these are the sample streams and the
datapath, and the gradient's sums and product registers, which load on every
edge of a running batch. In the top they are the loops, the detector outputs,
the sync arbiter and the request register. The register file's settings (312
flops) stay on the free clock too. They are placed beside the readers that
use them, all over the die, and behind one gate their tree left some of them
120 ps late against the others (run P22).

The master copies of the coefficients and their previous updates (406 flops
a reader) load only on a register write or an update of their tap. Release
1.2 tried gates of their own on them (runs P24 to P26), and the update's
adder paths, which start from the reader's gated tree, missed setup after
routing by 4 to 17 ps. They were then left on the free clock until release
1.5, whose fast grade has too little power budget for 1,624 flops that see
every edge (review row S4). The gates hang on the register gates' root beside
the free-running tree and are balanced with it.

Actuator stop, restart and refill
=================================

An actuator is stopped by clearing its bit in ``ACT_ENABLE``. The datapath
clocks of its six tiles and the gated logic of its two readers in the top stop
on the same edge, and their state is frozen. Everything else stays on the
free-running clock: the register file, the coefficient master copies, the
tiles' settings registers and ``cfg_`` port, the refill counter and the
``det_valid``, ``det_sync`` and ``det_sync_phase`` registers.

The control for actuator a is a short chain of free-running registers:

* ``act_q[a]`` is the ``ACT_ENABLE`` bit.
* ``run_tile[a] <= act_q[a]`` drives the six tiles' ``clk_en`` pins, and each
  tile registers it into ``clk_en_q``.
* ``run_top[a] <= run_tile[a]`` enables the readers' gated logic in the top.
* The refill counter ``rf[a]`` loads ``REFILL_CYCLES`` (32) while
  ``reset_active`` is high or ``run_top[a]`` is 0, and otherwise counts down
  to 0.

A tile and its reader's gated logic therefore receive edge e if
``run_tile[a]`` was 1 after edge e-2 (an active edge) or reset is active, and
no other edge. The gated logic holds the ADC port and relay registers, the
loops, the coarse history, the LMS update pipeline, the sync arbitration state and the
``det_data`` pipeline, so ``det_data``, ``pi_coarse`` and ``vga_code`` hold
while the actuator is stopped.

A gated register that holds a write enable or a valid flag would freeze at its
last value. Every enable that leaves gated logic (the LMS write to the master
copy and to the ``cfg_`` port, and the tiles' ``lms_valid``) is therefore
qualified by the free-running run flag.

With the ``ACT_ENABLE`` write performed at edge e (stop) or edge f (restart):

=======  =====================================================================
edge     stop
=======  =====================================================================
e        ``act_q`` clears
e+1      ``run_tile`` clears and the tiles' ``clk_en`` pins go low
e+2      ``run_top`` and the tiles' ``clk_en_q`` clear. This is the last active
         edge, and the ``det_data`` word loaded on it still has ``det_valid`` high.
         The loop terms load 0
e+3      first frozen edge. ``det_valid``, ``det_sync`` and ``det_sync_phase``
         load 0, and ``rf`` loads 32
=======  =====================================================================

=======  =====================================================================
edge     restart
=======  =====================================================================
f        ``act_q`` sets
f+1      ``run_tile`` sets
f+2      ``run_top`` and ``clk_en_q`` set
f+3      first active edge. The ADC port register takes a fresh word and ``rf``
         counts to 31
f+34     ``rf`` reaches 0, and the top's ``lms_restart`` register is 1 for one cycle
f+35     ``det_valid`` rises with ``det_data`` of the word taken at the port at
         edge f+19, and the loop terms are no longer forced to 0. The tiles take
         ``lms_restart`` (edge r of the batch count), clear their sums and batch
         counters together, and batch 0 starts
=======  =====================================================================

``det_valid``, ``det_sync`` and ``det_sync_phase`` load
``run_top & (rf == 0) & !reset_active`` (the sync outputs also need a
selected sample). The loop terms ``prop``, ``intg`` and ``gterm`` are 0 while
``rf`` is not 0, so ``FREQ`` and ``GAIN`` hold through the refill and ``PHASE``
moves by ``FREQ`` alone. LMS results are taken only when
``run_top & (rf == 0)``, and ``lms_restart`` loads
``run_top & (rf == 1) & !reset_active``. Any LMS result from before the stop is
discarded.

The refill count must cover a word's trip through the pipeline (16 edges) and
the words that its sample and its sync metric depend on. At ``EQ_TAPS`` 14 the
correlator and the FIR together reach 11 words back, so the first clean word
could go out at f+30. The count of 32 gives five cycles of margin, and no
sample that mixes words from before the stop with words from after it is used
by a loop or flagged valid.

Scan
====

All flops are scan flops, and in ``shift`` mode ``scan_en`` holds each clock
gate open through its test enable. The top has 21 chains with ports
``scan_in[20:0]`` and ``scan_out[20:0]`` plus ``scan_en``, all on the west
edge.

==================  ==============================================================
chain               path
==================  ==============================================================
4R + c (0 to 15)    tile chain c of ``u_tile_r<R>_p0``, then ``_p1``, then ``_p2``
16 to 19            the top's core-domain flops
20                  the AXI-domain flops
==================  ==============================================================

Each tile has four chains, so a reader's chain c runs through its three tiles
in phase order. Chains never mix ``clk`` and ``axi_clk`` flops. In the RTL the
chains are wired through the tiles, and the ``scan_out`` ports of the tiles
and the top are tied to 0. The flow inserts and stitches the real chains by
location after the floorplan, and a short simulation shifts a pattern through
every chain.

Within a clock the flow orders each chain by clock tree: the flops of one tree
(a clock gate's, or the free-running tree's) follow each other, tree after
tree, and a chain passes from one tree to the next only a few times. Where it
does, a lock-up latch (DHLx1, open while its clock is high) stands in front of
the first flop of the new tree and is clocked like it. A shift path between two
trees then has half a period of hold margin, instead of hold buffers for the
difference of two trees that part near the root. A chain's first run has no
latch, because that latch would close half a period after the edge, which the
functional budget of a scan input cannot meet. In release 1.1 the chains
mixed trees by location, and 3,530 of the top's 6,702 hold buffers sat on
shift paths between trees.

Floorplan
=========

Sizes
-----

The tile outline is the synthesized cell area times the growth from the scan
netlist to the routed tile, divided by 0.70 so that the routed tile sits at
70%. Before any synthesis, 3,000 um2 of cells and 15% growth were assumed,
which gave about 4,900 um2 (52 by 95 um). The measured figures replace both.

At 14 taps synthesis gives the tile 14,630 cells and 2,134 um2 (the netlist of
runs T7 and T8). The floorplan counts every flop as its scan twin, which makes
a scan netlist of 2,312.3 um2. Run T7 routed that netlist with 2,475.9 um2 of
cells and taps, a growth of 1.07. The outline keeps the aspect of the first
estimate (95 by 52), and the core is snapped to whole sites (0.054 um) and
whole row pairs (0.54 um)::

   2,312.3 um2 x 1.07 / 0.70   = 3,534.5 um2
   core   44.010 x 80.460 um   = 3,541.0 um2   (815 sites, 149 row pairs)
   die    46.170 x 82.620 um   = 3,814.6 um2   (1.08 um added on every side)

Run T8 routed this outline at 69.8%. T7, whose outline still used the growth
of 1.04 measured up to placement, had ended at 71.9%.

The die is built around two rows of tiles with a spine of top logic between
them. From west to east it holds a margin, a column for the AXI slave and the
register file, the eight tiles of the north row with seven channels, and a
margin. From south to north it holds the south row, the spine, the north row
and a band for the detector outputs. The south arm ends one channel east of
tile S3 with column c, and the notch takes the rest. With the tile of T8::

   width      1.08 + 8.1 + 8 x 46.170 + 7 x 2.16 + 1.08 + 0.054   = 394.794 um
   height     1.08 + 82.620 + 27.0 + 82.620 + 4.32 + 1.08        = 198.720 um
   south arm  1.08 + 8.1 + 4 x 46.170 + 4 x 2.16 + 5.4            = 207.900 um
   notch      (394.794 - 207.900) x (1.08 + 82.620)               = 186.894 x 83.700 um

   die, bounding rectangle   394.794 x 198.720       = 78,453.5 um2
   notch                     186.894 x 83.700        = 15,643.0 um2
   L, die less notch         78,453.5 - 15,643.0     = 62,810.4 um2
   twelve tiles              12 x 3,814.6            = 45,774.8 um2

The one site added to the width leaves room to move the tiles onto the track
grid (see `Outline and tile slots`_). These are the figures of the floorplan
script and of runs P11 and P12.

===============  =======  ================================================================
band or column   size um  contents
===============  =======  ================================================================
margin           1.08     pins only, no rows
west column      8.1      AXI slave, request register, register file, reset pipeline, actuator control
channel          2.16     exchange wires only, no rows (the halos of its two tiles cover it)
spine            27.0     reader logic, ADC relays, LMS update, sync arbitration
column c         5.4      ADC, VGA and coarse code port registers of actuator 1
detector band    4.32     ``det_*`` output registers
===============  =======  ================================================================

The spine was planned at about 20 um and is 27.0 um (100 rows), because its
height is set by routing and not by cell area. The tiles close M1 to M6 over
their whole outline, M7 runs north and south over them, and M8 and M9 carry
the supply. Every east-west wire of the top therefore runs in the spine, on
M2, M4 and M6. At 20.52 um (run P6) global routing overflowed on 567 edges,
all on those three layers, while the die as a whole used 19% of its tracks. A
cut across the west spine at x = 87 um is crossed by 1,026 nets (register file
to R0 and R1, R2's ADC data from column c, R3's own logic and buffered tile
outputs), and 156 of them are scan links. At 24.84 um one netlist routed clean
(P9), and the next left 172 router violations where the demand reached 137%
of capacity (P10). At 27.0 um the same netlist routed clean with 124% at the
tightest spot (P11). The change adds 6.48 um to the die height.

At x = 87 um the 27.0 um spine has 750 horizontal tracks on M2, 562 on M4 and
421 on M6, 1,733 in all, and the 1,026 nets use 59% of them. The margin is
set by the tightest spot, not by the cut as a whole. Scaling the 1,026 nets
from 124% to the 137% of P10 gives about 1,130, so the frozen spine takes
about 10% more nets across the cut before it reaches the demand that failed.
Register read-back adds little to the cut, because each reader returns one
24-bit word from its own region. R3's region spans the cut in the south half,
so its own logic crosses it, beside the register file's paths to R0 and R1,
R2's port wires from column c and the 156 scan links. A netlist change
that adds nets across the west spine must be judged at global route against
this margin.

Trial synthesis figures
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 28 24 30 18

   * - figure
     - first estimate
     - measured
     - run
   * - ``EQ_TAPS``
     - 12
     - 14, set from the first count
     - T6, first 14-tap synthesis
   * - tile cells, synthesized
     - 24,000
     - 14,610 at 14 taps, 13,268 at 12
     - first 14-tap synthesis, T6
   * - tile synthesized cell area
     - 3,000 um2
     - 2,138 um2 at 14 taps
     - first 14-tap synthesis
   * - cells per tap
     - 1,400
     - about 670
     - first 14-tap synthesis, T6
   * - tile scan netlist area
     - not estimated
     - 2,312.3 um2
     - T7
   * - growth, scan netlist to routed tile
     - 15%
     - 7% (1.07)
     - measured in T7, used from T8
   * - tile outline
     - 4,900 um2 (52 x 95 um)
     - 3,814.6 um2 (46.170 x 82.620 um)
     - T8
   * - tile utilization, routed
     - 70%
     - 69.8%
     - T8
   * - tile SLVT share
     - about 30%
     - 24.5%
     - T8
   * - top cells, synthesized
     - 32,000
     - 20,490 after the register file rework
     - P5
   * - top cells, routed
     - not estimated
     - 32,591
     - P12
   * - top cell area
     - about 4,600 um2
     - 4,696.5 um2 routed
     - P12
   * - top SLVT share
     - not estimated
     - 19.3% at routing
     - P12
   * - spine height
     - about 20 um
     - 27.0 um
     - P11, P12
   * - die
     - 455 x 220 um, notch 225 x 95 um
     - 394.794 x 198.720 um, notch 186.894 x 83.700 um
     - P11, P12
   * - top logic utilization
     - about 43%
     - reader regions 21 to 42% after placement
     - P12

The block comes to 195,810 synthesized cells (twelve tiles of 14,610 and a top
of 20,490), and to about 223,000 after routing (twelve tiles of 15,897 in T8
and 32,591 top cells in P12). That is well below the statement of work's
figure of about 320,000 cells. The estimate put 1,400 cells on each tap, and
synthesis puts about 670 there, so even at 14 taps, the top of the accepted
range, a tile holds about 14,600 cells instead of 24,000. The top logic also
came out well below its 32,000 cells. Nothing was padded to make up the
difference, and no function was cut.

Outline and tile slots
----------------------

The outline is an L, a 2:1 rectangle with its south-east quarter notched out
for the analog front end (ADC, VGA and phase interpolator), which sits beside
the preamp bumps. Coordinates below are in um from the die's south-west
corner.

::

    y 198.72  +-------------------------------------------------------------+
              | detector band: det_* output registers and pins              |
    y 193.32  +--+------+------+------+------+------+------+------+------+--+
              |  |  N0  |  N1  |  N2  |  N3  |  N4  |  N5  |  N6  |  N7  |  |
    y 110.70  |  +------+------+------+------+------+------+------+------+--+
              |W | spine: reader regions, relays, LMS update, sync          |
    y  83.70  |  +------+------+------+------+-+----------------------------+
              |  |  S0  |  S1  |  S2  |  S3  |c|  notch: ADC, VGA and
              |  |      |      |      |      | |  phase interpolator
    y   0     +--+------+------+------+------+-+
    x         0  9.18                   202.5 207.9                     394.794

The die is a rectangle, and the notch is made by blockages. A hard placement
blockage keeps cells out of it, and obstructions on every metal from M1 to M9
close it to the top's wiring. A die drawn as a polygon was tried first. The
router then treats everything outside the polygon as an obstruction, and the
pins on the notch edges gave 180 end-of-line and short violations, while the
rectangle with blockages routes the same pins with none.

The analog front end abuts both inner edges of the notch, so no shape of the
top may reach into it, and every shape keeps a clearance from the two edges of
half its layer's minimum spacing. The front end keeps the other half, and the
two blocks are then clean side by side. The clearance is 9 nm on M1 to M3 and
on V0 to V3, 12 nm on M4 and M5, 16 nm on M6 and M7, 17 nm on V4 and V5, 20 nm
on M8 and M9, 23 nm on V6 and V7 and 29 nm on V8, from the minimum spacings of
the technology LEF (metals) and of the kit's DRC deck (vias). The cell layers keep
54 nm, half of the well's vertical spacing of 108 nm, which is the widest of
their rules. Three measures give these clearances:

* The rows south of the spine stop one site (54 nm) short of the notch's west
  edge, and so does the spine's lowest row, so no row abuts the north edge.
  A cell's well and implants reach past its outline at the top and bottom, up
  to 22 nm, which the second row's 270 nm clears. The lowest spine row held
  no cells over the notch anyway, because the readers' regions begin a halo
  above it.
* Each layer's obstruction over the notch stands back from the two edges, so
  that the router, which keeps a spacing from it, ends every wire outside the
  clearance band. An obstruction counts as wide metal, and on M4 to M7 the
  spacing of wide metal is 72 nm, so the obstruction stands back by 72 nm less
  the clearance there (60 nm on M4 and M5, 56 nm on M6 and M7), and by the
  clearance itself on the other layers. A first try that stood it back by the
  clearance on every layer left 133 spacing violations between the notch pins
  and the obstruction (run P16).
* The pins on the notch edges stand back by their layer's clearance (12 nm on
  M4 and M5), in the same places and order along the edge as before.

The hand-off LEF gives the SoC the L. Its SIZE is the bounding rectangle, and
every obstruction that would cover the whole die is cut into the two
rectangles of the L less the clearance of its layer (for M5, x 0 to 394.794
with y 83.712 to 198.72, and x 0 to 207.888 with y 0 to 83.712). The notch
and its clearance band therefore carry no obstruction on any layer, and the
SoC can place and route the analog front end in it and reach the notch pins
across the band. The kit's
technology LEF leaves out the OVERLAP layer, so the L is not given as an
overlap polygon. An SoC flow with an overlap layer of its own can take the L
as the die less the notch.

The tiles stand in eight slots 48.33 um apart (a tile and a channel), the
first at x = 9.18. North-row tiles are placed in orientation R0 from y 110.736
to 193.356. South-row tiles are the same macro mirrored about the x axis
(MX), from y 1.116 to 83.736. The x ranges below are those of run P12.

====  ==================  ===================  =====================
slot  x (um)              north row            south row
====  ==================  ===================  =====================
0     9.216 to 55.386     ``u_tile_r2_p0``     ``u_tile_r2_p2``
1     57.552 to 103.722   ``u_tile_r2_p1``     ``u_tile_r3_p0``
2     105.840 to 152.010  ``u_tile_r1_p0``     ``u_tile_r3_p1``
3     154.176 to 200.346  ``u_tile_r1_p1``     ``u_tile_r3_p2``
4     202.512 to 248.682  ``u_tile_r1_p2``     column c, then notch
5     250.848 to 297.018  ``u_tile_r0_p0``     notch
6     299.184 to 345.354  ``u_tile_r0_p1``     notch
7     347.520 to 393.690  ``u_tile_r0_p2``     notch
====  ==================  ===================  =====================

======  ========  ==================  ==============================
reader  actuator  tiles (p0, p1, p2)  ADC, VGA and coarse code pins
======  ========  ==================  ==============================
R0      0         N5, N6, N7          notch north edge, east part
R1      0         N2, N3, N4          notch north edge, west part
R2      1         N0, N1, S0          notch west edge
R3      1         S1, S2, S3          notch west edge
======  ========  ==================  ==============================

A tile's pins lie on its own M5 tracks (south edge) and M4 tracks (east and
west edges). At the plain slot positions they fell between the top's tracks,
and the first detailed route stopped at once with 1,817 tile pins that it
could not reach. Each tile's origin is therefore moved onto the top's track
grid, by less than one track pitch (0.048 um) and within the tile's halo. For
a mirrored tile the grid is counted from its top edge. After the moves the
channels are 2.118 to 2.166 um wide, against the limit of 10 um.

The pin edge of every tile (south for R0, north for MX) faces the spine. The
tile keeps all pins of the spine interface (124 of its 175 pins) on that
edge, and the exchange pins on its east and west edges within their southern
quarter. A reader's tiles stand p0, p1, p2 from west to east, so p0 to p1 and
p1 to p2 cross one channel in every reader, and the links between the outer
tiles drop into the spine. R2's p2 sits under its p0, one spine height away.
Tiles are identical, so ``tile_phase`` comes in on two strap pins tied at the
top.

Spine and top-logic regions
---------------------------

Each reader's logic is held by a region in the spine next to its three tiles,
so the error return and the phase fan-out are each one short wire and one
register. Where the tile above and the tile below belong to different
readers, the regions split the spine by height, with the north half going to
the north row's reader. Over column c and the notch the north tile's reader
takes the whole height, so R0 and R1 reach down to their pins on the notch's
north edge. The regions keep 0.54 um from the tile edges, so they span y
84.24 to 110.16 with the split at 97.2.

=================  ==========  ==========  ================
x (um)             north half  south half  tiles beside it
=================  ==========  ==========  ================
8.10 to 56.43      R2          R2          N0, S0
56.43 to 104.76    R2          R3          N1, S1
104.76 to 201.42   R1          R3          N2, N3, S2, S3
201.42 to 249.75   R1          R1          N4
249.75 to 393.71   R0          R0          N5, N6, N7
=================  ==========  ==========  ================

The AXI slave, the request register, the register file, the reset pipeline
and the actuator control use the west column (x 1.08 to 9.18, y 1.08 to
197.64) beside their pins, so the western spine holds only reader logic. The
request register always stays in the column, even where one of its flops feeds
a single reader, because its inputs come from ``axi_clk`` flops. A settings register that feeds a
single reader (100 of them) stands in that reader's region instead, so that
the long wires of a setting are its write and its read back. Column c (x 202.5
to 207.9, y 1.08 to 83.70) runs along the notch's west edge and holds the ADC,
VGA and coarse code port registers of actuator 1. Actuator 0's port registers
sit in the spine along the notch's north edge. The ADC relay registers sit in
the reader's region. The ``det_`` output registers sit in the detector band
(y 193.32 to 197.64), each reader's within 20 um of its pins.

Pins
----

=====================================================  ===============================================
ports                                                  edge
=====================================================  ===============================================
``adc_data``, ``vga_code``, ``pi_coarse`` of R0, R1    notch north edge, R1 next to the inner corner and R0 under its tiles
``adc_data``, ``vga_code``, ``pi_coarse`` of R2, R3    notch west edge, R3 above R2
``clk``                                                notch north edge, 1 um east of the inner corner (x 208.9)
``det_*``                                              north edge, above each reader's tiles
``s_axi_*``, ``axi_clk``, ``s_axi_aresetn``            west edge
``rst_n``, ``scan_en``, ``scan_in``, ``scan_out``      west edge
=====================================================  ===============================================

Pins on the notch's north edge are on M5, like the supply straps that reach
down to that edge from the spine's rows. A pin that would stand on a strap or
beside it moves east by whole tracks, because two such pins gave M5 spacing
violations in run P7. The pins on both notch edges stand back from the edge by
their layer's clearance, as described under the outline.

Clock distribution
------------------

``clk`` enters on the notch's north edge at the inner corner, which is the
bottom of the spine. A root buffer (BUFx16f) just inside drives the trunk both
ways and the root of the free-running register tree. The trunk runs along the
middle of the spine (y 97.2) with one BUFx16f between each pair of tile slots,
two stages west of the root and two east, so the farthest tile pin is four
stages from the port. Every tile clock pin and every reader clock gate has a
tap of its own (BUFx4) on the nearest trunk buffer, which makes 16 taps, and
no tile shares its last stage with another.

Each reader's clock gate is moved to the middle of the registers that it
clocks. The tree builder then makes seven trees, each within 30 ps of skew: the
free-running register tree, the request register's tree, the four gated trees
behind the readers' clock gates, and the ``axi_clk`` tree from the west edge
beside the AXI column.

The branches are then balanced at SS. A tile's flops see the clock one tile
insertion delay after the tile's pin, which is 167.4 ps at SS in the routed
tile (T8, mean register arrival). The aim is the latest of the register trees'
mean arrivals and of the tile pins' arrivals plus 167.4 ps, and every other
branch is padded up to it with delay buffers (BUFx2) at its own root. The
farthest tiles set the aim (336 ps) and get no delay buffers. The
free-running tree takes 6 and ``axi_clk`` 15. The wires are estimated from the
extraction rules on legalized positions, and every branch is measured again
once all are done, with a buffer added or taken out where one has moved,
because the buffers of one branch move the estimate of the trunk nets that
the others hang on. We balance against the mean
register arrival and not against the tile Liberty's clock tree paths, because
the view carries only the shortest and longest path, whose midpoint (158 ps)
is 9 ps under the mean. ``axi_clk`` is balanced to the core clock as well,
because the AXI interface and the register file are timed against each other
at their real phase.

The top's register clock gate (the register file's read gate, see *Register
clock gates*) has a root buffer of its own beside the register tree's root.
The gate is moved to the middle of its registers and gets a tree of its own,
and the root is delayed until those registers meet the aim, so they switch
with the free-running ones.

The request register has a tree of its own from the root, which is balanced to
arrive 50 ps before the aim and takes no part in setting it. Its outputs
cross the die in one cycle to the master copies and settings of every reader,
from the west column, where the register tree's leaves arrive up to 40 ps after
its mean (run P15, 378 ps against a mean of 341 ps at SS; the tree's own skew
figure counts its sinks' spread about their mean, not this tail). Without the lead, the write data to R0's master copies missed setup by
60 ps after the tree (run P15). The paths into the request register come from
the ``axi_clk`` flops beside it and gain the lead in hold, and the short paths
from it into the register file get hold buffers for it.

Each reader's read-stage register stands in the AXI column and has a tree of
its own from the root, balanced to arrive 25 ps after the aim. Its data comes
from the reader across the die in one cycle, and its only loads are the
slave's ``axi_clk`` flops beside it, which the crossing gives a whole core
period. The master copies' clock gates hang, in the standard grade, on a
root by reader, a tap on the trunk buffer nearest to them, and in the fast
grade on the register gates' root beside the register tree's; each grade
keeps the one with which its top closed (``runs/fast_grade_closure.rst``).

The SoC may deliver ``axi_clk`` up to 20 ps before or after ``clk`` at the
pins, at every corner. The repair stages therefore time the paths between the
two clocks with 20 ps more uncertainty than the specification's, in setup and
in hold, and ``make clock-alignment`` fails when the window that the final
database allows does not hold 20 ps on both sides at SS, TT or FF. The final
report and sign-off keep the specification's uncertainty.

The skew of a tile is taken between its flops (the pin arrival plus the tile's
insertion delay) and the top registers that drive or take its pins. Measured
in run P12 on the flow's extraction:

=========================================  ============================  ============================
figure                                     SS                            FF
=========================================  ============================  ============================
core register insertion delay              343 ps                        203 ps
core register skew                         25 ps                         26 ps
tile flops early against the top, at most  2.5 ps (R2 tiles)             none early
tile flops late against the top, at most   11.8 ps (``u_tile_r1_p0``)    13.7 ps (``u_tile_r3_p0``)
=========================================  ============================  ============================

Sign-off of the same layout measured 32.1 ps of clock skew and 344 ps of
latency at SS, 20.2 ps of skew at the port registers (limit 34 ps) and a clock
slew of 26.6 ps at TT (limit 60 ps).

Power
-----

The tiles route signals on M1 to M6, carry their grid up to M6 and have their
power pins on M6. The top routes signals on M1 to M7 and owns M7 to M9. M7
joins the tiles' M6 pins and the top's rows to the M8 and M9 mesh, and the
block is fed from its M9 straps. The drops of the two levels add, so the 2%
limit is shared as 0.8% in the tile (5.0 mV at 0.63 V) and 1.2% in the top
(7.6 mV).

Spare cells
-----------

Both levels carry groups of unused cells, so that a late logic fix can be made
in the metal layers alone. Each group is placed where logic is dense, its
inputs are tied low through its own tie cell, and its outputs are left open.
An ECO takes the cells that it needs off their tie and wires them in, by
changes to the metal and via layers alone.

The kinds follow this netlist and the fixes most likely in it. A control term
in a loop or in the actuator control needs a NAND, NOR, AOI or OAI, and often
a flop to delay it by a cycle. A register-file bit needs a flop and an AO22 as
its write mux. A datapath stage of the tile is built mostly from full adders,
XORs and XNORs (1,667, 1,077 and 472 of the 15,226 cells of release 1.2's
tile). Inverters and buffers fix a polarity or a drive. The flop is the scan
flop of the rest of the design (``SDFHx1``), so a used spare can join a chain
like any other. Every cell is LVT, the base flavour.

==========  =====  ====================================================
cell        count  typical use
==========  =====  ====================================================
SDFHx1      2      a delayed control term or a register-file bit
NAND2x1     2      control terms
NOR2x1      2      control terms
AOI21x1     1      a term with a qualifier
OAI21x1     1      a term with a qualifier
AOI22x1     1      a select between two terms
OAI22x1     1      a select between two terms
AO22x1      1      a register-file write mux
XOR2x2      1      a datapath sum or a sign
XNOR2x2     1      a datapath sum or a compare
FAx1        1      an adder bit
INVx1       2      polarity
BUFx2       1      drive or a hold delay
BUFx4       1      drive
TIELOx1     1      the group's tie
==========  =====  ====================================================

A group is 19 cells and 2.57 um2, 9.5 um of row, and is placed as three short
rows of at most 3.3 um, so it takes little from any one row. The groups are
placed right after global placement, on a grid laid over the area that each
level fills with logic, one group in the middle of each grid cell:

* In the tile the grid covers the core with cells of at most 20 um, which
  gives 3 by 5 cells of 14.7 by 16.1 um and 15 groups (285 cells, 38.5 um2,
  1.8% of the tile's cells and 1.6% of its cell area). No row site is more
  than 11.3 um from the centre of its nearest group, and no logic cell more
  than 11.1 um.
* In the top each region gets a grid of at most 36 um: two groups in each of
  the twelve reader boxes, six in the west column, two in each detector band
  and three in column c. That makes 41 groups (779 cells, 105.2 um2, 3.0% of
  the top's cells and 2.7% of its cell area in release 1.3). Half the top's
  logic cells are within 8.4 um of a group, 95% within 14.1 um, and the
  farthest, an input buffer on the notch's north edge, is 18.0 um away. The
  top's rows outside its regions (the halo rows and the north band between
  the detector bands) hold no logic and are up to 55 um from a group.

The tile's grid is finer because the tile has the smaller setup margin, so a
patch there must be shorter.

The gates and the tie cells are ``dont_touch``, so repair neither sizes nor
removes them. The flops are left free, because a ``dont_touch`` flop stops the
tree builder, and no later step touches a flop that drives nothing. The flops'
clock, scan enable and scan input are tied low with the other inputs. The
kit's scan flop has no reset pin, as with the design's own flops, so a used
spare flop that needs a synchronous reset takes it through a spare gate in
front of its data input. A used
spare flop is joined to the clock net of its own domain (``clk``, one of the
reader gates or ``axi_clk``) by the ECO itself, and a clock pin held low costs
no clock power until then. The spares are placed after the scan chains are
stitched, so they are in no chain, and using one leaves every chain and its
length unchanged. Their cells are named ``spare_<group>_<kind>_<n>``, which is
how ``make breakdown`` counts them, with their area and power, apart from the
rest.

Cells and size
==============

LVT is the base flavour, and SLVT is used only where a path needs it. Each
level stays at or under 35% SLVT by itself, and the tile is planned at about
30% to keep a margin.

The size is set by ``EQ_TAPS`` in the package ``rdc_pkg``. With 12 taps a tile
is estimated at 24,000 cells, about 1,400 of which follow each tap, so a tile
is roughly ``7,200 + 1,400 x EQ_TAPS`` cells. After the first synthesis
``EQ_TAPS`` is set within 6 to 14 to come nearest 24,000 cells per tile.
Synthesis gave about 670 cells a tap, so ``EQ_TAPS`` is 14, the top of the
range. Throughput does not change with it. The other package constants are
``SYNC_LEN`` = 16, ``REFILL_CYCLES`` = 32 and ``PI_HIST_DEPTH`` = 11.

Verification
============

A bit-exact, cycle-exact Python model comes first and writes the vectors into
``tests/cases/<run>/``. The self-checking top-level testbench applies stimulus
line n right after core edge n and compares expectation line n just before
edge n+1, on the outputs that the line marks for checking. The tile bench replays
one tile's port traces taken from a whole-top model run.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - run
     - what it drives
   * - ``workload``
     - four readers in sustained traffic with all loops and LMS on, prints
       ``samples_per_cycle`` (12 without bubbles) and gives the activity for
       power
   * - ``phase_step``
     - two readers fed the same stream except for a phase step in one,
       prints ``loop_latency_cycles``
   * - ``r1_pi_delay0``, ``r1_pi_delay7``
     - a frequency offset through many coarse carries at ``pi_delay`` 0 and 7
   * - ``r2_reset_stopped``
     - a core reset while one actuator is stopped
   * - ``r4_sync_phases``
     - sync marks ending at each of the three phases
   * - ``r5_restart``
     - an actuator stopped and restarted in mid-traffic
   * - ``r6_coef_writes``
     - coefficient and setting writes to a stopped reader
   * - ``r7_batches``
     - the shortest and longest batch
   * - ``core_reset``, ``axi_reset``
     - each reset alone in mid-traffic, and an access in the first cycle after
       it ends
   * - ``port_collisions``
     - AXI writes against LMS updates on one tap and one ``cfg_`` port, a read
       and a write of one register together, and ``FREQ`` writes against the
       integrator
   * - ``tile_workload``, ``tile_settings``
     - one tile in traffic, and its settings writes

In ``phase_step`` the proportional gain is large enough that the step's first
error moves the phase by more than one coarse step. The first stepped word is
applied in stimulus line ``n_s`` and taken by the port register at edge
``n_s + 1``, which counts as edge 1. The figure is the count up to the first
edge at which the two readers' ``pi_coarse`` differ. Because every equalized
output is compared with the model in every cycle, the run also pins down when
the fractional phase reaches the interpolators.

RTL freeze
==========

The RTL is frozen from this revision on, and the outline with it. The tile
outline is the one that holds the routed tile at 70% utilization, and the die
and its notch are built from it, as derived in `Sizes`_.

============================  ==================================================
item                          frozen value
============================  ==================================================
tile                          46.170 x 82.620 um (3,814.6 um2)
die, bounding rectangle       394.794 x 198.720 um (78,453.5 um2)
notch, south-east corner      186.894 x 83.700 um (15,643.0 um2), x 207.900 to 394.794, y 0 to 83.700
L, die less notch             62,810.4 um2
spine                         27.0 um
============================  ==================================================

After the freeze an RTL change needs a reason from a report, a review or a
failing test, and the changed design must fit the frozen outlines. A change
asked for as an ECO leaves the frozen RTL and flow scripts as they are and is
made as a script on the frozen database.
