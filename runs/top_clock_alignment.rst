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
