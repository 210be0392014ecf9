========================================================
Power, cells, clock latency and hold paths of each level
========================================================

The tile and the top are broken down here by where their power goes, what kinds of
cells the layout holds, how late each clock tree arrives and what the worst hold paths
of the top are made of. The 1.1 figures come from the build and the sign-off outputs of
release run S3, and the 1.2 figures from the build and the sign-off outputs of release
run S6 (commit ``be5395b``). S6's tile equals that of run P27, which these tables first
gave, and its top differs from P27's only by the ECO's trim of reader r2's gate branch
and its hold repair of the paths from ``scan_en`` (``runs/top_port_skew.rst``).

How the figures are made
========================

``make breakdown BUILD=... SIGNOFF_DIR=...`` (``flow/report/breakdown.mk``) runs four
OpenSTA sessions (``flow/report/breakdown.tcl``) on the final DEF and SPEF of each level,
one corner each (SS and FF, functional mode), and then ``checks/breakdown.py``, which
reads the sessions' output, the final and synthesized netlists, the DEF and sign-off's
power table, and writes ``$(BUILD)/breakdown/breakdown.txt``. The tables below are
taken from that file. For run S3 the output went to a scratch folder, because the
release build is kept read-only.

Power is taken from sign-off's own per-instance table, at sign-off's power corner (TT,
as its power script reads the TT Liberty files and the TT extraction) with the activity
of the workload simulation (``test=workload`` for the top, ``test=tile_workload`` for the
tile). The script fails when the parts do not add to sign-off's ``power_mw`` within 0.1%,
when a row does not parse, or when the table and the DEF do not list the same cells.
The clock network is every buffer, inverter and clock gate met on the way from a clock
pin back to its port, which includes the balance delay buffers. Leakage of every cell is
its own part, so the other three hold internal and switching power only.

Arrivals are taken midway between early and late, as the flow's own balance step takes
them, so the 5% derates do not widen the spread. A tile's row adds the tile's own
register arrivals at the same corner, from the tile's session, to its pin's arrival.

Power
=====

=====================  ==============  ============  ==============  ============
Part (mW, TT)          rdc_tile 1.1    rdc_tile 1.2  rdc_top 1.1     rdc_top 1.2
=====================  ==============  ============  ==============  ============
Clock network          2.088           1.635         5.291           5.490
Registers              6.120           5.248         12.448          12.062
Combinational          4.304           4.080         6.459           7.218
Leakage                0.063           0.062         0.142           0.148
Tiles (12 of them)     .               .             150.903         132.302
Total                  12.575          11.025        175.243         157.220
=====================  ==============  ============  ==============  ============

Both totals match sign-off's ``power_mw`` to better than 0.0001%.

=======  =====================  =====================  ======================  ======================
Flavour  rdc_tile 1.1           rdc_tile 1.2           rdc_top 1.1             rdc_top 1.2
         (cells, mW)            (cells, mW)            (cells, mW)             (cells, mW)
=======  =====================  =====================  ======================  ======================
SLVT     3,896 (24.5%), 3.410   3,541 (23.3%), 2.708   5,319 (17.2%), 3.926    6,238 (21.4%), 3.786
LVT      12,001 (75.5%), 9.166  11,685 (76.7%), 8.317  25,516 (82.8%), 20.414  22,976 (78.6%), 21.132
RVT      0                      0                      0                       0
=======  =====================  =====================  ======================  ======================

Registers take almost half of the tile's power, and the twelve tiles take 86% of the
block's. The top's own cells spend half of their power in registers too. Leakage is
below 1% at TT at either level.

Cells
=====

The layout names every cell that it adds by a prefix, and a cell that keeps its
synthesized name is counted as synthesis logic even where it was resized. The prefixes
the flow uses are ``hold`` (hold repair), ``clkbuf_`` (tree builder), ``clk_`` (the top's
own root, trunk and tap buffers), ``*_delay`` (balance delay buffers), ``rebuffer`` and
``split`` (setup repair by buffering), ``remap`` (cones of logic that the router's setup
repair rebuilds), ``load_slew`` (slew and capacitance repair), ``max_length`` (long wire
repair) and ``input`` and ``output`` (port buffers). Tie cells are named after the tile
or cell that they feed. The ECO stage runs the same repair and adds no prefix of its own.

================================  =================  =================  =====================  =====================
Kind                              rdc_tile 1.1       rdc_tile 1.2       rdc_top 1.1            rdc_top 1.2
================================  =================  =================  =====================  =====================
Logic from synthesis              12,089             11,711             14,775                 14,706
Registers from synthesis          2,442              2,442              4,948                  4,948
Hold repair buffers               619                344                6,702                  2,887
Setup repair, rebuffering         420                386                500                    2,676
Setup repair, logic rebuilt       25                 16                 1,308                  1,320
Slew and capacitance buffers      0                  0                  1,688                  1,721
Long wire buffers                 0                  0                  130                    143
Port buffers (input, output)      89, 84             89, 84             157, 234               157, 234
Tree builder buffers              127                133                279                    293
Own clock buffers, delay buffers  0, 0               0, 0               23, 63                 24, 70
Clock gates                       1                  10                 4                      5
Lock-up latches                   0                  10                 0                      6
Tie cells                         1                  1                  24                     24
Decap, filler, tap cells          6,600, 8,251, 746  6,800, 8,117, 746  31,011, 10,559, 2,926  31,666, 10,601, 2,926
================================  =================  =================  =====================  =====================

A hold buffer's cause is found by following its net forward and back through buffers and
logic to the register pins, tile pins and ports that it connects, and by tracing each
register's clock pin back to its tree root: a clock gate, ``clk_register_root_buf``,
``clk_request_root_buf``, a ``clk_tap_*`` buffer in front of a tile, or the port.

=====================================================  ============  ============  ===========  ===========
Hold buffers by cause                                  rdc_tile 1.1  rdc_tile 1.2  rdc_top 1.1  rdc_top 1.2
=====================================================  ============  ============  ===========  ===========
Scan (end only at SI or scan_in, or start at scan_in)  446           163           3,530        274
Between two clock trees                                0             0             2,367        1,836
Within one clock tree                                  0             2             134          10
Data port at one end                                   173           179           671          767
Unclassified                                           0             0             0            0
=====================================================  ============  ============  ===========  ===========

Of the top's scan buffers, 3,060 join a reader gate tree and the free-running register
tree (1,803 from the gate trees into it, 1,257 the other way). Of those between trees, 516
carry ``axi_clk`` flops into the request register, which was balanced 50 ps early on
purpose, and 615 end on the register tree from cones that mix the gate trees, the
register tree and the request register. In the tile every hold buffer is either on a
scan link (317 of them between the gate tree and the registers on the port's own tree)
or behind an input port, whose hold budget is 0 ps.

In release 1.2 the chains are ordered by clock tree with a lock-up latch between
trees, and the top's scan buffers fall to 274, all inside one tree. The largest
group left is the 635 buffers from the ``axi_clk`` flops into the request
register, whose tree still leads the others by 35 ps at SS, and the buffers of
cones that mix the register tree, the request register and the reader gate
trees. The top's setup repair grew (2,676 buffers against 500), because the
update's paths into the master copies start in the reader gate trees and the
repair at global route had 3.4 ps in hand. In the tile the scan buffers fall
from 446 to 163.

Clock latency
=============

=============================  ========================  ========================  ========================  ========================
Tree (min / mean / max, ps)    SS 1.1                    SS 1.2                    FF 1.1                    FF 1.2
=============================  ========================  ========================  ========================  ========================
Top register root (2,320)      333.2 / 344.8 / 352.0     322.8 / 340.6 / 351.5     192.6 / 201.1 / 210.1     194.9 / 198.5 / 203.6
Top request root (96)          289.0 / 289.9 / 291.3     301.3 / 305.4 / 306.2     174.6 / 175.7 / 176.9     183.0 / 186.3 / 187.0
Top reader gates (4 x 598)     326.8 / 342.3 / 362.3     339.9 / 353.1 / 368.2     192.7 / 202.1 / 222.9     200.3 / 209.5 / 225.8
Top register file read gate    .                         343.1 / 343.9 / 349.1     .                         202.6 / 203.5 / 206.5
Top axi_clk port (140)         343.3 / 344.8 / 346.1     350.6 / 351.9 / 352.8     193.4 / 195.4 / 196.9     196.1 / 197.6 / 198.3
Tile flops through the taps    327.9 / 343.3 / 358.5     339.0 / 364.3 / 381.0     191.7 / 206.7 / 219.1     198.4 / 216.9 / 232.8
Tile gate tree                 164.8 / 166.7 / 169.4     181.1 / 187.2 / 190.2     96.8 / 99.2 / 101.7       104.0 / 107.5 / 110.2
Tile register gates (9)        .                         182.1 / 191.7 / 195.1     .                         106.7 / 113.8 / 116.8
Tile port tree                 170.5 / 172.3 / 174.5     177.6 / 191.1 / 192.9     102.3 / 103.7 / 105.0     105.6 / 112.9 / 113.9
=============================  ========================  ========================  ========================  ========================

In release 1.2 the tile's gate tree holds 1,852 flops, its nine register gates 487 and
the port's own tree 71 flops and the nine gates. The mean of the nine register gates'
rows is their average.

The reader gate row spans the four gates (means 329.5, 352.5, 348.6 and 338.6 ps at SS
in 1.1, so reader r0 arrived 23 ps before r1; 344.5, 354.3, 352.1 and 361.6 ps in 1.2). The tiles' rows span the twelve taps, with means
from 330.5 to 351.5 ps at SS. The request register leads the register tree by 55 ps at SS
but only 25 ps at FF, because the balance was aimed at SS alone.

Hold paths of the top
=====================

The 100 worst hold paths at FF in functional mode have slacks from 8.0 to 12.3 ps
(median 11.4). Ninety end at a scan flop's SI pin, on a scan link inside one tree (47
inside a reader gate tree, 32 inside the register tree, 8 inside the request register's
tree and 3 inside the ``axi_clk`` tree). The other ten start at AXI4-Lite input ports and
end at D pins of ``axi_clk`` flops.

=======================================  ================  ================
Figure (100 worst, FF, func)             1.1               1.2
=======================================  ================  ================
Worst hold slack (ps)                    8.0               8.0
Median hold slack (ps)                   11.4              12.1
Paths parting at a leaf buffer           22                15
Paths parting one level or more higher   68                81
Derate pessimism left, min / mean / max  0.2 / 6.9 / 17.3  0.2 / 8.8 / 15.8
=======================================  ================  ================

In release 1.2, 54 of the 100 paths lie inside a reader gate tree, 27 inside the
register tree, 11 inside the request register's, 4 inside the ``axi_clk`` tree and 4
start at input ports; they are still mostly shift paths inside one tree.

The last common pin is found from the launch and capture clock paths that OpenSTA
gives for each path. The reconvergence credit is the late minus early arrival there
(18.7 to 29.8 ps here). The pessimism left is the late minus early arrival over the
uncommon part of each clock path, summed over both, which is what the credit cannot
remove. With symmetric 5% derates the check itself loses half of that against a timing
without derates. Where both flops sit on one leaf buffer, at most 1.3 ps is left. The 68
paths that part higher up keep 3.9 to 17.3 ps (median 8.7).

Release 1.3
===========

The 1.3 figures come from ``make breakdown`` on the build of layout P38, whose
DEFs equal those of release run S7 byte for byte, with the sign-off outputs of
that build's own ``--record`` runs (the tile's a whole run). Spare cells are a
part and a kind of their own.

=====================  ============  ============  ============  ============
Part (mW, TT)          rdc_tile 1.2  rdc_tile 1.3  rdc_top 1.2   rdc_top 1.3
=====================  ============  ============  ============  ============
Clock network          1.635         1.673         5.490         5.418
Registers              5.248         5.253         12.062        11.623
Combinational          4.080         4.076         7.218         5.165
Leakage                0.062         0.064         0.148         0.083
Spare cells            .             0.000         .             0.001
Tiles (12 of them)     .             .             132.302       132.794
Total                  11.025        11.066        157.220       155.084
=====================  ============  ============  ============  ============

The top's own logic falls from 24.92 to 22.29 mW, mostly combinational power,
with the 2,387 repair buffers of release 1.2's global route gone. The tile
rises by 0.04 mW with its new placement; its spares draw 0.35 uW of leakage
and the top's 0.94 uW. SLVT is 24.4% of the tile's cells (3,777) and 14.4% of
the top's (3,783), against 23.3% and 21.4%.

=================================================  ==========  ==========
top, routed cells by kind                          1.2         1.3
=================================================  ==========  ==========
logic from synthesis                               14,706      14,997
registers from synthesis                           4,948       4,948
hold repair buffer                                 2,887       2,029
design repair, slew and capacitance buffer         1,721       1,588
spare cell (``spare_*``)                           .           779
setup repair, logic rebuilt                        1,320       712
setup repair, rebuffering                          2,676       155
clock tree buffer (tree builder)                   293         389
clock balance delay buffer                         70          73
=================================================  ==========  ==========

The whole breakdown is not committed; ``make breakdown`` writes it again from
a build.

What was not checked
====================

The ten port paths get no common pin or pessimism, because the input delay counts from
a reference register that the path object does not name. Latency and hold were read
with the flow's extraction of the final DEF (``6_final.spef``), not with sign-off's own
extraction, so they can differ from sign-off's timing by a few picoseconds. Only the
functional mode was timed. The cause of a hold buffer is read from the netlist and not
from a timed path, so a buffer whose cone mixes trees is counted as between trees even
where its worst path stays inside one.
