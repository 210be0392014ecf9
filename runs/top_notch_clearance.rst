=================================================
Top: the notch kept clear in the GDS (P15 to P19)
=================================================

The analog front end abuts the two inner edges of the notch. In release 1.0
the top's GDS reached 9 to 23 nm into the notch along its north edge, while
the LEF showed the notch free, and ``handoff-check-lef`` failed::

   FAIL  rdc_top obstructions against the GDS: M1: 406 shapes, 1.672 um2 within
         (207.900 83.691 393.714 83.700), outside the LEF's obstructions
   FAIL  rdc_top obstructions against the GDS: M5: 102 shapes, 0.094 um2 within
         (211.920 83.677 390.240 83.700), outside the LEF's obstructions

Two things caused it. The spine's lowest row began exactly on the notch's
north edge, so its rails, its vias to them and the cell layers of its cells
(up to 22 nm for the gate cut) reached below the edge. The obstructions that
close the notch to the router stood 0.3 um back from the edges, and the
router ended the wires of the notch pins up to 23 nm past the pins, which
themselves began on the edge.

Fix
===

The target for release 1.1 is stricter than the notch alone: every shape
keeps half of its layer's minimum spacing from both inner edges, so that the
front end, keeping the other half, is clean beside it (9 nm on M1 to M3,
12 nm on M4 and M5, 16 nm on M6 and M7, 20 nm on M8 and M9, 9 to 29 nm on the
vias, 54 nm on the cell layers). The floorplan now

* stops every row south of the spine, and the spine's lowest row, one site
  (54 nm) short of the notch's west edge, so no row abuts the north edge (that
  row held no cells over the notch, because the reader regions begin a halo
  above it);
* stands each layer's obstruction back from the two edges so that the
  router's own spacing to it ends the wires at the clearance;
* stands the notch pins back from the edge by their layer's clearance, in
  the same places and order along it.

The LEF's obstructions are cut to the L less the same band, and
``checks/lef_views.py`` measures, layer by layer, how near any drawn shape
of the GDS comes to the two edges.

The first try (P16) stood every obstruction back by the clearance alone.
Detailed routing then ended with 133 spacing violations, one at every notch
pin::

   violation type: Metal Spacing
     bbox = (207.8880, 17.2800) - (207.9120, 17.3040) on Layer M4

An obstruction counts as wide metal, and M4 to M7 ask 72 nm between wide and
minimum-width metal, against the 24 nm between a pin and the obstruction.
The obstructions on M4 to M7 now stand back by 72 nm less the clearance (60 nm
on M4 and M5, 56 nm on M6 and M7), which keeps the pins and the wire ends at
the clearance, and P17 routed clean.

Figures
=======

=====================================  ===============================  ==================================
figure                                 release 1.0 (P12)                release 1.1 (P19)
=====================================  ===============================  ==================================
shapes inside the notch                13 layers, up to 23 nm deep      none
nearest shape to the edges, metals     -23 nm (M5), -9 nm (M1 to M3)    at or beyond the clearance on
                                                                        every layer
nearest shape, cell layers             0 nm (well, implants), -22 nm    at least 54 nm
                                       (gate cut)
notch pins                             on the edges                     12 nm back, same edges and order
``handoff-check-lef``, top             6 passed, 2 failed               9 passed, 0 failed
router violations after routing        0                                0 (133 in P16)
=====================================  ===============================  ==================================

The check of P19 ends with::

   PASS  rdc_top notch in the GDS: no shape of any layer inside the notch
   PASS  rdc_top notch clearance in the GDS: every layer keeps its clearance (M1 9/M4 12/M6 16/M8 20 nm,
         cell layers 54 nm) from the notch's inner edges

Run on the release 1.0 GDS and LEF, the same check fails on 24 layers, with
the M5 wire ends 23 nm inside the notch and the cell layers of the abutting row
at 0 nm, and ``make handoff-selftest`` still catches a LEF whose M5 obstruction
closes the notch.

Not checked
===========

The clearances are half of each layer's minimum spacing. End-of-line and
wide-metal rules that the front end's own shapes may bring are not covered,
and the front end's layout is not known here. The LEF still covers the notch
pins with the obstruction of their layer, as in release 1.0, so an SoC router
that keeps its spacing from an obstruction even where it meets a block's pin
may need the pins cut out of it (row C3 of the design review).
