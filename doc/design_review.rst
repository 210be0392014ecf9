===========================
Birchwood-RDC design review
===========================

The plan was reviewed before design work began, against the statement of work
alone. Each row below is a case worked through the plan as it then stood,
step by step, that showed a fault. The fix column gives what the
specification now says, and no target was eased. The last columns name the
bench run or the layout check that must show the fix working, and the status
column gives its result on the committed design. Run names are those of the
top and tile testbenches, and layout runs are those of runs/.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 17 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - R1
     - high
     - Coarse 40 with fraction 63, and an update of two fractional steps,
       gives coarse 41 with fraction 1. The tiles would apply fraction 1 at
       once to the three or more words still in flight that were sampled at
       coarse 40, so at every coarse carry nine or more samples are
       interpolated a whole coarse step off, and the loop can dither at the
       boundary. Holding the fraction back instead costs at least three of
       the 20 loop edges.
     - The top keeps a history of the ``pi_coarse`` port register and sends
       each tile the accumulator phase measured from the coarse code of the
       word now entering its interpolator, saturated to 0 to 63. The entry
       used is ``hist[3 + pi_delay]``, with ``pi_delay`` (0 to 7) in
       ``TLOOP``. The subtract and saturate fill an existing cycle, so no
       edge is added.
     - ``r1_pi_delay0``, ``r1_pi_delay7``
     - passes in both runs
   * - R2
     - high
     - Every flop is a scan flop without a reset pin. With one actuator
       stopped, its tiles and reader logic get no clock during a core reset
       and keep their old state, or X from power-up. With the enable
       resetting to 1, a one-cycle reset would also miss the tiles behind the
       registered enable.
     - Every clock gate at both levels is held open while its reset is
       active. ``rst_n`` must stay low for at least 16 cycles, and every
       output reaches its reset value within 16 cycles.
     - ``r2_reset_stopped``, and the four-state simulation from power-up
     - passes, and the four-state check passes
   * - R3
     - high
     - A tile outline of 46 by 86 um (3,956 um2) holds 3,000 um2 of cells at
       75.8% before scan and repair, and at 82 to 94% after the kit's 8 to
       24% growth, against the 70% target.
     - The tile outline is the synthesized cell area times the growth,
       divided by 0.70. The first estimate is 4,900 um2 (about 52 by 95 um),
       which gives a die of about 455 by 220 um. Trial synthesis and the
       first placed run replace these figures.
     - tile utilization in the floorplan check
     - met: routed tile at 69.8% (run T8)
   * - R4
     - medium
     - Sync metric 34 at sample 3k+2 (phase 2 of word k) and 40 at 3k+3
       (phase 0 of word k+1). Arbitration within one word raises a strobe one
       sample early, and a second one a word later.
     - Arbitration runs one word later on the reader's whole stream. It takes
       a local maximum across word boundaries (the earlier sample on a tie)
       and then ignores hits for the rest of the mark.
     - ``r4_sync_phases``
     - passes
   * - R5
     - medium
     - An actuator is stopped and restarted 10,000 cycles later. For about 10
       cycles the Farrow and FIR windows mix words from before and after the
       stop, 15 to 30 samples go out with ``det_valid`` high, and the loops
       and the LMS batch take in their errors.
     - After a restart or a reset, ``det_valid``, ``det_sync``, the loop
       terms and the LMS results stay off for ``REFILL_CYCLES`` (32) cycles,
       in the model too.
     - ``r5_restart``
     - passes
   * - R6
     - medium
     - Actuator 1 is stopped, tap 5 of reader 2 is written, and the actuator
       is restarted. The tiles take the write, but the master copy froze with
       the gated LMS logic, so a read returns the old value and the next LMS
       update overwrites the write.
     - The master copies stay on the free-running clock. An AXI write to a
       tap wins over the LMS result for that tap, drops the results for it
       still in the update pipeline, and clears its compensation history.
     - ``r6_coef_writes``, ``port_collisions``
     - passes
   * - R7
     - medium
     - Batch length 8 with 14 taps. The sums of batch n+1 are ready while
       taps 8 to 13 of batch n are still on the one-tap-per-cycle port. A
       256-sample sum of 9-bit by 8-bit products needs 24 bits against the
       port's 16, and wraps with the wrong sign.
     - The batch length is ``32 << batch_code``, from 32 to 1024 samples. The
       sums are 27 bits, enough for 1024 samples, and the port carries
       ``sat_16(sum >>> 8)``.
     - ``r7_batches`` at the synthesized ``EQ_TAPS``, and the model at
       ``EQ_TAPS`` 6 and 14
     - passes at 14 taps; model checks pass at 6, 12 and 14
   * - R8
     - medium
     - With products at edge 8 and the adder tree at edge 9, as first listed,
       the FIR stages need about 573 and 605 ps of logic against about 520 ps
       available at SS with LVT cells.
     - The products stay in carry-save form across FIR stages 1 and 2, and
       stage 3 does the one carry-propagate add with the rounding folded in.
     - runs/ record of the first placed tile (worst FIR path at SS with scan,
       OCV and uncertainty)
     - met: routed tile +6.1 ps at SS (run T8)
   * - R9
     - medium
     - SLVT counted over both levels passes with the tiles at 37% and the top
       at 17% (35.0% overall), but each level signs off on its own share.
     - Each level holds 35% SLVT by itself, and the tile is planned at about
       30%.
     - the Vt-mix check per level
     - met: tile 24.5% (run T8), top 19.3% (run P12), Vt-mix check
   * - R10
     - medium
     - The western 200 um of the spine would hold R2, R3, most of R1, the AXI
       slave and the register file, about 2,840 um2 of cells in 4,000 um2 (77
       to 88% after growth), while the eastern spine runs at about 33%.
     - The AXI slave and the register file move to a column along the west
       edge. Where two readers share a stretch of spine, their regions split
       it by height.
     - top placement density map and the per-region utilization in the runs/
       record
     - met at placement: reader regions 27 to 56% (run P3)
   * - R11
     - medium
     - The latency bench as first written read the coarse code port alone.
       With a relay in only one of the two paths, or with a coarse change
       caused by words from before the step, it would report a wrong figure.
     - The coarse code and the tiles' fractional phase always load on the
       same edge, and any relay goes into both. The bench feeds two readers
       the same stream, one with the step, with a gain that moves the phase
       by more than one coarse step, and counts to the first edge at which
       their coarse codes differ.
     - ``phase_step`` (``loop_latency_cycles``)
     - passes, 15 cycles
   * - R12
     - low
     - The gradient for tap 11 at phase 0 needs an interpolated sample 23 to
       26 positions behind the newest, 9 to 12 more than a stream kept
       ``EQ_TAPS`` deep.
     - The stream is kept ``EQ_TAPS`` plus three times the error latency
       deep, and the extra flops are counted in the per-tap estimate.
     - ``workload`` and ``tile_workload`` (LMS converging as in the model)
     - passes

The same review found no fault in the 15-edge loop count, the three-word
Farrow window, the 24-bit three-operand accumulator (about 320 ps at SS), the
port budgets against the positions of the port registers, the tile's pin count
on its spine edge, and the size of both levels against what sign-off can take.
It did not check hold-buffer counts, channel track counts, the balance between
the ``clk`` and ``axi_clk`` trees, or the IR-drop split with real bump
positions. What a transfer between the AXI interface and the register file
does when either reset asserts in its middle was left open, and row S5 below
defines it.

Second review
=============

A second review of the plan, made in the same way, gave the rows below. The
fix for S1 adds the output ``det_sync_phase``, which is a change to the
architecture's port list.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 17 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - S1
     - medium
     - ``det_sync`` did not say which of the word's three samples ends the
       mark, and the alignment of ``det_data`` with the strobe was not
       defined.
     - The output ``det_sync_phase`` gives the position of the mark's last
       sample, and ``det_data`` is delayed so that the strobe comes with the
       word holding that sample (16 edges after the port).
     - ``r4_sync_phases``
     - passes
   * - S2
     - high
     - The coarse step was not given in sample periods, so the Farrow scale,
       and with it every interpolated sample, was open.
     - A coarse step is 3T/128, and 64 fractional steps make one coarse step
       (``mu_T = 3u/8192``). The model's front end samples each word under
       the coarse code from the history.
     - ``r1_pi_delay0``, ``r1_pi_delay7``
     - passes in both runs
   * - S3
     - medium
     - An AXI write and an LMS write can fall on the tile's single ``cfg_``
       port in the same cycle.
     - LMS writes have priority. The AXI write waits for a cycle without an
       LMS write, then writes the top's register and the port on one edge,
       and BVALID waits for it.
     - ``port_collisions``
     - passes
   * - S4
     - high
     - Stopping an actuator could freeze a write enable or valid flag high in
       the gated logic, so the free-running logic behind it would see a write
       or a valid sample on every cycle.
     - Every enable that leaves gated logic is qualified by the free-running
       run flag. ``det_valid`` and ``det_sync`` are free-running and stay low
       from the stop until the refill ends.
     - ``r5_restart``, ``r6_coef_writes``
     - passes in both runs
   * - S5
     - high
     - A core reset during an accepted AXI access left the bus waiting for a
       response, and an AXI reset could be followed by a stale response.
     - A core reset completes every held or running transfer with SLVERR. An
       AXI reset cancels the request in the register file and clears both
       sides' handshake state.
     - ``core_reset``, ``axi_reset``, ``axi_reset_mask``
     - passes in the three runs
   * - S6
     - medium
     - The first LMS batch after a restart used gradient sums from before the
       stop.
     - At the end of the refill ``lms_restart`` clears the sums and batch
       counters of the reader's three tiles together, and any earlier result
       is discarded.
     - ``r5_restart``, ``r7_batches``
     - passes in both runs

Changes forced by the layout
============================

The layout forced the change below to the architecture. It is kept in the
same form as the rows above.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 17 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - L1
     - high
     - With the spine at 20.52 um, the plan's "about 20 um", global routing
       overflowed on 567 edges, all on M2, M4 and M6, up to 149% of capacity
       near (88.9, 86.6) um, while the die used 19% of its tracks. The tiles
       close M1 to M6, so every east-west wire of the top runs in the spine,
       and 1,026 nets cross the west spine at x = 87 um. At 24.84 um one
       netlist routed clean and the next left 172 router violations.
     - The spine is 27.0 um high (100 rows), which adds 6.48 um to the die
       height. The die is 394.794 by 198.720 um with a notch of 186.894 by
       83.700 um.
     - global and detailed route of runs P11 and P12
     - met: no overflow and no router violation (run P12)

Review of the floorplan as built
================================

The change in L1 and the smaller tile changed the architecture, so the plan as
built, with the frozen outline, was reviewed once more in the same way:
against the statement of work and the specification alone, by a reviewer who
had no part in the layout. It worked four cases through it with the kit's
track pitches and Liberty tables, and found the faults below. The covering
figures were then measured on the layout.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 17 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - B1
     - high, latent
     - A relay on the ADC path makes the phase register at edge j serve the
       word with ``c_w = j - 4``, so the coarse code entry is
       ``hist[4 + pi_delay]``, which is ``hist[11]`` at ``pi_delay`` 7, one
       beyond the history. A relay on the phase fan-out needs
       ``hist[2 + pi_delay]``, while the plan said the index grows by one.
       After each coarse carry two words would get ``mu = 63`` instead of
       their fraction, an error of about 0.023 T.
     - The specification now gives the entry for each kind of relay, the
       depth that an ADC relay needs, and that only an ADC relay adds to the
       ``det_`` latency. No relay is fitted at the frozen outline, so the RTL
       is unchanged.
     - ``r1_pi_delay0`` and ``r1_pi_delay7``, to be run again with any relay
     - no relay fitted; both runs pass
   * - B2
     - medium
     - The west spine cut at x = 87 um carries 1,026 nets against 1,733
       horizontal tracks, and routes at 124% of capacity at its tightest spot,
       where P10 failed at 137%. The plan gave no margin for the frozen
       spine, so a netlist that adds about 10% more nets across the cut would
       fail to route. The reviewer took the read-back to be per bit, which
       would make the cut three times what the function needs.
     - The specification now states the cut's demand, its tracks and the
       margin of about 10%, and asks that any netlist change that adds nets
       across the west spine be judged at global route. The read-back is
       already one 24-bit word from each reader's region, so no RTL change
       follows from the per-bit reading.
     - global and detailed route of P12 and of the clean sign-off run
     - met: no overflow and no router violation
   * - B3
     - medium
     - The seven channel links between tiles carry 238 exchange bits, whose
       clock paths part at the root or at a trunk buffer. From the kit's
       tables the reviewer estimated hold on them at FF at -6 to +9 ps, with
       no place for hold cells in a channel, and the plan gave no hold budget
       at the tile's exchange pins and no limit on skew between tiles.
     - No change. Flat timing of the routed levels, with both corners loaded,
       gives the exchange links 61.3 ps of hold at their worst
       (``u_tile_r0_p0`` to ``u_tile_r0_p1``) and 103 ps of setup, because
       the tile's inputs are registered at once and its own hold repair pads
       them. The clock table of the specification gives the skew between the
       tiles and the top.
     - ``make flat-top`` (boundary reports)
     - met: worst exchange hold +61.3 ps
   * - B4
     - medium-low
     - ``axi_clk`` and ``clk`` share no clock path and were balanced at SS
       only. At FF the fifteen delay buffers of ``axi_clk`` scale differently
       from the core tree, which the reviewer estimated would need hold
       padding on the paths from the AXI interface, and the plan gave no FF
       figure for ``axi_clk``.
     - The skew between the two clock pins that the block tolerates is now
       derived at SS, TT and FF and given in the integration notes.
       Measured hold between the clocks is 51.1 ps (AXI to core) and 30.9 ps
       (core to AXI) at FF. Aiming ``axi_clk`` 40 ps early (P13) and adding
       20 ps of pin skew to the constraints (P14) did not open the window
       further and were taken back.
     - ``make clock-alignment``, runs P13 and P14
     - window -51.1 to +4.1 ps (flow extraction)

The reviewer found no fault in the loop latency at the frozen outline (15
edges with no relay; the farthest tile is about 100 um of wire from its
reader's loop logic each way, 55 to 75 ps at SS) or in the notch ports'
distance to their registers (under 10 um, 3 to 5 ps against budgets of 390 and
420 ps). It estimated the error-return cycle at about 15 ps over with LVT
alone and closed with SLVT, which the routed top meets. The review ran no
timing or routing tool.

Review of the request register and the notch clearance
=======================================================

Release 1.1 changed the register path and the floorplan: a request register
on ``clk`` between the AXI slave and the core, with a clock tree of its own
that leads the others by 50 ps, and a clearance from the notch's inner edges
for rows, obstructions and pins. A reviewer who had no part in it got the
statement of work and the changed specification and interface notes, worked
the transfers, both resets, the collision rules, the new timing budgets, scan
and the clearances through them by hand, and reported four faults. The
covering figures come from the layout of run P19.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 17 6

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - C1
     - high
     - The specification named three measures for the clearance (rows,
       obstructions, pins), but the M5 supply straps reach down to the notch's
       north edge, and straps and rails are drawn by the grid, not by the
       router. A strap ending on the edge keeps 0 nm where 12 nm are needed.
     - No change to the grid. The grid generator ends its straps at the
       notch's obstructions with a spacing of their own, and the LEF check now
       measures every drawn shape of the GDS, the grid included, against its
       layer's clearance.
     - ``make handoff-check-lef`` (notch clearance in the GDS), run P19
     - met: every layer at or beyond its clearance
   * - C2
     - medium
     - The 50 ps lead was not shown to close the long paths from the request
       register to the readers, and a tile-setting write's pending state
       launches from the register file on the register tree, which arrives
       about 40 ps late in the west column, the same point that failed in P15.
     - No change. Measured on the final database: the request register's
       worst path to a reader has +54.1 ps of setup at SS, and the register
       file's write acknowledge to a reader +35.8 ps. The whole top has
       +10.2 ps on the flow's extraction and +17.6 ps in sign-off (S3).
     - timing of the final database of P19, and the top's sign-off
     - met
   * - C3
     - medium
     - The hand-off LEF's M5 obstruction begins where the notch pins begin, so
       every pin lies inside it on a shared edge. A router that keeps its
       spacing from an obstruction even where it meets a pin cannot reach the
       pins from the notch.
     - Fixed at both levels, every edge. The obstruction of a pin's layer in
       the LEF has a slot at each signal pin, out to the die or notch edge and
       72 nm wider than the pin on both sides and past its inner end, which is
       the spacing beside wide metal on M4 and M5. Routing blockages on the
       pin's layer close the slot's three inner sides in the floorplan, so the
       block's own wires of other nets stay out of it and the bared area holds
       only the pin and its via. The LEF check fails on a covered or touched
       pin, a blocked slot, or another net's shape in a slot of the GDS. On
       the 1.1 views it fails 175 tile pins and 403 top pins, and finds three
       wires of other nets in notch slots of the top's GDS.
     - ``make handoff-check-lef`` (pin access, in the LEF and the GDS) on the
       build of release run S5, in which both levels routed with 0 router
       violations and passed sign-off.
     - met (release 1.2)
   * - C4
     - low
     - The specification said the request register costs each access one core
       edge, while its own tables move BVALID and RVALID by one ``axi_clk``
       cycle and the rate from one access in three ``axi_clk`` cycles to one in
       four. It still spoke of six clock trees and left the request register
       out of the west column's band, and the interface notes gave the SoC no
       pin skew.
     - The plan and the interface notes now state the cost in ``axi_clk``
       cycles and the rate, seven trees, the request register in the west
       column, and a skew of up to 20 ps either way between the clock pins as
       a target.
     - bench runs ``port_collisions`` and ``axi_reset``, ``make clock-alignment``
     - met

The reviewer found the transfers and both resets sound edge by edge
(including a request held in the request register when the AXI reset arrives,
and the first access after either reset), the collision rules shifted by one
edge as a whole, the short paths into and out of the request register, the
notch geometry of rows, obstructions and pins, and the scan chains. It could
not check the via clearances (which the GDS check now measures), end-of-line
rules of the front end, the lead at FF, the four-state start of the request
register's flops (``make check-four-state`` passes), or a one-cycle AXI reset
after an odd number of requests, which it suspected could replay a request.
That case is now in the ``axi_reset`` run, with four such resets: no request
is replayed and no response appears that was not asked for, because the
register file sees the AXI reset on exactly the two edges on which the stale
toggle reaches it. The margin is zero, so a change to either path must keep
them equal, and a register file without the mask fails the run. The review
ran no tool.

``axi_reset`` does not hold both ends of that window, since a register file
that sees the reset one edge late still passes it. The run
``axi_reset_mask`` does. With the reset on lines R and R + 1 the slave sees it
on edge R + 2 and the register file on R + 4 and R + 5, and on both of these
the request toggle that the register file sees still differs from its
acknowledge. In the run that toggle belongs to a tile-setting write whose cfg
port is busy on R + 3 and free on R + 4 and R + 5, so the specification drops
it, and a register file whose window is one edge off performs it. On mutated
copies of the RTL the run fails both ways (the register file one edge late,
and one edge early), each at cycle 434 on ``s_axi_rdata`` (0x401A read where
0x4020 was expected), while ``axi_reset`` passes the late one. The margin stays zero
edges at both ends, and the run now shows it instead of resting on it.

In the four-state simulator both runs also tripped the top's own request
invariants in release 1.2, on the edge R + 5 of a one-cycle reset, where both
stale toggles still differ from the cleared acknowledges. The register file
takes nothing on that edge, because its mask is still high there, but the
invariants' ``disable iff`` read the request register's ``axi_reset`` as it
stands after that edge, which is already low. Verilator, which sign-off's
bench uses, does not evaluate them, so both runs passed there. In release
1.3 each invariant also reads the resets as sampled values, and both runs
pass in the four-state simulator as well. A register file whose write
acknowledge toggles on a read still trips them.

Review of the register clock gates and the clock structure
==========================================================

Release 1.2 gates the clocks of register groups that load on few edges, orders
the scan chains by clock tree with lock-up latches between trees, gives the
top's register gates clock roots of their own, and removes the detector's
error saturation and the sample stream's history reset. A reviewer who had no
part in the change got the statement of work and the changed specification,
worked the enables, resets, scan, timing and the removals through them by hand,
and reported thirteen findings (G1 to G13). The covering figures come from the
release run S5 unless a row names another run. Rows G3 and G12 give the
figures of release 1.3's release run S8.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 17 6

   * - id
     - severity
     - failing case
     - answer
     - covered by
     - status
   * - G1
     - high
     - The enable of a master copy's gate comes from the same request register
       whose write path to R0's master copies once missed setup by 60 ps, and
       the gate's clock pin is earlier than the flops' by the gate and its
       subtree.
     - The gates of the master copies were built and timed in three layouts.
       The enables met setup, but the update's adder paths into the gated
       copies did not, by 16.5 ps (P24), 12.8 ps at global route (P25, the
       gates aimed 20 ps late) and 4.0 ps (P26, their roots on each reader's
       gate tap). The master copies stay on the free-running tree, as in
       release 1.1, and the top keeps only the register file's read gate.
     - runs P24 to P27, sign-off ``slack`` on the top
     - met by removing the gates
   * - G2
     - medium
     - The register file's setting gate clocks 312 flops in the west column and
       in every reader region, so its tree spans the die.
     - Found in run P22, where some of those flops were clocked 120 ps late and
       the top missed setup by 60 ps at global route. The settings stay on the
       free-running tree, and only the register file's read data (37 flops, in
       the west column) keeps a gate.
     - runs P22 and P24
     - met
   * - G3
     - medium
     - The balancing figures of the clock distribution predate the change, and
       the balance is aimed at SS while hold is required at FF.
     - The aim, the tile's insertion delay and every branch's delay buffers are
       recomputed in each build and logged by the clock stage. The breakdown
       reports each tree's arrivals at SS and FF, and hold at FF is met in
       sign-off.
     - ``make breakdown``, sign-off ``slack`` at FF
     - met: hold +6.6 ps in the tile and +8.9 ps in the top in function and
       in shift (release run S8 of release 1.3; S5 had +4.5 ps in shift, see
       G12)
   * - G4
     - medium
     - The tile's tree with nine more gates is not described, and the gated
       coefficients launch into the FIR's first stage.
     - The tile's clock stage moves each gate to the middle of its registers and
       builds one tree through all of them. The tile's insertion delay rose
       from 167 ps to 188 ps at SS.
     - tile sign-off ``slack`` and ``clocks``
     - met: tile setup +7.8 ps, hold +7.2 ps
   * - G5
     - medium
     - A lock-up latch's input is timed in the functional mode too, as a
       half-cycle path.
     - The latches are open while their clock is low and clocked like the last
       flop before them, so the latch's input is captured on the falling edge
       half a period after the launch, and its output goes to the next tree a
       half period later. No path borrows time. An earlier try with latches
       open while the clock is high (runs P20 and P21) left every latch input borrowing
       and the design's worst slack at zero.
     - sign-off ``slack`` in both modes, ``make check-scan-top``
     - met
   * - G6
     - medium
     - No check shows that each enable covers every edge on which its group
       loads.
     - ``make gating-proofs`` proves each module that holds gates equal to its
       release 1.1 version at every output on every cycle, with each gate
       taken as an enable, and each proof has a self-test with one enable term
       dropped that must end with a difference.
     - ``make gating-proofs``: 3 proved, 4 self-tests fail as they should
     - met
   * - G7
     - low
     - ``dprev[k]`` might be on the reader's gated clock, so a register write
       to a stopped reader could not clear it.
     - ``dprev[k]`` stays with the master copies on the free-running clock, as
       in release 1.1, since their gates were removed (G1).
     - no run. ``r6_coef_writes`` writes tap 5 of reader 2 while actuator 1
       is stopped, but the history it clears there is 1, which the
       compensation shift of 2 turns into 0, so no output would show a gated
       ``dprev``. The row rests on the RTL of ``rdc_lms_update``, unchanged
       from release 1.1.
     - met
   * - G8
     - medium
     - The change adds cells to a tile that routed at 69.8% in a frozen
       outline, and clock nets across the spine.
     - The removals and the gating leave the tile at 2,395.9 um2 of cells
       in the outline of release 1.1. The top's global route ends with
       an overflow of 1 track on 1 edge, as in release 1.1.
     - ``make check-floorplan``, run S5's global route
     - met: 67.7% of the core, window 67% to 73%
   * - G9
     - low
     - The saving of about 2 uW a flop has no stated basis.
     - The power is measured by sign-off on the workload, before and after
       (``runs/power_and_cells.rst``).
     - sign-off ``power`` of runs S3 and S5
     - met
   * - G10
     - low
     - The saturation's removal is sound, and a combinational proof needs the
       ranges of its operands.
     - ``removal-detector`` proves the release 1.1 detector equal to the new
       one from a reset, and its self-test (a saturation at 126) fails.
     - ``make removal-proofs``
     - met
   * - G11
     - medium
     - "Samples from before reset count as 0" does not hold for the pipeline
       stages that have no reset, although the refill hides them.
     - The specification now says that the stream's own history is cleared by
       the reset and that the first valid word after the refill takes no sample
       from before it. The four-state reset runs check control outputs only.
     - ``removal-stream-*`` proofs, ``make check-four-state``
     - met for the stream; the data ports are not checked for unknowns
   * - G12
     - low
     - ``scan_en`` reaches the test enable of every gate and must be timed in
       shift mode.
     - Sign-off times the shift mode with every port at a budget of 1 ns, and
       the shift simulation passes a pattern through every chain.
     - sign-off ``slack`` in shift mode, ``make check-scan-top``
     - met: the shift mode's worst hold at FF is +8.9 ps, on a functional
       path, and no path from ``scan_en`` is among its ten worst, the tenth
       at +9.8 ps (release run S8; in S5 a path from ``scan_en`` to a flop's
       SE held +4.5 ps, which release 1.2's ECO repaired)
   * - G13
     - medium
     - It is not stated whether the batch counter runs during the refill, so a
       batch could end inside the refill and its result be taken after the
       restart.
     - The counter does run during the refill, and the RTL is unchanged. With
       32-sample batches every restart leaves a batch that ends between f + 3
       and f + 35, the edge at which the tiles take ``lms_restart``. No tap of
       it is sent, because the tile's ``lms_armed_q`` is cleared by the stop
       and set again only by that restart, which also ends any send in
       progress. Words sent on f + 3 to f + 33 would also be dropped by the
       refill, but those on f + 34 and f + 35 would reach the update.
     - ``g13_refill_batch`` (extra bench of the top)
     - passes: batches end on f + 3 and f + 35, on f + 23 and on f + 31, and
       no tile sends and no update takes a word of them

Review of the AXI ordering change
=================================

Release 1.4 changes the order in which the AXI4-Lite slave issues reads and
writes, and what a core reset does to a write of which only one half has
arrived. Rows E1 to E3 were found by reading the interface description and the
slave's RTL, and by one review of the planned change, each traced signal by
signal. Release 1.4 made the change as a metal-only ECO on 1.3's routed top,
with the runs below in the ECO's patched bench, and release 1.5 takes it into
the RTL, the model and the locked vectors. Each run was also made on 1.3's
RTL with the same vectors, where it fails, which is the evidence that the
fault was there.

A second reviewer who had no part in the patch read it against the AXI
dependency rules and the interface description, traced every arrival order
of AW, W and AR over two and three edges, both resets at each point of a
transfer, a tile-setting write waiting for the ``cfg_`` port, ``COEF`` k
reads against held and issued partial writes, the coefficient select and the
slave's assertions, and found no fault in the RTL. The three faults it found
in the interface description (F1 to F3) are corrected there. It did not read
the timing of the changed paths, the netlist, the layout, the bench or the
model.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 17 6

   * - id
     - severity
     - failing case
     - answer
     - covered by
     - status
   * - E1
     - high
     - AW at ``axi_clk`` edge e, AR at e+2, and W held back by the master
       until it has RDATA, which AXI allows. 1.3 counted the lone AW as an
       open write, so the read waited for the write, the write for W, and W
       for the read: RVALID never rose.
     - A read waits only for a write that is issued or being issued on the
       same edge. It passes a half write and returns the value from before
       it.
     - ``e1_half_write`` (AW first, and W first). On 1.3's RTL RVALID is
       missing at cycle 108.
     - met
   * - E2
     - medium
     - AR issued at e, AW and W at e+2. 1.3 issued the write at once, so
       both busy flags were high together and the slave's assertion failed
       at e+4.
     - A write with both halves waits for a read in flight and is issued at
       the edge at which that read is done. BVALID never waits on RREADY.
     - ``e2_coef_read_write`` (a ``COEF`` k read and a one-byte write to it on
       each reader, two with RREADY held low). On 1.3's RTL the assertion
       fails at edge 86 and BVALID comes early at cycle 88.
     - met
   * - E3
     - high
     - AW to ``COEF`` 3 at e, then a core reset. 1.3 answered the write with
       SLVERR though W was never taken. The late W was then taken with no
       address and written to the next AW's register, and every later write
       stayed one W behind until an AXI reset.
     - A core reset cuts a write only if it is issued or has both halves. A
       lone AW or W stays held through the reset, and the write completes
       with its other half on the reset register values.
     - ``e3_reset_half_write`` (a lone AW and a lone W across core resets,
       each followed by its other half and a second write, all 96 registers
       read back) and ``reset_first_access``. On 1.3's RTL BVALID with SLVERR
       comes at cycle 208 (108 in the second run).
     - met
   * - F1
     - low
     - A half write held through a core reset, and W and AR both in the first
       cycle after it: the write goes first, as for any write and read ready
       on one edge, but the requests-that-meet row said the read passes.
     - The row now says that the read passes a half write unless the other
       half arrives on the same edge.
     - ``reset_first_access`` (AW and AR together after a lone W was held)
     - met
   * - F2
     - low
     - A lone AW1 held through a core reset, and AW2 in the first cycle after
       it: AWREADY stays low until AW1's write completes, but the text said
       every first-cycle access is accepted.
     - The text now names the held half as an exception. There is no
       deadlock, because W may not wait for AWREADY.
     - none; the text alone changed
     - met
   * - F3
     - low
     - A lone AW to an unmapped address held through a core reset: the write
       completes with SLVERR, but the row said OKAY.
     - The row now says the write is answered as usual.
     - none; the text alone changed
     - met

The runs of the change are in the top's extra bench at both grades, and
``make sim-extra`` runs them. The one locked run whose expected order changed is ``port_collisions``:
a ``SCRATCH`` read that arrives with a lone AW now passes it and returns the
old value eight edges sooner.

Review of the fast grade
========================

Release 1.5 adds a 1.6 GHz grade of the same RTL (see *Birchwood-RDC
specification*, section *Fast grade*). Rows S1 to S4 were found by scaling
release 1.4's routed slack to 625 ps before any fast layout existed. V1 and V2
came from a reading of release 1.4's deliverables and records. The covering
runs are those of the release run S11 and its project checks.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 32 17 6

   * - id
     - severity
     - failing case
     - answer
     - covered by
     - status
   * - S1
     - high
     - The error return from the tiles' ``ted_error`` registers to the
       proportional and integral terms had +9.1 ps at 680 ps in S10, so
       about -46 ps at 625 ps. The bench sees ``ted_error``'s cycle, so
       neither side could take the sum or the gain shifts.
     - The terms register holds the three-tile sum, with ``kp_shift`` and
       ``ki_shift`` registered beside it, and the shifts open the
       accumulate cycle. A gain write reaches the phase on the same edge.
       The trial (P40) read the error return at +11.8 ps, and synthesis had
       made the sum a ripple of full adders, so both loops' sums and the LMS
       update's three-operand add became a carry-save row with a kept
       Sklansky network.
     - fast top's sign-off timing at SS; ``s1_gain_write`` (extra bench) and
       ``make sim-gain-late``, which fails the run on a copy with the gains
       one edge late
     - met in S13: the five worst ``clk`` paths of the fast top (+1.6 to
       +4.9 ps) are read-stage and ``port_busy`` paths, not the error
       return; the top's +5 ps target is open (README)
   * - S2
     - high
     - The ``clk`` to ``axi_clk`` crossing from the readers' read stages to
       the slave had one core period and +41.7 ps at 680 ps (S10), about
       -13 ps at 625 ps with the clock pins aligned, so the 20 ps window
       would not hold.
     - Each reader's read-stage register, with the inverter on its output,
       stands in the AXI column beside the slave, so the long wire lies in
       the ``clk`` to ``clk`` cycle into it.
     - ``make clock-alignment`` and ``clock-alignment-signoff`` of the fast
       top at SS, TT and FF
     - met in S13: -30.0 to +48.1 ps (flow), -26.9 to +50.8 ps (sign-off)
   * - S3
     - high
     - The tile's ``phase_mu`` input path held two hold buffers (about 21
       and 29 ps at SS) and had +6.1 ps in T8, so about -7.7 ps at 625 ps.
       The trial tile T15 read it at +0.05 ps.
     - The fast tile takes its earliest input delay on ``phase_mu`` (15 ps)
       and ``adc_word`` (12 ps) from the top's fastest arrival at FF, 17.8
       and 15.5 ps in the flat run of release 1.4's layout, with the reason
       in the SDC. The hold buffers leave the path.
     - fast tile's sign-off timing; ``make GRADE=1600 flat-top`` at SS and FF
     - met in S13: tile +15.0 ps setup (the five worst are LMS gradient
       paths), flat +9.83 ps setup and +30.75 ps hold across the boundary
   * - S4
     - medium
     - 155.1 mW at 680 ps scales to about 168.7 mW at 625 ps, which leaves
       2.9 mW of the 171.6 mW for all closure growth.
     - The coefficient master copies and update history sit behind one
       clock gate a tap, opened by that tap's own loads and never by an
       actuator's enable, and with no load enable behind the gate. A stage
       after routing returns SLVT cells with slack to LVT at both levels and
       both grades.
     - sign-off power of both tops at the workload
     - met in S13: 165.6 mW (fast, bound 171.6), 149.6 mW (standard, bound
       157.7)
   * - V1
     - medium
     - ``views/rdc_top_eco/`` committed the ECO'd top's netlist, GDS and
       SPEF, which the deliverable rules exclude.
     - Removed with the in-tree ECO. Only LEF and Liberty views are
       committed, under ``views/`` and ``views/1600/``, and the hand-off
       check reads the built netlist, GDS and SPEF.
     - ``rebuilt`` at all four levels; ``make handoff-check`` at both grades
     - met in S13
   * - V2
     - medium
     - S8's record read release 1.3's top at 0.61% static drop and S10 read
       the same layout at 0.66%, and the difference was put down to the
       command without a trace.
     - The 0.61% was the top's drop with the twelve tiles counted at 0 mW,
       which sign-off does when no tile run has judged the tile GDS of the
       build. With the tiles' own power the layout reads 0.659%, repeatably
       (``runs/top_ir_drop.rst``).
     - two ``--only ir`` runs on one build and the input comparison in the
       IR record
     - met

Notes on the covering runs
==========================

The phase-step run (R11) could not use ordinary read-back data. The first
stepped word reaches the timing error only through the interpolator's
right-hand samples, whose weight is at most 3 x 63/8192 of a sample, so no
proportional gain turns that into a whole coarse step, and the measured
latency then came out at 16. The run therefore feeds a noise-free level just
above the slicer threshold and steps reader 1 by 2.5 sample periods across an
edge, so that the first stepped word flips a decision. The latency it
measures is that of the pipeline, 15 edges, which is what the bound is about.

The top's R10 figure is taken before routing, with the reader regions that
the clock tree step then drops.

The top bench takes at most twelve runs, and ``design.json`` lists twelve.
``g13_refill_batch`` and ``axi_reset_mask`` therefore stand in the top's
sign-off configuration as an extra bench of the same testbench, which
sign-off's coverage and mutant checks run and its bench check does not. With
them the top's coverage is unchanged at 99.9% of lines and 98.7% of branches.

``g13_refill_batch`` (G13) stops actuator 0 with 31 samples in its batch, so
one batch ends on the first active edge after the restart and the next, made
of refill samples alone, on the edge at which the tiles take
``lms_restart``. Two more stops end the batch 23 and 31 edges after the
restart, which leaves its send running on the two edges whose words would
reach the update once the refill is over. It was checked on three mutated
copies of the RTL that the run fails if a tap is taken. With the restart no
longer ending a send, the batch that ends on f + 35 is sent and taken, and the
run fails at cycle 464 (``det_data`` of reader 1). With the armed flag kept
through a stop in every tile and the update taking results during the
refill, the batch that ends on f + 3 is taken, and the run fails at cycle
433. With the flag kept only in ``u_tile_r1_p0`` (survivor 8 of the top's
draw, moved to the phase 0 tile), taps 8 and 9 of reader 1 are taken on
f + 34 and f + 35, and the run fails at cycle 640.
