==========================
Spare cells in both levels
==========================

Release 1.3 puts groups of unused cells into the base layers of the tile and
the top, so that the next logic fix can be made in metal alone. The plan (what
a group holds and why, the grids and how the pins are tied) is in the
specification's section on spare cells. This record gives what the layouts
hold and what the spares cost.

What was built
==============

The placement stage of each level creates the groups right after global
placement and the scan stitching, through ``flow/lib/spares.tcl``. Each group
is 18 cells and its tie cell, three short rows beside a grid point. The tile
takes 15 groups on a 3 by 5 grid over its core, the top 41 groups on grids of
at most 36 um in its ten regions. Legalization moves them by a few sites
where they meet other cells.

=========================================  ==============  ==============
figure                                     tile            top
=========================================  ==============  ==============
groups                                     15              41
cells (of them flops)                      285 (30)        779 (82)
cell area                                  38.5 um2        105.2 um2
share of the level's cells                 1.8%            3.0%
share of the level's cell area             1.6%            2.7%
leakage at TT (the power run's corner)     0.35 uW         0.94 uW
power at the workload, all parts           0.35 uW         0.94 uW
logic cells to the nearest group, median   6.0 um          8.4 um
logic cells to the nearest group, 95%      9.2 um          14.1 um
farthest logic cell                        11.1 um         18.0 um
=========================================  ==============  ==============

The figures are those of ``make breakdown`` on layouts T14 and P38, the
tile and top of release run S7. The top's shares are of P38's 26,198 cells
and 3,961.4 um2, which the converged placement and the new clock stage made
smaller than P32's (27,892 cells, 2.8% and 2.4%). In P32 a buffer in the
north band between two detector bands was 28.9 um from its nearest group,
and in P38 no logic stands there. The spares draw no power but leakage, because every input is tied and no clock
reaches the flops. Over the block (twelve tiles and the top) that is 5.1 uW,
against 157 mW.

What the spares cost
====================

Both levels were placed again around the spares, so the rest of the layout
moved too. The tile below is T13 (release 1.2) against T14, the same
netlist with the spares. The top's own change is in P31 against P32 (see
``top_placement_overflow.rst``), where the spares came with the floorplan's
fix.

===========================================  ==============  ==============
tile, sign-off figure                        T13 (S6)        T14
===========================================  ==============  ==============
setup, SS                                    +7.84 ps        +11.76 ps
hold, FF                                     +7.24 ps        +6.60 ps
cell area, spares included                   2,395.9 um2     2,436.6 um2
cell area without the spares                 2,395.9 um2     2,398.1 um2
utilization of the frozen core (check)       68.3%           69.4%
power at the workload                        11.025 mW       11.066 mW
===========================================  ==============  ==============

The tile's setup margin rose and its hold margin fell by 0.6 ps, within
what a new placement moves. Its power rose by 0.04 mW, of which the spares
are 0.35 uW. The rest follows the new placement's wires.

Checks with the spares in
=========================

Sign-off's ``structure``, ``equiv``, ``rtl``, ``lvs`` and ``placement``
passed on T14 and P32, with ``drc`` on T14 (a whole run of the tile that
failed only ``rebuilt``, since the committed views were those of release
1.2). ``make check-floorplan`` failed on T14 at first, because its chain check
counted the 30 spare flops as flops left off the chains. It now holds spare
flops apart and fails if one is on a chain, and its self-test renames a
chained flop as a spare to show that. ``make equiv-tile``, ``equiv-top``,
``check-scan-tile`` and ``check-scan-top`` passed with the spares.

Not checked
===========

* No metal-only change was made with the spares in this release. Whether
  each group can be reached and rerouted without touching the base layers
  is left to the first change that uses them.
* The spare flops' tied clock pins are not reported by sign-off as
  unclocked, and no check of ours looks at them either.
