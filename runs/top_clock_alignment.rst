===================================================
Top: the skew between the two clock pins (P13, P14)
===================================================

The SoC makes ``axi_clk`` by dividing ``clk`` and brings the two clocks to
pins on different edges, so it must hold the skew between the pins within a
window that the block tolerates. We derive that window from the paths that
cross between the clocks, with ``make clock-alignment``
(``flow/rdc_top/alignment.tcl``), one corner a session on the final database
with the flow's own extraction. If ``axi_clk`` arrives d ps after ``clk``, the
paths from ``axi_clk`` lose d of setup and gain d of hold, and the paths into
``axi_clk`` the other way round. On the layout of P12, rebuilt unchanged at
commit afaefe1 (the layout of the clean sign-off run S1):

======  =========================  =========================  ======================
corner  axi_clk to clk             clk to axi_clk             window for d
        setup / hold ps            setup / hold ps            ps
======  =========================  =========================  ======================
SS      4.07 / 114.16              120.36 / 49.18             -114.16 to +4.07
TT      182.25 / 80.78             174.10 / 37.16             -80.78 to +37.16
FF      277.12 / 51.13             201.77 / 30.86             -51.13 to +30.86
======  =========================  =========================  ======================

Over the three corners ``axi_clk`` may arrive from 51.1 ps before to 4.1 ps
after ``clk``. The late side is set by the top's worst setup path at SS, from
the AXI interface's write registers to the coefficient master copies in the
reader regions, and the early side by hold of the same paths at FF. The trees
were balanced at SS only, as the layout review of the floorplan found (row B4
of the design review).

Two runs tried to move the window to both sides of zero. Neither kept it, and
both were taken back, so the release layout is P12's.

P13: axi_clk aimed 40 ps early
==============================

The balance step aimed the ``axi_clk`` tree 40 ps ahead of the core registers
at SS, which took two of its fifteen delay buffers out. On the placement this
moved about 40 ps of setup to the paths into the register file. The repairs
after the tree and at global route then spent it, because they aim at their
own margin and no further, and the ECO could not find its 10 ps on the same
paths again:

======================================  ==========  ==========
figure (flow extraction)                P12         P13
======================================  ==========  ==========
setup at SS                             +4.1 ps     +5.2 ps
hold at FF                              +7.5 ps     +8.2 ps
axi_clk to clk, setup at SS             +4.07 ps    +5.18 ps
axi_clk to clk, hold at FF              +51.13 ps   +52.52 ps
clk to axi_clk, hold at FF              +30.86 ps   +29.73 ps
window for d over the corners           -51.1 to    -52.5 to
                                        +4.1 ps     +5.2 ps
======================================  ==========  ==========

The window moved by about 1 ps, which does not pay for a new layout.

P14: 20 ps of skew between the pins in the constraints
======================================================

P13's lead, with 20 ps more uncertainty on every path between the two clocks
(40 ps setup, 28 ps hold), so that the repairs would keep the window open by
construction. Hold repair then padded more of the AXI write data, whose
paths share the master copies' data pins with the LMS update, and the final
database missed setup on a core path that had nothing to do with the AXI
interface::

   Startpoint: u_reader_r3.u_lms_update.previous_scaled[1]$_DFF_P_
   Endpoint: u_reader_r3.u_lms_update.master[6][1]$_DFFE_PP_
             -0.87   slack (VIOLATED)

======================================  ==========  ==========
figure (flow extraction)                P12         P14
======================================  ==========  ==========
setup at global route                   -4.4 ps     -4.2 ps
hold at global route                    -4.2 ps     -0.9 ps
setup, final after the ECO              +4.1 ps     -0.9 ps
hold, final after the ECO               +7.5 ps     +8.0 ps
======================================  ==========  ==========

What it means for the SoC
=========================

The window contains zero skew with only 4 ps to spare on the late side, but it
is 55 ps wide. The integration notes therefore ask the SoC to deliver
``axi_clk`` 24 ps ahead of ``clk`` at the pins, within 26 ps either way, at
every corner. A layout that opens the window around zero needs hold padding on
the AXI side of the master copies' data paths only, which the repair does not
choose by itself. That is left open. The 24 ps and 26 ps allow for sign-off's
late side of +2.6 ps (see below).

Not run
=======

The window is taken on the flow's extraction. Sign-off's worst setup at SS on
this layout is 2.6 ps against the flow's 4.1 ps, so the late side may be up to
1.5 ps smaller there. P13 and P14 were judged on the flow's figures alone, and
no sign-off ran on them.

Release 1.1: the request register (P15 to P19)
==============================================

The late side was set by the setup of the AXI write registers to the
coefficient master copies at SS, and the early side by their hold at FF,
because those paths ran from ``axi_clk`` flops in the west column to every
reader across the die. Release 1.1 moves the crossing: every signal from the
slave goes into a row of ``clk`` flops beside it (the request register), and
the long wires start from there. Each access is performed one core edge later
and answered one ``axi_clk`` cycle later, which the specification and the
interface tables now say. The repair stages time the paths between the two
clocks with 20 ps more uncertainty than the specification's, in setup and in
hold, and the final report and sign-off keep the specification's.

P15, the request register alone, moved the problem instead of removing it.
The register tree reaches the west column late, so the request register
launched 378 ps after the edge at SS while R0's master copies captured at
314 ps, and the write data missed setup by 60 ps after the tree::

   Startpoint: u_request_register.write_data[0]$_DFF_P_
   Endpoint: u_reader_r0.u_lms_update.master[13][0]$_DFFE_PP_
             -60.49   slack (VIOLATED)

From P16 on the request register has a tree of its own from the root,
balanced 50 ps ahead of the aim. It arrives at 296.5 ps at SS against an aim
of 339.1 ps, which turned -60.5 ps after the tree into +2.1 ps. The paths
into it come from ``axi_clk`` flops beside it and gain the lead in hold, and
its short paths into the register file get hold buffers. In P19 it arrives
at 294.6 ps against an aim of 340.3 ps. On the final database of P19 the
request register's worst path to a reader has +54.1 ps of setup at SS, and
the register file's write acknowledge, which still launches from the
register tree, +35.8 ps (P18: +25.9 and +39.8 ps).

P17, with the notch routed clean, ended the ECO with +1.0 ps of setup and
+3.6 ps of hold, because the ECO ran a round only on a negative slack and
sign-off's extraction read the top 1.5 ps below the flow's in S1. The worst
path was inside R1's LMS update (``scaled_select`` to ``master``), not on the
new paths. From P18 on the ECO runs until 5 ps of setup and hold are in hand.
One round of 518 cells and 1,199 rerouted nets gave +10.4 and +8.3 ps, and
sign-off's timing of P18 (``--only slack,electrical``) read +10.74 and
+8.37 ps. P19 adds the merged gates of ``runs/liberty_shared_input`` and ends
at +10.2 and +8.0 ps after one round of 794 cells.

Window for d, ``axi_clk`` arriving d ps after ``clk``, on the flow's extraction
of the final database, in ps:

======  ===================  ===================  ===================  ===================
corner  release 1.0 (P12)    axi_clk to clk       clk to axi_clk       release 1.1 (P19)
                             setup / hold         setup / hold
======  ===================  ===================  ===================  ===================
SS      -114.16 to +4.07     285.06 / 184.22      39.40 / 63.40        -39.40 to +63.40
TT      -80.78 to +37.16     406.56 / 119.21      120.64 / 45.09       -119.21 to +45.09
FF      -51.13 to +30.86     472.11 / 83.94       161.15 / 36.51       -83.94 to +36.51
======  ===================  ===================  ===================  ===================

Over the three corners ``axi_clk`` may now arrive from 39.4 ps before to
36.5 ps after ``clk``, against the target of 20 ps on each side. The same
sessions on sign-off's own SPEF of the release run S3
(``make clock-alignment-signoff``) agree within 7 ps:

======  ======================  ======================  ===================
corner  axi_clk to clk          clk to axi_clk          window for d
        setup / hold            setup / hold
======  ======================  ======================  ===================
SS      292.85 / 175.48         35.38 / 65.64           -35.38 to +65.64
TT      412.71 / 112.19         117.32 / 47.17          -112.19 to +47.17
FF      477.46 / 78.05          158.49 / 38.52          -78.05 to +38.52
======  ======================  ======================  ===================

On sign-off's extraction the window is 35.4 ps early to 38.5 ps late, and the
sign-off run itself reads +17.6 ps of setup and +7.9 ps of hold for the whole
top, so no path between the two clocks sets the top's margin. The early
side is now set by the read data from the readers' read stages into the
slave at SS, and the late side by hold of the register file's answers into
the slave at FF. ``make clock-alignment`` fails unless both sides hold 20 ps
at every corner, and failed as it should on the release 1.0 database
(``FAIL  alignment at SS: the window -114.16 to 4.07 ps does not hold -20 to
+20 ps``).

Release 1.2
===========

Release 1.2 changed the top's clock structure (the reader gates, the register
file's read gate with a root of its own, and the ECO's trim of reader r2's
gate branch, ``runs/top_port_skew.rst``) but not the request register's lead.
On the release run S6 (commit ``be5395b``) the window is, in ps:

======  ======================  ======================  ===================  ===================
corner  axi_clk to clk          clk to axi_clk          window, flow         window, sign-off's
        setup / hold            setup / hold            extraction           extraction
======  ======================  ======================  ===================  ===================
SS      264.06 / 209.79         67.79 / 73.39           -67.79 to +73.39     -66.22 to +78.55
TT      394.95 / 137.28         138.06 / 53.22          -137.28 to +53.22    -131.80 to +59.32
FF      465.94 / 90.52          171.60 / 42.01          -90.52 to +42.01     -85.77 to +48.22
======  ======================  ======================  ===================  ===================

The setup and hold columns are the flow's extraction. Over the three corners
``axi_clk`` may arrive from 67.8 ps before to 42.0 ps after ``clk`` on the
flow's extraction, and from 66.2 ps before to 48.2 ps after on sign-off's, so
both sides hold more than the 20 ps that ``make clock-alignment`` asks for at
every corner.
