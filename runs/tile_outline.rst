====================
Tile: outline growth
====================

The plan sizes the tile outline as the synthesized cell area times the growth
from the scan netlist to the routed tile, divided by 0.70. Run T2 used the
plan's first figure of 15% growth and placed at 63% utilization, so the
outline was larger than the target needs.

Measured in run T4, the scan netlist held 2,102 um2 of cells and the placed
tile 2,160 um2 (2.7% more), or 3.7% more with the taps. Placement added 89
input and 84 output port buffers, a nine-buffer tree on ``scan_en`` and five
buffers behind tie cells, and resized 3,307 cells, 1,905 of them by flavour.
The floorplan now uses a growth of 1.04 and places at 70.0%:

::

   outline: scan netlist 2102.2 um2, core 41.364 x 75.600 um, die 43.524 x 77.760 um
   Design area 2189 um^2 70% utilization.

=======  ========  ===========  =====
run      growth    WNS ps       util
=======  ========  ===========  =====
T2       1.15      +23.9        63%
T4       1.04      +30.1        70%
=======  ========  ===========  =====

The clock tree and hold buffers come after placement, so this growth is a
lower bound. The outline is measured again at the first routed tile and set
from that figure before it is frozen.
