=====================================
Fast grade: the trial at 625 ps
=====================================

The trial builds the fast grade's tile (T15) and top (P40) at 625 ps from the
merged RTL of release 1.4, with the standard grade's flow, budgets and
margins, before any closure change. Both levels have their scan flops,
clock gates, 5% OCV, 20 ps of setup and 8 ps of hold uncertainty. Since the
flow runs a level in minutes, both were taken through detailed routing, so
the deciding cycles are read after extraction as well as at placement. All
figures are the flow's own timing at SS (setup) and FF (hold), by
``flow/report/cycles.tcl`` and the stage reports. Sign-off was not run on the
trial.

Levels
======

=====  =============  ===========  =========  ========  =========  ======  =====
run    stage          setup ps     TNS ps     hold ps   area um2   cells   SLVT
=====  =============  ===========  =========  ========  =========  ======  =====
T14    tile, routed   +9.8         0          +6.6      2,436.6    15,471  24.4%
T15    tile, placed   +26.3        0          +3.5      2,455.9    15,783  31.3%
T15    tile, routed   +0.05        0          +6.3      2,503.6    16,199  30.4%
P40    top, placed    -12.9        -138.5     +4.2      3,859.7    24,780  20.3%
P40    top, tree      +1.2         0          +6.7      3,946.3    25,970  17.8%
P40    top, global    -27.9        -53.3      +7.0      4,248.6    27,334  18.6%
P40    top, routed    +5.3         0          +8.7      4,290.6    27,877  18.4%
=====  =============  ===========  =========  ========  =========  ======  =====

T14 is release 1.3's tile at 680 ps, for comparison. The fast tile takes 3%
more area and six points more SLVT for the same paths. Its routed setup is
set by the fractional phase inputs alone: ``phase_mu[4]`` into the Farrow's
phase register has +0.05 ps, through a hold buffer (30.8 ps), the input
buffer (33.0 ps) and an AND2 (24.8 ps). The next class is 24 ps better.

Cycle classes
=============

Worst setup slack of each class, placed and routed (ps). The five cycles
that the plan names as deciding are marked.

========================================  =========  =========  ===============================================
class                                     placed     routed     worst path when routed
========================================  =========  =========  ===============================================
tile: ``phase_mu`` input (deciding)       +52.8      +0.05      ``phase_mu[4]`` to ``u_farrow.phase_q[4]``
tile: Farrow products and sum (deciding)  +32.7      +24.6      ``u_farrow.select_q[0][1]`` to ``second_top_q[0]``
tile: FIR stages (deciding)               +47.8      +25.3      second stage to ``u_fir.eq_copy[0]``
tile: LMS gradient                        +29.9      +25.7      ``sum_q[4][0]`` to ``sum_q[4][25]``
tile: detector outputs                    +32.5      +31.7      ``ted_error[3]`` register to its port
top: error return (deciding)              +17.9      +11.8      ``u_tile_r2_p1/ted_error[0]`` to ``integral_term[16]``
top: gain loop error return               +18.1      +20.7      ``u_tile_r2_p1/ged_error[0]`` to ``gain_term[10]``
top: phase accumulate (deciding)          +61.8      +25.8      ``integral_term[3]`` to ``freq[21]``
top: phase fan-out to the tiles           +44.7      +34.2      ``coarse_history[10][0]`` to ``u_tile_r3_p2/phase_mu[4]``
top: tile inputs (any start)              +30.6      +5.3       ``u_regfile.pi_delay[10]`` to ``u_tile_r3_p2/phase_mu[4]``
top: ``clk`` to ``axi_clk`` (deciding)    +137.7     +48.9      ``u_reader_r0.read_value[0]`` to ``s_axi_rdata[0]``
top: coefficient write                    -12.9      +10.8      ``write_strb[0]`` to ``u_reader_r0`` master copy
top: LMS update into the master copies    +18.6      +9.2       ``scaled_select[9]`` to master copy ``[4][8]``
========================================  =========  =========  ===============================================

The top's paths into a tile end at the tile's Liberty view, so they hold the
tile's 75% share of the period for ``phase_mu`` and nothing inside it. The
``clk`` to ``axi_clk`` figure includes the 20 ps of the clock-pin window that
the flow keeps as uncertainty on every path between the two clocks.

The error return did not come out at the -46 ps that the plan scaled from
680 ps. The trial's top met setup at its routed stage (+5.3 ps), and its
worst cycle is the phase path from the ``pi_delay`` setting through the
coarse-history subtract and saturate to a far tile, with the tile's side of
the same cycle at +0.05 ps. The error return, at +11.8 ps with the gain
shifts in it, is the worst cycle that ends in the top's own logic, ahead of
the LMS update into the master copies (+9.2 ps) and the coefficient write
(+10.8 ps). Synthesis's estimate at 625 ps put it at -12 to -18 ps with
ideal clocks, before repair. Those margins are the flow's, and sign-off's
extraction read the top's setup 1.5 ps below the flow's in run S1, so none
of these cycles holds the 5 ps that sign-off must show with room to spare.

Power
=====

Power of the fast tile at the workload, from sign-off's power check alone
(``--only power``) on T15's routed tile: 12.272 mW, against 11.066 mW for the
standard tile at 680 ps (S10). That is 10.9% more for 8.8% more frequency.
The check would not run on the placed tile: its extraction found no routed
net and it failed the item, so the first routed tile, before any closure
choice, stands for it.

========================  =========  ==============================
part of the tile          mW         note
========================  =========  ==============================
flops                     5.890      2,442 registers
logic                     4.621
clock tree and gates      1.761
total                     12.272     of it 0.081 mW leakage
========================  =========  ==============================

SLVT cells draw 4.027 mW of it (8,897 cells) and 0.067 mW of the leakage. So
returning SLVT cells to LVT saves little here, about 0.06 mW a tile if every
one went back, and the clock gates on the coefficient master copies are the
lever of review row S4. Twelve such tiles draw 147.3 mW, and the standard
top's own logic, 22.3 mW at 680 ps (S10), scales to about 24.3 mW, so the
block would draw about 171.5 mW, at the 171.6 mW budget, before any closure
growth. The top's own power was not measured in the trial, because the top's
power check needs the tile's GDS, which the trial did not build.

What was not run
================

Sign-off was not run on either level, and neither was flat timing. The
trial's tile views come from T15's routed tile, which still has the hold
buffers on ``phase_mu``.
