===============================================================
Release 1.6: a restart, a refill and an AXI reset, and relayout
===============================================================

Three faults of release 1.5's top were seen at the ports in both grades. Each
is mended at its cause in the RTL and the reference model, and each has a new
run of the top's extra bench that fails on release 1.5's RTL (``f9bba67``)
and passes on this one, in the simulator and in Verilator.

Faults
======

Loop terms at a restart. The terms registers of the timing and gain loops
(``terms_sum``, ``gain_term``) sit behind the reader's clock gate and loaded
0 only on an active edge at which the refill flag was already 1. The last
active edge of a stop (e+2) loaded them with the last word's errors, the stop
froze them, and the first active edge after the restart (f+3) applied them to
both accumulator copies, the gain integrator and, since the frequency
integrator runs on the free clock enabled by the run flag, to ``FREQ``. Their
enable now also takes ``run_tile``, which is already 0 on e+2, so the terms
are 0 from the stop to the end of the refill. The enable comes from
free-running flops, so the error return keeps its depth.

Sync hold-off across the refill. ``hold_count`` of the sync arbiter ran
through the refill, so selections made on the refill's frozen and mixed words,
or before the stop, held off samples of the first valid words. It now loads 0
on every edge of a refill, after a restart and after a core reset.

BVALID and RVALID in an AXI reset. The slave cleared them from ``axi_reset``,
its register of ``s_axi_aresetn``, one ``axi_clk`` edge after the first edge
that samples the reset, and a response that completed on that edge was raised
inside the reset. Both now clear from the pin as well.

====================== ==================================== ===========================================
run                    release 1.5's RTL                    this RTL
====================== ==================================== ===========================================
``f1_restart_terms``   cycle 184: ``pi_coarse`` of reader   pass; FREQ and GAIN read inside each of six
                       0 expected 0x7e, got 0x7f            refills equal the reads before the restart
``f2_refill_sync``     cycle 355: ``det_sync`` of readers   pass; the same strobes after both restarts
                       0 and 2 expected 1, got 0
``f3_axi_reset_valid`` cycle 74: BVALID and RVALID          pass; both 0 from the first edge that
                       expected 0, got 1                    samples the reset
====================== ==================================== ===========================================

The bench stops at its first mismatch window, so the later cases of f2 and f3
were not reached on release 1.5's RTL there. Run against the outputs of the
generator's model of release 1.5's behaviour instead, that RTL matched the
model on all three runs, which is how the generator's own check (a variant
with the old behaviour must change a compared port) stands for those cases.
Two trials that differ only before a core reset give the same strobes on
release 1.5 too, because the reset clears the whole pipeline, so f2 holds one
reset trial, in which release 1.5 still moves a strobe.

Vectors
=======

``r4_sync_phases``, ``r5_restart``, ``r6_coef_writes``, ``r7_batches`` and
``g13_refill_batch`` are regenerated from the mended model. The tile runs
``tile_datapath``, ``tile_datapath_p2``, ``tile_batch_code`` and
``tile_settings`` were traced from top runs whose model behaviour changed, so
the generator now keeps them as committed, runs the tile model on each and
holds them to their digests. Every file of the bench lock is unchanged
(``signoff lock`` passes). The arbiter variants of ``r4_sync_phases`` now
clear their hold-off in the refill as the model does; without that, the
unchanged variant disagreed with the model on three decisions of reader 0.

Layout
======

The tiles are unchanged: their netlists came out of synthesis as before, and
T16 and T17 stand. Both tops were laid out again.

=====  =====  ===============================================  ==========  =========  ===============
run    grade  change                                           flow setup  hold ps    sign-off setup
=====  =====  ===============================================  ==========  =========  ===============
P65    std    release 1.6's RTL, release 1.5's flow            +10.5       +8.3       -
P66    fast   as P65                                           -10.7       +9.0       -
P67    std    reader branches rebalanced on the global routes  +12.0       +9.0       +3.2
P68    fast   as P67                                           +0.4        +7.6       +2.3
P69    std    ECO with 15 ps in hand, Vt stage keeps 16 ps     +15.9       +9.0       +8.7
P70    fast   as P69                                           +0.3        +7.6       +4.5
P71    fast   ECO repair may spend more area for slack         +2.2        +7.6       +4.9
P72    std    ECO takes a late branch's delay out (below)      +15.5       +9.0       +7.8
=====  =====  ===============================================  ==========  =========  ===============

P66 missed on the update's paths from reader r3's pipeline into the settings
port and the master copies (-10.7 ps) and on ``pi_delay`` into tile r3_p2's
``phase_mu`` (-8.6 ps). The launch flops sat 21 to 28 ps after the capture
flops. The clock stage had balanced r3's gated branch to its aim on wires
estimated from placement, and it came out 26 ps after the register tree once
routed (371 against 345 ps at SS), with its port registers up to 21 ps after
the tree's mean and seven hold buffers strung into the reset paths into it.
Measured on the clock stage's database with global-route parasitics, the
branches lay within about 7 ps of their routed arrival, against 18 ps for the
placement estimate:

======  =================  ==================  ===========
branch  placement (4_cts)  global routes       routed
======  =================  ==================  ===========
r0      339.6              339.0               341.8
r1      344.0              354.4               353.0
r2      342.6              351.3               358.9
r3      352.8              365.7               371.2
======  =================  ==================  ===========

(mean arrival of each reader's gated registers at SS in ps; the register
tree 337.8, 343.6 and 344.6). The global-route stage now takes out a reader
branch's last delay buffer where the branch is later than the clk tree's mean
by more than half of that buffer's delay (P67, P68). Reader r3's buffer went
in both grades, at +15.0 ps (fast) and +9.3 ps (standard). The fast top
routed to -3.3 ps and closed at +0.4 ps in the flow, with r3's port registers
-0.6 to +6.5 ps from the mean.

Sign-off's timing then read the standard top at +3.2 ps where the flow had
+12.0 ps: the request register's paths to reader r0's master copies, whose
cells the Vt stage had returned to LVT down to its 12 ps margin. The ECO of
both grades now repairs with 15 ps in hand to an aim of 8 ps, as the fast
grade's did, and the Vt stage keeps 16 ps (P69, P70). The fast top's flow
slack stays at +0.3 ps, where the ECO's rounds end, and sign-off reads it
+4.5 ps, limited by ``pi_delay`` into tile r3_p2's ``phase_mu``.

Flat timing of P70 across the boundary then read +1.8 ps, below the check's
5 ps, on ``pi_delay`` into tile r3_p2's ``phase_mu``: the last driver before
the tile pin was a BUFx3 on 16 fF of wire. The ECO's repair had left it, and
the update's paths, unsized because it weighed each step's area above its
gain (1% of the period against 2.7% of area) with the die far from full. Its
rounds now take a higher ratio (``tools/eco_settings.tcl``). P71 closes at
+2.2 ps in the flow, sign-off reads +4.9 ps, and flat timing across the
boundary +5.8 ps. The standard top's ECO made the same changes with either
ratio, so P69 stands for the standard grade.

The fast top's setup stays below its +5 ps target, now by 0.1 ps, on the
request register's paths to reader r0's settings port and read stage across
the die. The standard top, which met +7.2 ps in release 1.5 and read +3.2 ps
in P67, meets it again at +8.7 ps.

Port registers after the routes
===============================

The release run S14 (``be7444e``) signed off all four levels, but read the
standard top's latest port register, reader r2's ``pi_coarse[4]``, 28.2 ps
after the clk tree's mean at SS (27.9 ps at TT, 27.5 ps at FF): within
sign-off's 34 ps, beyond the release bound of 24 ps. On the routed wires the
ECO had put r2's port registers 14.1 to 21.7 ps after the mean at SS and
16.9 to 21.6 ps at FF and warned of them, while on the global routes the
branch had lain 7.2 ps late, under half of its last delay buffer, so the
global-route stage had kept that buffer. The branch moved some 10 ps later
between the global and the detailed routes, and sign-off's extraction reads
it another 6 ps later.

The ECO now takes the last delay buffer out of a reader branch whose port
registers lie beyond its bound of 16 ps at a corner, where they then lie
within it at every corner, and its first round repairs the paths into and
out of the branch and routes the clock net again. In the standard top (P72)
r2's buffer (17.5 ps at SS) went, and its port registers lie at -2.7 to
+5.0 ps at SS and +7.7 to +12.4 ps at FF after the rounds. Sign-off reads
the port registers within 15.4, 15.9 and 18.4 ps of the mean at SS, TT and
FF, setup +7.8 ps and hold +8.8 ps. In the fast top the same rule keeps r2's
buffer, since without it the branch would lie 25.1 ps early at SS; its
layout is P71's byte for byte, and sign-off reads its port registers within
19.2, 17.5 and 19.9 ps.

