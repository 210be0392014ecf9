===========================================
Liberty views and gates with a shared input
===========================================

The top's Liberty views failed the hand-off check on AXI4-Lite inputs, by up
to +17.59 ps of setup (48 arcs) and +12.64 ps of hold (18 arcs) at SS. The
traced paths ran through AO32x1 cells of the AXI interface whose A2 and A3
share one net. The router's timer writes the views and OpenSTA checks them,
as it does in sign-off, and the two disagreed on those cells.

The case
========

``shared_input.v`` holds one ``AO32x1_ASAP7_75t_L`` with A2 and A3 on net
``b``. ``case.tcl`` reads the kit's SS AO library and drives ``b`` with the
slews that ``u_axi_slave._0700_`` sees in the routed top (67.96 ps rising,
53.61 ps falling) into its load of 0.88 fF, and reports the largest and
smallest delay from ``b`` to ``y`` for each edge. The same script runs in
sta, in OpenROAD and in the router, the last once with its defaults and once
with the views' timer settings. ``ao32x1_tied.sp`` simulates the kit's
transistor netlist of the cell with the SS models at 0.63 V and 100 C, with
A2 and A3 switched together and each one alone, for the three states of B1
and B2 that let the A inputs through. ``tools/cases/liberty_shared_input/run.sh``
runs all of it in about half a minute.

Results
=======

Delay from ``b`` to ``y`` in ps:

=================================  ========  ========  ========  ========
timer                              max rise  max fall  min rise  min fall
=================================  ========  ========  ========  ========
sta (sign-off's timer)             34.23     43.54     30.43     36.52
OpenROAD                           34.23     43.54     30.43     36.52
the router's timer, default        41.04     43.88     30.32     23.69
the router's timer, views setting  34.23     43.54     30.43     36.52
=================================  ========  ========  ========  ========

OpenSTA takes the Liberty arcs of A2 and A3 one at a time and keeps the
worst of them, so its late rise is the A2 arc (34.23 ps) and its early fall
is also an A2 arc (36.52 ps). The router's timer by default has the two
inputs switch together. That makes the series pull-down slower and the
parallel pull-up faster, which gives the later maximum and the much earlier
minimum seen in the views. Set to time them one at a time, it gives
OpenSTA's figures to the last digit.

The transistor-level run, in ps at the 50% points:

=========  ==========  =========  =========  ==========  =========  =========
B1 B2      rise, both  rise, A2   rise, A3   fall, both  fall, A2   fall, A3
=========  ==========  =========  =========  ==========  =========  =========
0 0        42.28       36.64      34.19      27.78       37.44      39.46
0 1        41.17       35.52      33.15      30.97       40.26      42.80
1 0        42.22       36.60      34.18      32.50       42.10      44.61
=========  ==========  =========  =========  ==========  =========  =========

With one input switching, the simulation lands 0.8 to 2.7 ps above the
Liberty arc of the same state in all twelve cases, which is close enough for
the comparison. With both switching, as they do in the design, the rise is
5.6 to 8.1 ps later and the fall 9.3 to 12.1 ps earlier than with either
input alone.

Verdict
=======

On the physics the router's default is the better of the two. Its late rise
of 41.04 ps is within 1.3 ps of the simulation, and its early fall of
23.69 ps is earlier than any simulated case, which is the safe side. OpenSTA
is optimistic on this cell by 7 to 8 ps on the late rise and about 9 ps on
the early fall. The views
must still agree with sign-off, so the top's views are now written with the
router's timer set to time shared inputs one at a time. The setting lives in
``tools/views_settings.tcl`` and ``flow/rdc_top/views.tcl`` sources it. The
layout steps keep the router's default, so the routed top was repaired
against the joint delays, which are the more pessimistic ones here.

Fix on the release 1.0 database
===============================

The three views were written again from the release database, one corner a
session, and ``make handoff-check-liberty`` passed all 44 of its checks.
Worst difference, view minus routed, in ps, with the arcs beyond the limit
in brackets:

======  ===============  =============  ===============  =============
corner  setup before     setup after    hold before      hold after
======  ===============  =============  ===============  =============
SS      +17.59 (48)      +0.59 (0)      +12.64 (18)      -0.31 (0)
TT      +12.38 (44)      +0.31 (0)      +9.28 (17)       +0.14 (0)
FF      +9.87 (42)       +0.28 (0)      +7.33 (17)       -0.13 (0)
======  ===============  =============  ===============  =============

::

   PASS  rdc_top SS setup: 318 arcs, 0 outside the limit, worst +0.59 ps at s_axi_awaddr[10]
         rise setup to axi_clk (view 106.78, routed 106.19)
   PASS  rdc_top SS hold: 318 arcs, 0 outside the limit, worst -0.31 ps at scan_in[19] rise
         hold to clk (view 68.05, routed 68.36)

The clock-to-output and clock-tree arcs did not move (-4.82 ps late and
-5.74 ps early at ``scan_out[19]`` at SS, as before), and the LEF came out
byte for byte the same. The tile's views were not written again. They are
made with the router's default and pass, but the tile has such cells too.

The cause, and release 1.1
==========================

The cause is synthesis, which maps many small functions onto a larger gate
with two pins on one net. Cells that take one net on two or more inputs in
release 1.0:

===========  =======================  =======================
level        synthesized netlist      routed netlist
===========  =======================  =======================
top          3,114 of 20,476          3,006 of 32,567
tile         1,401 of 14,629          1,394 of 15,896
===========  =======================  =======================

No synthesis setting was found that avoids them, so the top's floorplan
stage now swaps each such gate for the kit gate of the merged function
(``flow/rdc_top/netlist.tcl``), for example AO32x1 with A2 = A3 for AO22x1.
On the release 1.0 netlist it replaced 2,439 of the 3,114 cells for 54 um2
more cell area, and the equivalence checker proved the result equal to the
netlist it came from, and caught a copy of the script with one wrong
mapping. On the 1.1 netlist (run P19) it replaced 1,947 and left 1,008, in
which one net feeds two groups of the gate (AO33x2, AO331x1, OA332x1 and
others) and the kit has no smaller gate. The routed top of P19 is proved
equal to the RTL by ``make equiv-top``. The tile was left as it is, since its
layout is signed off and its views pass.

With the cleanup alone, and the views written with the router's default, the
check still failed on the top, on the inputs whose paths pass a gate that is
left (P19, before and after the views setting, ps):

======  ===========================  ===========================
corner  setup, router's default      setup, views setting
======  ===========================  ===========================
SS      +12.14 (11 arcs)             +0.55 (1 arc, limit 0.50)
TT      +8.42 (24 arcs)              +0.40 (none)
FF      +6.59 (15 arcs)              +0.30 (none)
======  ===========================  ===========================

Hold went from +6.86, +4.70 and +3.59 ps (one arc each) to within the limit
at every corner. So the views keep the setting as well.

What stays open
===============

The views carry sign-off's optimism on the gates with a shared input that are
left, which on the AO32x1 of the case at SS is 7 to 8 ps late and about 9 ps
early. The layout steps keep the router's default, so the routed top was
repaired against the joint delays, the more pessimistic ones.

One arc of 318 at SS still misses the check's limit on P19,
``s_axi_araddr[3]`` fall setup to ``axi_clk``: 27.42 ps in the view, 26.88 ps
in OpenROAD's timing of the routed top, 0.55 ps against a limit of 0.50 ps.
The router's own timer, with the views setting and the check's session
(flow/handoff/arcs.tcl), gives 26.82 ps for the same arc, so the 0.6 ps come
from the way the view writer builds the arc, not from the two timers. The
path passes ``u_axi_slave._0692_``, an OA332x1 with one net on A1 and B1,
which the cleanup cannot shorten. The cause inside the view writer has not
been found.

A third try wrote the top's views with OpenROAD's own ``write_timing_model``,
the timer that the check and sign-off use, from the final DEF and SPEF of the
release run S3 with the same SDC, one corner a session (a scratch session,
not part of the flow). That missed every arc class: at SS all 318 setup and
318 hold arcs were outside the limit (setup up to 45.7 ps low, hold up to
34.0 ps low), the late clock-to-output arcs up to 14.6 ps high and the early
ones up to 110.6 ps high, and the clock tree's latest arc 187 ps low. That
writer does not carry the propagated clock and the derates into its arcs as
the check times them, so it was not taken further, and the router's views with
the input-by-input setting stay. The one arc stays open at 0.05 ps beyond its
limit, on the safe side.

Not checked here: TT and FF at transistor level, input waveforms other than
linear ramps, and gates other than AO32x1.
