=======================
Tile: the routed tile
=======================

Clock tree
==========

One clock gate drives 2,117 of the tile's 2,442 registers. Where the gate
stands decided the tree. Left where placement put it, the tree builder moved
it itself and gave five levels and 180 ps of insertion. At the clock pin on
the south edge the whole gated tree hung below one gate and came out at eight
levels and 215 ps, and at the registers' centroid but held fixed, seven levels
and 206 ps. Moved to the centroid of its registers and left movable, with
BUFx16f at the roots, it gives five levels, 86 buffers and 172 ps, which is
the flow now:

::

   clock gate: u_clock_gate.u_icg drives 2117 registers, placed at 22.90 43.47 um
   [INFO CTS-0901]  Latency 180.8 - 183.6 ps, skew 2.7 ps, largest slew at a register 32.7 ps

The SDC is read again with the tree built, so the port delays count from the
registers' mean arrival, and setup and hold are repaired at both corners with
10 ps of margin. Hold took 508 buffers after the tree and 124 more at global
route, most of them on input ports, whose minimum delay of 0 counts from the
mean arrival.

Routing
=======

Global route without layer adjustment showed 15 to 25% demand on every layer
and no overflow. A flat 0.25 and a graded set (M2 0.5, M3 0.3, M4 0.2, M5 and
M6 0.15) both routed without overflow, and a harder set (0.6, 0.45, 0.3, 0.2,
0.2) left one overflow on M2. The graded set is in the flow, because M2
carries the rails and the cells' pin access. Detailed routing on M2 to M6
ended with no violation after five iterations.

Outline
=======

Run T7 routed at 71.9%, over the 70% target, so the growth from the scan
netlist to the routed cells was measured again: 2,312.3 um2 of scan netlist,
2,475.9 um2 of routed cells and taps, a growth of 1.07. Run T8 uses it, and
the tile grew from 45.5 by 81.5 um to 46.2 by 82.6 um.

=======  ==========  ==========  ==========  ===========  ======
run      growth      setup SS    hold FF     insertion    util
=======  ==========  ==========  ==========  ===========  ======
T7       1.04        +8.2 ps     +9.1 ps     167 ps       71.9%
T8       1.07        +6.1 ps     +8.6 ps     166 ps       69.8%
=======  ==========  ==========  ==========  ===========  ======

T8's figures are those of the whole sign-off run (``runs/signoff/rdc_tile.txt``),
which passes. The worst setup path is the fractional phase input
(``phase_mu[5]`` into the Farrow's phase register), which has 75% of the
period outside the tile for the top's subtract and saturate. Its small margin
is the first place an RTL change to the Farrow input would show.
