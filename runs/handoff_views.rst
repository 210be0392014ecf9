=========================================================
Hand-off views of both levels against their own databases
=========================================================

The views were built from the databases of the clean sign-off run S1 (commit
``afaefe1``), which gave SIGNOFF PASS at both levels. The S1 build folder was
copied, and ``make handoff`` collected each level's GDS, LEF, Liberty at SS,
TT and FF, final netlist with scan, SPEF, scan chain list and one stand-alone
SDC a mode under ``build/handoff/LEVEL/``. Nothing of the layout ran again.
The top's three timing views were written once more, because the working
tree's copy of its functional SDC had a newer date, and came out byte for
byte equal to S1's. ``make handoff-check`` then held each view to the
database it came from, in OpenROAD on the final DEF and the flow's own SPEF.

========================  ==============================================  =========================
check                     result                                          failures
========================  ==============================================  =========================
stand-alone SDC           slack within 0.473 ps of the project's SDC      none
Liberty, tile             700 arcs a corner within 0.7 ps                 none
Liberty, top              AXI input arcs up to 17.6 ps off                48 setup and 18 hold arcs
                                                                          at SS, fewer at TT and FF
LEF, tile                 pins, outline and obstructions agree            none
LEF, top                  pins agree, notch free in the LEF               shapes reach 9 to 23 nm
                                                                          into the notch in the GDS
========================  ==============================================  =========================

The same targets ran again on the build of the release run S2 (commit
``2da0200``), with ``make -j 8``, and gave the same results: the stand-alone
SDCs ``28 passed, 0 failed``, the LEF checks ``4 passed, 0 failed`` for the
tile and ``6 passed, 2 failed`` for the top, and the Liberty checks ``38
passed, 6 failed``, with the top's worst arcs at SS again +17.59 ps of setup
(``s_axi_wvalid``) and +12.64 ps of hold (``s_axi_wdata[8]``). The
self-tests gave ``5 passed, 0 failed``.

``make handoff-selftest`` feeds each check a damaged input (a tile SDC with
the inputs' budget cut from 60% to 55% of the period, a Liberty view with one
setup arc 5 ps later, a tile LEF with one pin moved by a track, a top LEF
whose M5 obstruction closes the notch, a missing view), and each is caught.

Stand-alone SDC
===============

The project's SDCs take every port budget from the sign-off helper, which
names the register nearest the mean clock arrival at the corner loaded. An
SDC handed over cannot source it, so it must name the register itself. A
``-reference_pin`` was kept rather than a number, since the mean arrival moves
by some 60 ps from SS to FF at the tile and 140 ps at the top, and a number
holds at one corner only.

The first try named the register that the helper picks with all three
corners loaded. That missed the 0.5 ps limit, because no one register tracks
the mean at every corner:

==================  ================================  ===================================
level and mode      worst difference, helper's pin    worst difference, pin + correction
==================  ================================  ===================================
tile func           0.22 ps (port)                    0.074 ps (port)
tile shift          0.80 ps (port), 0.66 ps (WNS)     0.337 ps
top func            1.02 ps (port and WNS)            0.473 ps
top shift           1.02 ps (port and WNS)            0.473 ps
==================  ================================  ===================================

So ``flow/handoff/sdc.tcl`` now reads the helper's register at each corner
from the project's own timing sessions, and picks the register whose early
and late arrivals follow those three most closely once each side is moved by
a fixed amount. The SDC names that register and carries the two amounts (for
example ``core_early`` 3.381 ps and ``core_late`` 2.801 ps at the top), added
to the input budgets and taken from the output budgets. The timer takes the
named register's late arrival for every ``-max`` budget, outputs included,
and its early arrival for every ``-min`` one. A first version that used the
early arrival for output ``-max`` budgets left ``det_data`` 1.05 ps off at TT,
which showed that.

Each pair of sessions reads the same DEF and SPEF with one corner loaded and
differs in the SDC alone. The stand-alone session checks that no helper
procedure exists after reading. Slack in ps, project's SDC against the
stand-alone one:

==========  ======  ====================  ====================  ==============
level       corner  setup                 hold                  worst port
==========  ======  ====================  ====================  ==============
tile func   SS      5.916 / 5.845         26.199 / 26.199       0.074
tile func   TT      48.190 / 48.262       14.887 / 14.887       0.072
tile func   FF      70.911 / 70.872       8.904 / 8.904         0.073
tile shift  SS      1810.535 / 1810.871   26.844 / 26.844       0.337
tile shift  TT      1861.333 / 1861.276   14.887 / 14.887       0.059
tile shift  FF      1888.551 / 1888.215   8.904 / 8.904         0.337
top func    SS      3.891 / 3.891         22.318 / 22.318       0.473
top func    TT      101.718 / 101.246     13.060 / 13.060       0.472
top func    FF      154.859 / 155.233     7.466 / 7.466         0.471
top shift   SS      2613.804 / 2614.276   22.318 / 22.318       0.473
top shift   TT      2971.980 / 2971.508   13.060 / 13.060       0.472
top shift   FF      3163.472 / 3163.846   7.466 / 7.466         0.471
==========  ======  ====================  ====================  ==============

The worst port column compares the setup and hold slack of every port, 806
at the top, without reconvergence credit, so that a budget changed on a port
off the worst path shows too (the damaged tile SDC left the worst slack alone
and moved 83 port slacks by up to 34 ps). With the credit the port slacks
differ by the same amounts. The top's margin to the limit is small, 0.027 ps
at TT, and a new layout may need the correction computed differently (for
example a register for each side).

Liberty views
=============

``flow/handoff/arcs.tcl`` times, for each level and corner, every arc that a
view stands for on the routed database, from the views SDC with scan_en left
free, as the views were written. Setup and hold of each input to each clock
are taken with the SDC's 5% derates, and clock to output and the clock tree's
minimum and maximum without them, because that is how the views hold them:
the top applies its own derates to a block's delay arcs. The tables are read
at the session's own conditions (no input slew, 5 fF on each output). An arc
passes within 1% or 0.5 ps, whichever is larger, as sign-off rebuilds a
Liberty view. An absolute 0.5 ps cannot hold for clock to output. The tile's
``ted_error[5]`` reads 0.4 ps under the routed timing at the view's own load
points (2.88 and 46.08 fF), and 0.53 ps under it at 5 fF, between them.

Worst difference, view minus routed, in ps:

========  ======  ==============  ==============  =========  =========  =====
level     corner  setup           hold            late out   early out  tree
========  ======  ==============  ==============  =========  =========  =====
tile      SS      +0.18           -0.10           -0.53      -0.68      -0.04
tile      TT      +0.33           -0.05           -0.30      -0.51      -0.02
tile      FF      +0.06           -0.07           -0.22      -0.33      +0.02
top       SS      +17.59 (48)     +12.64 (18)     -4.82      -5.74      +0.15
top       TT      +12.38 (44)     +9.28 (17)      -3.63      -4.10      +0.05
top       FF      +9.87 (42)      +7.33 (17)      -2.82      -3.36      +0.04
========  ======  ==============  ==============  =========  =========  =====

The counts in brackets are the arcs beyond the limit, of 318 setup and 318
hold arcs. The tile has 180 of each, 168 clock-to-output arcs of each kind
and four clock-tree arcs, and the view and the routed timing list the same
set at both levels.

Every failing arc is an AXI input. The two paths that were traced each run
through an ``AO32x1`` of the AXI interface whose A2 and A3 share one net, and
the router's timer, which writes the views, gives that cell a later maximum
and an earlier minimum than OpenROAD::

   router's timer   43.27 ps   ^ u_axi_slave._0700_/Y (AO32x1_ASAP7_75t_L)  s_axi_araddr[3] setup
   OpenROAD         35.92 ps   ^ u_axi_slave._0700_/Y (AO32x1_ASAP7_75t_L)
   router's timer   19.08 ps   v u_axi_slave._0518_/Y (AO32x1_ASAP7_75t_L)  s_axi_wdata[0] hold
   OpenROAD         30.24 ps   v u_axi_slave._0518_/Y (AO32x1_ASAP7_75t_L)

Both timers list the same four A2 arcs of the cell with nearly the same
delays, so they differ in which arc, or which of the two shared inputs, they
take for the transition. Which one is not known. The error is on the safe
side for the SoC, because the view asks for more setup and more hold than the
layout needs, but it is outside the limit and the check fails. The top's
clock-to-output arcs pass, yet reach 5.7 ps on ``scan_out[19]`` at SS, which
1% of 669 ps admits.

LEF
===

``checks/lef_views.py`` reads the LEF, the final DEF and the GDS (KLayout,
with the layer map of the GDS merge). At both levels the outline, every pin's
name, direction, layer and rectangles, and every pin label agree across the
three, and every drawn metal and via of the tile lies under the LEF's
obstructions or its pins. At the top the notch (186.894 by 83.700 um at the
south-east corner) is free of obstructions on all 13 obstructed layers, 133
pins lie on its two edges and none inside, and the DEF closes it with a
placement blockage of exactly its size.

The top fails where the GDS reaches into the notch from its north edge, by 9
nm for the M1 and M2 rails, V0 and V1 of the row that abuts the edge, up to
22 nm for that row's own cell layers, and up to 23 nm for the M3 to M5 wire
ends at the notch's pins::

   FAIL  rdc_top obstructions against the GDS: M1: 406 shapes, 1.672 um2 within
         (207.900 83.691 393.714 83.700), outside the LEF's obstructions
   FAIL  rdc_top obstructions against the GDS: M5: 102 shapes, 0.094 um2 within
         (211.920 83.677 390.240 83.700), outside the LEF's obstructions

The outer edges show nothing of the kind, because the core there stands
back from the die. At the notch the rows run up to the edge, and the notch's
routing obstructions stand back 0.3 um, so the router may end wires past the
pins. The analog front end must keep its spacing from y = 83.677 um, or the
floorplan must stop the rows and pin wires short of the notch.

Figures for the SoC
===================

Mean register clock arrival from the clock pin, with no driver on the pin
(the helper's figure over the registers of that level, which at the top
leaves the tiles out), in ps:

============  ======  ======  ======
clock         SS      TT      FF
============  ======  ======  ======
tile clk      149.7   112.9   92.4
top clk       335.3   248.4   198.6
top axi_clk   329.6   239.2   186.5
============  ======  ======  ======

The tile's flow report gives 167.4 ps at SS and sign-off's clock latency in
S1 165.5 ps, because the project's SDC drives ``clk`` from a BUFx4.

=====================  ===================================================
item                   tile / top
=====================  ===================================================
supply pins            tile: VDD and VSS 15 horizontal M6 straps each,
                       0.288 um wide, 5.4 um pitch. Top: 45 VDD and 46 VSS
                       vertical M9 straps, 1.6 um wide, 8.64 um pitch per
                       net (4.32 um between VDD and VSS). Those over the
                       notch's columns start at y = 84.4 um.
scan chains            tile: 4 chains of 610, 611, 610 and 611 flops. Top:
                       21 chains. Chains 0 to 15 pass through the three
                       tiles of a reader and hold 1830 or 1833 flops, 16 to
                       19 hold 1178 top flops each, and 20 holds the 140
                       flops of the AXI interface (axi_clk).
top pins by edge       west 158, north 112, notch north 67, notch west 66,
                       none on the south and east edges
=====================  ===================================================

Not checked
===========

Sign-off extracts afresh, and these sessions read the flow's SPEF, so the
slack above is the flow's. In S1 sign-off read 6.1 ps of setup at SS for the
tile and 2.6 ps for the top, against 5.9 and 3.9 ps here. The views'
``min_pulse_width`` and ``minimum_period`` arcs, their capacitances and
limits, and arcs at other slews and loads than the session's are not
compared. The LEF check does not compare implant layers or the cell
layers outside the notch. The stand-alone SDC names an internal register pin,
so it serves the block's own netlist and SPEF, not a timing of the SoC that
uses the Liberty view.

The S1 build was copied by ``cp -a``. Its content keys name the build folder,
so a copy passed as ``BUILD=/absolute/path`` would have rebuilt both levels
from the tile's floorplan on. The copy's keys were rewritten by a one-off script for
the new path, with their dates kept, before any make run.

Release 1.1 (run S3)
====================

``make handoff`` and ``make handoff-check`` ran on the build of the release
run S3 (commit ``e151d4c``), with ``make -j 8``, after its ``make signoff``.
The views of the top are now timed input by input, the top's netlist has its
shared-input gates merged, and the notch keeps its clearance
(``runs/liberty_shared_input/README.rst``, ``runs/top_notch_clearance.rst``).

========================  ==============================================  ==============================================
check                     release 1.0 (S2's build)                        release 1.1 (S3's build)
========================  ==============================================  ==============================================
stand-alone SDC           28 passed, worst port 0.473 ps                  28 passed, worst port 0.337 ps (tile),
                                                                          0.322 ps (top)
Liberty, tile             every arc within the limit                      every arc within the limit
Liberty, top              48 setup and 18 hold arcs outside at SS,        1 setup arc outside at SS (+0.55 ps against
                          up to +17.59 and +12.64 ps                      0.50 ps), none at TT and FF
LEF, tile                 4 passed                                        4 passed
LEF, top                  6 passed, 2 failed (shapes in the notch)        9 passed, including the clearance of every
                                                                          layer from the notch's edges
self-tests                5 passed                                        5 passed, the closed notch caught
========================  ==============================================  ==============================================

Worst difference of the top's views, view minus routed, in ps, with the arcs
outside the limit in brackets:

========  ======  ==============  ==============  =========  =========  =====
level     corner  setup           hold            late out   early out  tree
========  ======  ==============  ==============  =========  =========  =====
top       SS      +0.62 (1)       +0.19           +0.86      -1.18      +0.08
top       TT      +0.40           -0.18           -0.43      -0.88      +0.09
top       FF      +0.30           -0.12           +0.46      -0.68      +0.07
========  ======  ==============  ==============  =========  =========  =====

The worst setup difference at SS (+0.62 ps on ``s_axi_araddr[5]``) lies
within 1% of its 105.8 ps, while the arc outside the limit is
``s_axi_araddr[3]`` falling, whose 27 ps admit only the absolute 0.50 ps::

   FAIL  rdc_top SS setup: s_axi_araddr[3] fall setup to axi_clk view 27.42 ps, routed 26.88 ps, +0.55 ps beyond 0.50
   FAIL  rdc_top SS setup: 318 arcs, 1 outside the limit, worst +0.62 ps at s_axi_araddr[5] fall setup to axi_clk (view 105.80, routed 105.18)
   43 passed, 1 failed

Its cause is not in the two timers: the router's own timer, with the views'
settings and the check's session, gives 26.82 ps for that arc. The path
passes an OA332x1 with one net on A1 and B1, which the cleanup cannot shorten.
The arc stays open with that figure.

Release 1.2 (run S6)
====================

``make handoff``, ``make handoff-check`` and ``make handoff-selftest`` ran on
the build of the release run S6 (commit ``be5395b``). Release 1.2 writes one
stand-alone SDC a mode and corner, each naming the register that the
project's SDC takes as the mean clock arrival at its corner. With one SDC for
all three corners, as before, no register of the tile followed the mean
within 0.5 ps behind the tile's ten clock gates (0.79 ps on the first layout of
1.2, run P27); a clock buffer of the tree as the reference did no better, and a
register for the ``-max`` budgets with another for the ``-min`` ones failed
because OpenSTA keeps one reference pin a port (both tried on P30's build).

========================  ==============================================  ==============================================
check                     release 1.1 (S3's build)                        release 1.2 (S6's build)
========================  ==============================================  ==============================================
stand-alone SDC           28 passed, worst port 0.337 ps (tile),          36 passed, every port slack equal (+0.000 ps)
                          0.322 ps (top)                                  at both levels, modes and corners
Liberty, tile             every arc within the limit                      every arc within the limit
Liberty, top              1 setup arc outside at SS (+0.55 ps against     5 setup arcs outside at SS (+0.60 to +0.77 ps
                          0.50 ps), none at TT and FF                     against 0.50 ps), none at TT and FF
LEF, tile                 4 passed                                        6 passed, a slot at each of 175 signal pins
LEF, top                  9 passed, including the clearance of every      11 passed, the notch's clearance and a slot at
                          layer from the notch's edges                    each of 403 signal pins
self-tests                5 passed, the closed notch caught               6 passed, the closed pin slot caught
========================  ==============================================  ==============================================

Worst difference of the top's views, view minus routed, in ps, with the arcs
outside the limit in brackets:

========  ======  ==============  ==============  =========  =========  =====
level     corner  setup           hold            late out   early out  tree
========  ======  ==============  ==============  =========  =========  =====
top       SS      +0.77 (5)       +0.16           -3.05      -3.88      +0.13
top       TT      +0.40           +0.17           -2.32      -2.77      +0.06
top       FF      +0.34           +0.11           -1.48      -2.12      +0.04
========  ======  ==============  ==============  =========  =========  =====

The five arcs::

   FAIL  rdc_top SS setup: s_axi_araddr[10] fall setup to axi_clk view 29.52 ps, routed 28.82 ps, +0.70 ps beyond 0.50
   FAIL  rdc_top SS setup: s_axi_araddr[10] rise setup to axi_clk view 23.98 ps, routed 23.38 ps, +0.60 ps beyond 0.50
   FAIL  rdc_top SS setup: s_axi_araddr[3] fall setup to axi_clk view -11.47 ps, routed -12.19 ps, +0.71 ps beyond 0.50
   FAIL  rdc_top SS setup: s_axi_araddr[4] fall setup to axi_clk view 27.41 ps, routed 26.69 ps, +0.72 ps beyond 0.50
   FAIL  rdc_top SS setup: s_axi_araddr[5] fall setup to axi_clk view 49.92 ps, routed 49.15 ps, +0.77 ps beyond 0.50

They are still not explained by the two timers. On S5's database, the path of
``s_axi_araddr[5]`` falling into ``u_axi_slave.coef_select[12]`` is timed by
the router's timer with the views' settings and by OpenROAD within 0.06 ps of
each other at every stage; it passes an ``AO332x1`` (``u_axi_slave._0744_``)
with one net on A2 and A3 and another on A1 and B1, which the merge cannot
shorten. Writing the SS view of P30 with the shared inputs timed together moved
these arcs by 4.3 ps each (54.22 against 49.92 ps for ``s_axi_araddr[5]``), so the
writer does follow the views' settings, and the 0.7 ps arise elsewhere in it.
Nor do they come from that gate: on a copy of P30's database with a buffer put
between A2's net and A3 (the new net without parasitics, for both timers
alike), the arcs grew by about 20 ps and the difference grew with them, to
0.66 to 0.96 ps on nine arcs. That the difference grew with the data path
(about 350 ps on these arcs) points at the writer's own delay calculation
rather than at one cell; this was not followed further.
OpenROAD's own ``write_timing_model``, written from P30's database with one
corner loaded and the views' SDC, missed every arc class at SS (setup by up to
46.6 ps, the clock tree by 207.8 ps), so it does not stand in. The five arcs
stay open with these figures; the views ask more setup than the routed timing,
which is the safe side.

Release 1.3
===========

``make handoff`` and ``make handoff-check`` were first run on the build of
layout P38, whose DEFs equal those of release run S7. The stand-alone SDCs
passed at both levels (36 passed, every port's slack equal to the project's,
+0.000 ps), and so did the LEF check (tile 6 and top 11 passed). The Liberty
check failed on the top, on four setup arcs and on the clock-to-output arcs
of three outputs.

The four setup arcs are among the AXI address inputs of release 1.2's five
(``s_axi_araddr[4]``, ``[5]``, ``[6]`` and ``[10]`` falling, +0.59 to +0.74
ps), with the cause still unexplained (above), and no new cause was found.

The clock-to-output arcs of ``pi_coarse[11]``, ``[12]`` and ``[13]``, late and
early at every corner, came out 4 to 13 ps below the routed timing::

   FAIL  rdc_top SS clock to output, late: pi_coarse[11] rise max from clk view 602.35 ps, routed 614.79 ps, -12.43 ps beyond 6.15

The router's timer with the views' settings and OpenROAD time the path
within 0.01 ps of each other. In this layout the path ends in an inverter
that drives 7.7 fF with a 98 ps slew and a slew repair buffer on a net with
14.6 ps of wire delay, where S6 had a hold buffer beside the pin. The view
gives each output the wire capacitance of its port net as its pin
capacitance (4.59 fF on ``pi_coarse[11]``), and the first index of its load
axis is that same value, so the tables count it in the load. The check read
them at the external load alone (5 fF). Read at the external load plus the
pin's own capacitance, every one of the 36 failing arcs agrees within 0.5 ps
(``pi_coarse[11]`` late rise: 615.19 against 614.79 ps). OpenSTA, reading
the SS view in a wrapper with 5 fF on ``pi_coarse[11]``, puts 9.59 fF on
that net, the driver pin's 4.59 fF included. So the views were right and the
check was wrong, which the slow driver on these three long nets showed for
the first time. The check now adds the pin's own capacitance to the load of
every clock-to-output arc.

========  ======  ==============  ==============  ===============  ===============  =====
level     corner  setup           hold            late out         early out        tree
========  ======  ==============  ==============  ===============  ===============  =====
tile      SS      -0.38           -0.07           +0.39            -0.24            -0.02
tile      FF      +0.47           -0.04           +0.24            -0.15            +0.03
top       SS      +0.74 (4)       -0.25           +1.06            -0.74            -0.09
top       TT      +0.56           +0.13           +0.62            -0.44            +0.06
top       FF      +0.52           -0.12           +0.66            -0.33            +0.04
========  ======  ==============  ==============  ===============  ===============  =====

The worst difference, view minus routed, in ps, with the corrected check, and
the arcs outside the limit (1% of the arc or 0.5 ps, whichever is larger) in
brackets. These are the figures of P38's build and, unchanged, of the
release run S8's build, where ``make handoff`` ended with exit 0 and ``make
handoff-check`` gave::

   PASS  make handoff-check-sdc            36 passed, 0 failed
   FAIL  make handoff-check-liberty        43 passed, 1 failed (the four setup arcs)
   PASS  make handoff-check-lef            tile 6 passed, top 11 passed

``make handoff-selftest`` passed all six cases on S8's build.

Release 1.4: the ECO'd top
==========================

``make handoff HANDOFF_TOP=eco`` collects the ECO'd top's GDS, netlist,
SPEF and Liberty views with 1.3's LEF and stand-alone SDCs, under
``build/handoff_eco/``, and ``make handoff-check HANDOFF_TOP=eco`` holds
them to the ECO'd database. The tile's set is 1.3's. On the build of release
run S10, where ``make handoff HANDOFF_TOP=eco`` ended with exit 0, the
figures are 1.3's but one, the top's setup at FF (+0.51 against +0.52 ps)::

   PASS  make handoff-check-sdc            36 passed, 0 failed
   FAIL  make handoff-check-liberty        43 passed, 1 failed (the four setup arcs)
   PASS  make handoff-check-lef            tile 6 passed, top 11 passed

========  ======  ==============  ==============  ===============  ===============  =====
level     corner  setup           hold            late out         early out        tree
========  ======  ==============  ==============  ===============  ===============  =====
tile      SS      -0.38           -0.07           +0.39            -0.24            -0.02
tile      FF      +0.47           -0.04           +0.24            -0.15            +0.03
top       SS      +0.74 (4)       -0.25           +1.06            -0.74            -0.09
top       TT      +0.56           +0.13           +0.62            -0.44            +0.06
top       FF      +0.51           -0.12           +0.66            -0.33            +0.04
========  ======  ==============  ==============  ===============  ===============  =====

The four setup arcs outside the limit are 1.3's: ``s_axi_araddr[4]``,
``[5]``, ``[6]`` and ``[10]`` falling to ``axi_clk`` at SS, +0.60 to +0.74
ps against 0.5 ps (1.3: +0.59 to +0.74 ps). The view still asks more setup
than the routed timing, which is the safe side, and no new cause was looked
for::

   FAIL  rdc_top SS setup: s_axi_araddr[10] fall setup to axi_clk view -6.81 ps, routed -7.55 ps, +0.74 ps beyond 0.50
   FAIL  rdc_top SS setup: s_axi_araddr[4] fall setup to axi_clk view -5.45 ps, routed -6.05 ps, +0.60 ps beyond 0.50
   FAIL  rdc_top SS setup: s_axi_araddr[5] fall setup to axi_clk view 23.96 ps, routed 23.29 ps, +0.67 ps beyond 0.50
   FAIL  rdc_top SS setup: s_axi_araddr[6] fall setup to axi_clk view -40.62 ps, routed -41.22 ps, +0.60 ps beyond 0.50

``make handoff-selftest HANDOFF_TOP=eco`` passed all six cases on S10's
build. The same checks on the build of S9, whose layouts are S10's, gave the
same lines.

The views committed in ``views/rdc_top_eco/`` equal S10's build: the
netlist, the Liberty views and the compressed SPEF byte for byte (sign-off's
``rebuilt`` holds the first two to every build), and the GDS shape for shape
by KLayout's layout comparison, its stream differing only in the time
stamps of its library and cells.

Release 1.5: both grades
========================

Release 1.5 lays out both grades anew from one RTL, and no netlist, GDS or
SPEF is committed any more: ``make handoff`` (``make GRADE=1600 handoff``)
collects the views from the build's final databases under
``build/handoff/`` (``build/handoff_1600/``), and ``make handoff-check``
holds them to those databases. Both ran on the build of the release run S13
(commit ``f9bba67``) beside its sign-off, at ``make -j3 THREADS=1``, and
every check passed at both levels of both grades:

======================  ============================  ============================
check                   standard grade                fast grade
======================  ============================  ============================
stand-alone SDC         36 passed, every port slack   36 passed, every port slack
                        +0.000 ps from the project's  +0.000 ps from the project's
Liberty                 44 passed                     44 passed
LEF                     tile 6, top 11 passed         tile 6, top 11 passed
======================  ============================  ============================

The top's worst Liberty arcs are well inside the limit of 1% or 0.5 ps. In
the standard grade the worst setup arc at SS is ``s_axi_araddr[11]`` rising,
+0.41 ps, and the worst hold arc ``scan_in[18]`` falling at FF, -0.22 ps; in
the fast grade +0.46 ps on the same setup arc and -0.24 ps on the same hold
arc. The four setup arcs of ``s_axi_araddr`` falling that releases 1.2 to 1.4
read +0.60 to +0.74 ps beyond the limit are inside it in both new layouts,
whose AXI column was placed anew; why they moved was not traced.

``make handoff-selftest`` stopped on S13's build of ``f9bba67``, because its
damaged SDC still looked for the tile's input share in the budget line, which
the grade's values at the top of the SDC now hold. ``c122724`` makes the edit
there, and with its ``flow/handoff.mk`` the self-test passed 6 of 6 on S13's
build at both grades (a stand-alone SDC with the input share cut to 55%, a
Liberty arc 5 ps late, a tile pin a track off, the notch closed, a pin slot
closed, a missing view).

Release 1.6: both grades
========================

``make handoff``, ``make handoff-check`` and ``make handoff-selftest`` of
both grades ran on the build of the release run S15 (commit ``9c0cb46``)
beside its sign-off, at ``make -j3 THREADS=1``:

======================  ============================  ============================
check                   standard grade                fast grade
======================  ============================  ============================
stand-alone SDC         36 passed, every port slack   36 passed, every port slack
                        +0.000 ps from the project's  +0.000 ps from the project's
Liberty                 44 passed                     43 passed, 1 failed
LEF                     tile 6, top 11 passed         tile 6, top 11 passed
self-test               6 passed                      6 passed
======================  ============================  ============================

The fast top's Liberty views fail on two of the top's 318 setup arcs at SS:
``s_axi_araddr[11]`` rising (view 15.34 ps, routed 14.80 ps) and
``s_axi_araddr[8]`` falling (14.50 against 13.97 ps), 0.54 and 0.53 ps apart
against the limit of 0.5 ps. The views ask for more setup than the routed
timing, so they are pessimistic there. The same arcs were the worst in
release 1.5 (+0.46 ps), and the fast top's AXI column was laid out again in
this release; why these two moved past the limit was not traced, and no
change was tried. In the standard grade the worst setup arc at SS is
``s_axi_araddr[11]`` rising, +0.48 ps, inside the limit by
0.02 ps. The same fast-grade failure was read on the build of S14, whose
fast top is the same layout.
