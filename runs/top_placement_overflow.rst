======================================
Top global placement stalls at 0.38
======================================

The top's global placement ended at an overflow of 0.096 in P12 (release 1.0).
It now ends at 0.386 in P19 (release 1.1) and at 0.384 in release 1.2, and the
placer has not moved from about 0.38 since iteration 60::

   60 |   0.3882 |  1.889161e+05 |   -0.35% |  5.20e-01 |
  200 |   0.3844 |  1.871416e+05 |   +0.02% |  4.81e+02 |
  [WARNING GPL-1010] The overflow stays at 0.3842, above the target 0.1000.

No region is too full, so this is not a capacity problem. The placer stops
spreading every region at the same moment, just before its first timing-driven
net reweight. That reweight never happens in most runs of the 1.1 and 1.2
netlists. It does happen when the eight cells that belong to no region are
given one, and then placement converges. Legalization and routing cope with
the clumps that the stall leaves, so no change went into the flow with this
record.

Method
======

The global placement result is not saved, so the flow's command was run again
from the release 1.2 floorplan DEF. That is ``global_placement -timing_driven
-keep_resize_below_overflow 0 -density 0.55``, with the same constraints and the
clock-window uncertainty, on 3 threads. The rerun reproduces the flow closely.
It ends at 0.3827 on 1.2's floorplan and at 0.3802 on 1.1's, and it prints the
same region areas as the flow's log. Every movable cell's position and region
were then written out. From those positions a density map was built. Each
1.54 um by 1.54 um bin compares its cell area (cells counted at their centre)
with 0.55 of the row area that the cell's own region offers there. Row area
excludes taps, placement blockages and the tiles. The same map was made for
the legalized ``3_place.def``. The map's bin figures do not match the
placer's own overflow exactly, because its bin grid is not known. For the
stalled run they give 0.46 as a mean over groups and 0.32 weighted by area,
against the 0.383 that the placer prints.

To check release 1.0, the repository was cloned at the 1.0 release commit,
and its top was synthesized and floorplanned again with today's tools and
today's tile views. Release 1.0's own tile was not rebuilt. Its region boxes
match 1.2's exactly.

The rerun, the position dumps and the density maps were scratch work and are
not kept in the repository. The figures below are read from them.

Where the overflow sits
=======================

After the stalled run, every region overflows by roughly the same share. This
happens even though the fullest region, reader_r3, fills 40% of its rows, well
under the target of 55%. Of the 1,094 um2 of cell area above the target, 86% is
in the four reader regions of the spine, 11% is in the AXI column and the rest
is in the detector and actuator-1 port regions. No cell of any region stands
in a channel, on a blockage or in the notch. The overflow is in clumps that
never spread. The worst bins hold two to three times their row area, for
example reader_r3 at (108.7, 93.9) um and reader_r2 at (53.2, 101.7) um. The
AXI column is packed between y = 57 um and 150 um while its southern 55 um
stays empty. In the converged run the same regions sit near 0.55 throughout.

=================  ========  =====  =====  =========  ===========  =========
group              rows um2  cells  util   1.2 flow   1.2 seed 2   1.0
                             um2           (stalled)  (converged)  rebuild
=================  ========  =====  =====  =========  ===========  =========
reader_r3          1,836     740.5  40.3%  0.30       0.08         0.08
reader_r2          1,862     741.8  39.8%  0.31       0.09         0.09
reader_r1          2,501     746.2  29.8%  0.32       0.08         0.08
axi_column         1,341     350.4  26.1%  0.34       0.12         0.12
reader_r0          3,720     745.1  20.0%  0.33       0.08         0.08
ports_actuator1    509       28.5   5.6%   0.45       0.16         0.19
detector_r0 to r3  169-234   11.9   5-7%   0.46-0.53  0.08-0.12    0.10-0.37
no region          532       0.5    0.1%   1.00       1.00         1.00
=================  ========  =====  =====  =========  ===========  =========

Cell area and utilization are those of release 1.2 at global placement. The
last three columns give each group's share of its cell area above the target,
in the map's 1.54 um bins. In 1.0 the AXI column held 302 um2 (22.6%) and
the readers held 719 to 733 um2.

Why it stalls
=============

The group with no region holds eight cells with 0.51 um2 in all. These are
the tie cells that feed the tiles' phase straps, the five buffers that hold the
unused scan outputs low and one inverter (``_2587_``) that drives a 49-pin
register-file net. ``join_regions`` leaves all eight alone, because their nets
are either wider than 32 pins or have no member in a region. The group's only
rows are 532 um2 of halo rows along the spine and of the north band beside the
detector boxes (GPL-1003, "Available Free Area 531.7050"). Their nets pull
them into the AXI column and over the tiles, where the group has no rows at
all. The group's overflow therefore stays at 1.00 in every run made,
including 1.0's. The tie cells and the buffers are replaced or removed right
after global placement anyway.

The placer first reweights nets by timing when its overflow falls to 0.40,
its default for ``-timing_driven_net_reweight_overflow``. In the stalled runs
no timing-driven iteration (GPL-0100) is ever logged, and the overflow stops
just under that threshold. When the threshold moves, the stall moves with it.
The following changes each let the reweight happen, and placement then
converges:

* the eight cells given a region (the tie cells reader_r1, the rest the AXI
  column), where the first reweight came at iteration 52 with an overflow of
  0.387
* a threshold of 60
* the default ``-keep_resize_below_overflow``
* some other seeds

We read this as the placer waiting for a reweight that the stuck group keeps
from starting. Whether a run gets past that point depends on its path, and
1.0's netlist got past it on every seed that was tried.

========================================  =======  ===========================
case (flow command unless stated)         seeds    final overflow
========================================  =======  ===========================
1.2 floorplan                             1-8      0.38 on six, 0.098 on seeds 2 and 8
1.1 floorplan                             1, 4-8   0.38 on all six
1.0 rebuild                               1-8      0.096 to 0.098 on all 8
1.2, the eight cells given a region       1-7      0.094 to 0.098 on all 7
1.1, the eight cells given a region       1, 4, 6  0.096 to 0.097 on all 3
1.2, reweight threshold 20                1        0.187 (stalled)
1.2, reweight threshold 60                1-5      0.097 to 0.098 on all 5
1.2, default -keep_resize_below_overflow  1        0.098
1.2, not timing-driven                    1        0.093
1.2, notch rows cut as in 1.0             1        0.383
1.2, no extra clock-window uncertainty    1        0.383
========================================  =======  ===========================

Is it new
=========

Yes, as far as the rebuild can show. The 1.0 netlist on its floorplan
converged on all eight seeds, and 1.1 and 1.2 stall on most. The eight cells
with no region were already there in 1.0. The region boxes did not change.
Cutting the notch rows as 1.0 did and dropping the clock-window uncertainty
each left the stall as it was. The remaining change of 1.1 is the netlist (the
request register in the AXI column and the merged gates). Those two were not
separated. A run in which seven unrelated 1.1 cells were moved into regions by
mistake also converged, which shows how small a change decides the outcome.

Effect and fix
==============

Legalization places every cell, and routing of 1.1 and 1.2 ends clean. The
legalized map still shows the clumps packed into solid rows, with 810 bins
above 0.8. The five vertical-congestion spots of ``5_1_grt_congestion.rpt``
(x = 148 um to 158 um, y = 100 um to 111 um) lie in reader_r1. The legalized
density there is 0.64, against 0.49 over that reader's upper band, but it has
not been shown that the stall caused them. We propose giving the eight cells a
region in the floorplan, or removing the scan-output buffers before global
placement and giving the tie cells and the inverter their region. This
removes a group that can never meet the target. It was tested only as a
global placement rerun, not taken through the flow. The placer's default
``-keep_resize_below_overflow`` also converged, but it is not a fix. It lets
the placer add buffers that belong to no region, and the flow sets 0 to avoid
that.

The fix through the flow (release 1.3)
======================================

The floorplan now gives each cell that neither a claim nor the neighbours'
vote places a region: the region that most of its loads are in, counted over
nets of any width, or else the region nearest the middle of its pins. In the
1.2 netlist that is the phase straps' two tie cells and the five scan-output
buffers (all to reader_r1, nearest the middle of the tiles and the scan
ports) and one inverter on a wide register-file net (the AXI column). The
floorplan log names each cell and its region. P31 is release 1.2's netlist
with only this change, built from S6's build folder so that its tile is
S6's. P32 adds the spare cells of both levels on top of it.

========================================  ===========  ===========  ===========
figure (flow, unless sign-off is named)   P30 (S6)     P31          P32
========================================  ===========  ===========  ===========
global placement, final overflow          0.382        0.095        0.095
setup repair buffers, placement           16           804          13
setup repair buffers, clock tree          464          110          399
setup repair buffers, global route        2,387        0            0
rebuffer cells in the routed netlist      2,676        540          377
global route overflow, final              1 edge       0            0
congestion spots in the last report       1            0            0
total wire length, global route (um)      416,499      431,289      430,312
sign-off setup, SS                        +20.1 ps     +14.5 ps     +21.0 ps
sign-off hold, FF                         +7.7 ps      +7.0 ps      +7.4 ps
routed cells (spares included)            29,214       27,320       27,892
cell area, um2 (spares included)          4,462.3      4,264.5      4,375.9
SLVT share                                21.4%        15.2%        17.7%
hold buffers                              2,887        2,834        2,957
block power at the workload               157.22 mW    156.26 mW    156.96 mW
========================================  ===========  ===========  ===========

With placement converged, the clumps are gone, and it is repair that
changes most. Release 1.2's repair at global route put 2,387 buffers on the
wires that the clumps had stretched. In P31 and P32 it adds none, and the
routed top has about 1,900 fewer cells and 200 um2 less cell area (without
the spares, P32's top has 4,270.7 um2). The one congestion spot of S6's last
global route (vertical, in the AXI column at x = 7.4 um, y = 110.0 um) is gone. The
wires are 3.5% longer, because the converged cells spread over their
regions instead of sitting in clumps. In P31 the repair at placement had
more to do. It starts from a worst slack of -204 ps, against -284 ps in P30,
but with the cells spread out it resized more gates and inserted 804 buffers
where P30 had inserted 16. The sign-off setup of P31
(+14.5 ps, an ``rst_n`` path into the reset pipeline) is lower than P30's. P32,
placed again with the spares, gives +21.0 ps. The port registers of reader
r2 still came out late in P31 (up to +25.6 ps on the flow's extraction at
FF), and the ECO's trim took a buffer out of that branch. In P32 it took
none. That is covered in ``top_port_skew.rst``.

The figures come from the logs and reports of the flow (``3_place.log``,
``4_cts.log``, ``5_1_grt.log``, ``5_1_grt_congestion.rpt``, ``6_final.figures``),
the names in the routed netlists and sign-off's ``slack``, ``clocks``,
``ir`` and ``power`` checks run alone on each layout. Release 1.3's own
figures are those of its release run, in the README.

Not checked
===========

* P12 itself, whose build is not at hand. The 1.0 rebuild used today's tile
  views and tools, so its figures stand in for P12's 0.096 and are not a copy
  of it.
* The placer's own bin grid and how it combines groups. The map's overflow
  figures are an estimate from the written positions.
* Repair, legalization, timing, routing and congestion after a converged
  global placement were not looked at for release 1.2. P31 and P32 above
  now show them, each from one run at fixed threads and seed. Neither was
  taken through sign-off's DRC, and only P32 through its LVS (passed). The
  release run checks its own layout in full.
* Which of the two netlist changes of 1.1 tips the placer. More seeds would
  also firm up the counts above.
