================================
Top: routing the top (P6 to P12)
================================

Runs P6 to P12 take the top from its first global route to a routed and
extracted database with GDS and hand-off views. They are runs 5 to 11 of the
top's routed series. Every one uses the views of the routed tile T8 (46.17 by
82.62 um, insertion delay 167.4 ps at SS and 100 ps at FF). Slack is at SS for
setup and at FF for hold with propagated clocks, and the figures of a final
database are on the flow's own extraction.

=====  ======  ==============================================  ========  =======================================
run    series  RTL                                             spine um  what changed
=====  ======  ==============================================  ========  =======================================
P6     5       before the register file rework                 20.52     first global route
P7     6       first form of the rework (22,134 cells)         24.84     taller spine, tiles on the track grid
P8     7       same                                            24.84     notch pins clear of the straps
P9     8       a later form of the rework                      24.84     no design repair after global route
P10    9       the rework, 20,490 cells as in P5               24.84     new netlist
P11    10      same                                            27.0      taller spine, ECO, GDS and views
P12    11      same                                            27.0      clock buffers renamed
=====  ======  ==============================================  ========  =======================================

The cell counts in the RTL column are those of synthesis.

The spine overflows (P6)
========================

With the spine at 20.52 um, global routing overflowed on 567 edges, all of them
on the horizontal layers, although the die as a whole uses 19% of its tracks:

::

   M2  508811  143287  28.16%   1 / 0 / 123
   M4  495526  182320  36.79%   1 / 0 / 245
   M6  332078  124986  37.64%   2 / 0 / 199
   [WARNING GRT-9012] 7% of the die asks for more than detailed routing can fill, up to 149% near (88.9, 86.6) um.

The tiles close M1 to M6 over their whole outline, M7 runs north and south
over them, and M8 and M9 carry the supply. So every east-west wire of the top
runs in the spine on M2, M4 and M6. A cut across the west spine at x = 87 um
is crossed by 1,026 nets (register file to R0 and R1, R2's ADC data from
column c, R3's own logic, buffered tile outputs), and 156 of them are scan
links. The spine went to 24.84 um for P7 to P10 and to 27.0 um from P11 on.
The horizontal layers keep a layer adjustment of zero, because 0.10 on M2 gave
60 overflowing edges in P7. M3, M5 and M7 use a fifth of their tracks and keep
0.20.

Tile pins off the track grid and pins on straps (P7, P8)
========================================================

The first detailed route stopped at once, with 1,817 tile pins that it could
not reach (DRT-0073). The tiles stood at slot positions that put their M4 and
M5 pins between the top's tracks. The floorplan now moves each tile's origin
onto the track grid, by less than one pitch and counted from the top edge for
a mirrored tile, and the die is one site wider for it.

P7 then ended with 2 violations, M5 spacing between two pins on the notch's
north edge (``adc_data[24]`` and ``vga_code[7]``) and the M5 supply straps that
reach down to that edge. A pin that would stand on a strap or beside it now
moves east by whole tracks.

Buffers over the tiles (P8, P9)
===============================

P8 left 58 violations around x = 136 um, where the router reported more nets
than tracks. Design repair after global route had added 9,214 buffers (RSZ-9972
on 7,974 nets, "into or over blocks that need sharper edges"), although no
slew or capacitance limit was missed before it. After global route the flow
now repairs timing only. P9 routed clean in 80 s.

The spine again (P10, P11)
==========================

P10, on the netlist of the register file rework, left 172 violations at
x = 168 um, with 137% of capacity at the tightest spot. With the spine at
27.0 um, P11 routed the same netlist clean in 72 s, with 124% at the tightest
spot. Global route of P11 shows one edge over the adjusted M3 capacity, where
tracks are still free, and no overflow.

ECO
===

The ECO script extracts the routed database and then works in rounds, three
at most. Each round sizes for setup with 10 ps in hand, buffers and sizes for
hold, legalizes only the new and resized cells, removes the wires of the nets
that they touch and routes those nets again. Two faults each cost a run. With the parasitics read for one corner only, hold read -32 ps where it
was +5 ps, and with the cells locked before repair nothing could be sized. In
P11 the routed database had -29.6 ps of setup slack and +1.8 ps of hold, and
one round of 670 new cells and 1,928 rerouted nets brought them to +4.1 ps and
+7.5 ps.

Sign-off and the clock buffer names (P11, P12)
==============================================

The sign-off command was run on P11 with the slack, electrical, placement,
routing and clocks checks. Placement, electrical and routing passed, and slack
and clocks failed:

::

   fail setup/func/SS: -0.032684 ns, u_reset_pipe.reader_reset[2]$_DFF_P_/QN to u_reader_r2.adc_port_q[2]$_DFF_P_/D; 50 of 10752 endpoints miss, by 0.5854 ns in all
   fail hold/func/FF: -0.009809 ns, u_reader_r2.u_sync_arbiter.word_metric[0][6]$_DFF_P_/QN to u_regfile.step_shift[6]$_DFFE_PP_/SI; 73 of 10752 endpoints miss
   fail port_skew/func/SS/clk: 0.040644 ns (at most 0.034), u_reader_r2.u_detector_out.data_delay[5][21]$_DFF_P_/CLK at 0.2657, mean 0.3063; 37 of 252 port registers over

The flow's own timing of the same layout was +4.1 ps and +7.5 ps. The clock
path of the failing endpoint showed the cause. Sign-off timed the trunk
buffers at 18 ps with 4 fF of load, where the flow had 46 ps. Each trunk and
tap buffer had the same name as the net it drove, and the extracted
parasitics of those 22 nets were not annotated to them in sign-off, so the
gated trees came out 115 ps early. The clock buffers now take a ``_buf``
suffix, and nothing else changed in P12. The same checks on P12 all pass.

====================================  ==============================  ==========================
figure                                P11                             P12
====================================  ==============================  ==========================
setup, func SS                        -32.7 ps (50 endpoints)         +2.6 ps
hold, func FF / TT / SS               -9.8 / -4.3 ps (SS not given)   +7.3 / +12.9 / +22.2 ps
port skew (limit 34 ps)               40.6 ps                         20.2 ps
clock skew and latency at SS          not given                       32.1 ps, 344 ps
clock slew at TT (limit 60 ps)        not given                       26.6 ps
router violations, wire length        0, 357,717 um                   0, 357,717 um
cell area, utilization                4,696.5 um2, 65.5%              4,696.5 um2, 65.5%
====================================  ==============================  ==========================

Clock tree and placement of P12
===============================

The clock enters at the notch's inner corner. A root buffer drives a trunk of
four BUFx16f along the middle of the spine, two west and two east, with a
BUFx4 tap for each of the twelve tile clock pins and the four reader clock
gates, so the farthest tile is four stages from the port. The branches are
padded with BUFx2 to the latest of the register trees and the tile pins plus
the tile's 167.4 ps at SS. The farthest tiles set that aim (336 ps) and took
no delay buffers. The free-running tree took 6 and ``axi_clk`` 15.

The skew between each tile's flops (its pin arrival plus the tile's insertion
delay) and the top registers that drive or take its pins, from the flow's tile
report:

======  ==============================  ===============================
corner  tiles early by at most          tiles late by at most
======  ==============================  ===============================
SS      2.5 ps (R2 tiles)               11.8 ps (``u_tile_r1_p0``)
FF      none early                      13.7 ps (``u_tile_r3_p0``)
======  ==============================  ===============================

The core registers arrive at 343 ps at SS and 203 ps at FF, with a skew of
25 ps and 26 ps. Flat timing over both routed netlists, each with its own
parasitics, gives +4.07 ps of setup and +7.47 ps of hold. The worst path
across the boundary has +32.2 ps of setup (``u_tile_r3_p1`` ``ted_error`` to
R3's integral term) and +31.4 ps of hold.

After placement the regions hold the top logic as below.

===================  ======  ===============  ===============  =====
region               cells   cell area um2    region area um2  use
===================  ======  ===============  ===============  =====
reader_r0            4,881   785.2            3,731.5          21.0%
reader_r1            5,187   809.2            2,505.4          32.3%
reader_r2            4,887   776.7            1,879.1          41.3%
reader_r3            4,971   788.8            1,879.1          42.0%
axi_column           2,210   339.8            1,379.9          24.6%
ports_actuator1      207     34.8             535.4            6.5%
detector_r0 to r3    86-88   14 each          252.8 each       5.6%
===================  ======  ===============  ===============  =====

Summary
=======

=====  ========  ===========================  ==============  ==========  =========  ===========  =======
run    spine um  stage reached                WNS ps          hold ps     overflow   violations   cells
=====  ========  ===========================  ==============  ==========  =========  ===========  =======
P6     20.52     global route                 -277 (tree)     +3.2        567 edges  not routed   24,378
P7     24.84     detailed route               -2.6 (GR)       +1.7        0          2            37,690
P8     24.84     detailed route               -9.4 (GR)       +2.9        0          58           37,344
P9     24.84     final, ECO                   +7.3            +8.7        0          0            36,411
P10    24.84     detailed route               -65.4 (GR)      -3.4        0          172          35,168
P11    27.0      final, ECO, GDS, views       +4.1            +7.5        0          0            32,591
P12    27.0      final, ECO, GDS, views       +4.1            +7.5        0          0            32,591
=====  ========  ===========================  ==============  ==========  =========  ===========  =======

Not run or unchecked
====================

At the time of these runs the KLayout DRC deck, LVS, the power grid, IR drop,
power and antenna checks and the rest of sign-off were not run on the top, so
the V6, V7 and V8 cut pitches of the mesh were then unchecked against the deck.
The router's antenna check found nothing, but the kit has no antenna rules.
The whole sign-off run of the top on commit 5bcaddd, on the layout of P12, ran
all of them later. It passed DRC (the deck on 160 of the die's 800 windows),
LVS (metal and vias traced to the cells' pins, since the kit has no LVS deck),
the grid and IR drop (1.03%, supplies fed over every M9 pin shape) and power
(177.7 mW), and found the antenna check not applicable for the kit. The
clean sign-off run S1 ran them all again on the same layout, with the same
results, and its excerpt is in ``runs/signoff/``.

Setup at SS has 2.6 ps in sign-off (4.1 ps in the flow), and any netlist change
can move it either way. Between the tree and global route 5,670 hold buffers
went in, 1,150 of them on scan inputs, mostly for the 5% derates on the long
clock paths that part between the trees. The latency of 344 ps at SS comes
from the four stages to the farthest tile plus the tile's own 167 ps.

The setup repair after the tree and at global route resized freely and rebuilt
some cones (RSZ-9903), which the equivalence check of the final netlist has to
prove. Flat timing uses each level's own extraction, and the tile was not
extracted again in place. The cell area of P8 to P10 was not recorded.
