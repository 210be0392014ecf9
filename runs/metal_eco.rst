===================================================
Release 1.4: the AXI4-Lite ordering change in metal
===================================================

Release 1.4 changes the AXI4-Lite slave's read and write order and its core
reset of a half write (rows E1 to E3 of ``doc/design_review.rst``; the
behaviour is in ``doc/interface.rst``, sections on AXI4-Lite transfers,
resets in the middle of a transfer and requests that meet). The change is
made as a frozen block is changed: release 1.3's RTL, bench, vectors, model,
scripts and routed databases stay as they are, the RTL and vector change is
the patch ``eco/axi_ordering.patch``, and the routed top of 1.3 takes the
change in metal, in its spare cells. This record gives what the ECO used and
changed and what it measured. The ECO'd layout is P39. Every figure below
comes from release run S10 (``make signoff`` with ``--release`` on
``4d0dea7``, a fresh clone with an empty build folder) and its build, unless
another run is named. S9 built the same layout byte for byte
(``runs/signoff_clean.rst``).

The stages
==========

``flow/rdc_top/metal_eco.mk`` applies the patch to a copy of the sources in
``build/eco/src`` (a patch that no longer applies exactly stops the build),
synthesizes the patched top as the reference of the equivalence proof, and
then runs four stages on 1.3's routed top, ``build/rdc_top/6_final.odb``:

``7_1_connect`` (``metal_eco.tcl``)
   finds the changed logic by query, takes the nearest free spares of the
   right functions, and reconnects their pins and the pins of 1.3's gates
   that move to the new nets. It writes the points it found
   (``reports/eco_points.txt``), the spares it took
   (``reports/eco_spares.txt``), the nets whose pins changed
   (``eco_nets.txt``) and the net it removes
   (``reports/eco_removed_nets.txt``), and takes those nets' wiring off.
``7_2_route`` (``metal_eco_route.tcl``)
   routes those nets alone in a session in which every other net's wiring is
   held as fixed wiring, on M2 to M4.
``7_3_splice`` (``metal_eco_splice.py``)
   puts the routed nets back into the connected database's DEF; every other
   line of the DEF is 1.3's.
``6_final`` (``metal_eco_final.tcl``)
   the ECO'd database, its netlist, the extraction and the timing through
   every spare in use (``reports/eco_paths.rpt``, ``eco_setup.rpt``,
   ``eco_hold.rpt``, ``eco_electrical.rpt``).

No cell is added, removed or moved, and no base layer changes: the ten
spares were placed in 1.3, and the one gate of 1.3 that the change leaves
without a reader keeps its place with its output opened, as a spare's is.

Points found by query
=====================

The slave's registers keep their synthesized names, so each point is found
from the registers' outputs: the QN nets of ``aw_held``, ``w_held``,
``write_busy``, ``read_busy``, ``core_reset`` and ``axi_reset``, the
inverters on them, the two done terms (the AND3 that reads a busy flag and
``core_reset``'s QN), the complement of ``write_issue`` (the AO221 that reads
both held halves' QN and ``write_busy``, whose A2 and B2 inputs give the
handshakes' complements and whose C input is ``write_busy``), the read's
write term (the AND5 that reads the held halves' and ``write_busy``'s QN),
1.3's abort (the AO31 that reads those three and ``core_reset``'s QN), and
the A2 input of the AO21 ahead of each held half's D, through its hold
buffers. A query that finds no cell or more than one stops the stage. The
change reads no net with wiring on M5 or above (the two resets' QN nets have
some), so that no such net is rerouted.

The mapping
===========

The patched RTL changes the next state of 23 registers of the slave
(``eco/changed_points.txt``): ``aw_held``, ``w_held``, ``write_busy``,
``write_request``, ``read_busy``, ``read_request``, ``coef_select[0..13]``,
``s_axi_bvalid`` and ``s_axi_bresp[1:0]``. It does so through four terms,
which the mapping takes from the patched RTL. The synthesis of the patched
RTL (``make synth-eco``, ``build/rdc_top_eco/1_synth.v``, 20,496 cells
against 1.3's 20,547) is the reference: the next-state cones of
``write_busy``, ``read_busy``, ``aw_held`` and ``w_held`` in it were read for
these terms, and sign-off's ``equiv`` check proves the ECO'd netlist equal
to it.

================  ==========================================================
term              release 1.4
================  ==========================================================
write issue       ``write_issue & (!read_busy | read_done)``, written as a new
                  last input of 1.3's complement gate:
                  ``write_busy | read_busy & !read_done``
read's write      ``!write_busy & !(aw_any & w_any)``, where ``aw_any`` is
term              ``aw_held | aw_handshake`` and ``w_any`` likewise
write abort       ``core_reset & (write_busy | aw_held & w_held)``, that is
                  1.3's abort ``core_reset & (aw_held | w_held | write_busy)``
                  and ``write_busy | aw_held & w_held``
held halves'      ``!(axi_reset | write_done | write_abort)``, where 1.3 had
keep              ``core_reset`` for ``write_abort``
================  ==========================================================

The read's write term leaves out the new write-issue term: a read is issued
only with ``read_busy`` low, where the new write issue equals 1.3's. That
keeps the register file's read acknowledge, a ``clk`` path, off the read's
issue and its coefficient select. The synthesis of the patched RTL writes
these terms with gates of its own choosing; the mapping keeps its functions,
not its gates, and writes each term over 1.3's nets with the spares' kinds
(the ten gates below). Sign-off's ``equiv`` check proves the ECO'd netlist
equal to that synthesis, and ``make eco-diff`` proves it equal to 1.3's top
everywhere except at the 23 registers (below).

Spares used
===========

Each gate takes the nearest free spare of its kind, measured from the
centre of the cells on the nets it connects (a gate of the change counting
at the spare already taken for it), in Manhattan distance. All ten are in the
two groups of the west column nearest the slave, ``spare_axi_column_38``
and ``spare_axi_column_39``.

============  ======  ============================  ===================  ========
new net       kind    spare                         at (um)              distance
============  ======  ============================  ===================  ========
read_free     NAND2   spare_axi_column_38_nand2_1   (2.592, 116.370)     8.1 um
issue_block   NAND2   spare_axi_column_39_nand2_1   (2.970, 149.040)     18.4 um
halves        AOI22   spare_axi_column_39_aoi22_0   (4.752, 148.770)     15.9 um
write_idle    NOR2    spare_axi_column_39_nor2_0    (2.808, 149.310)     16.5 um
both_n        NAND2   spare_axi_column_39_nand2_0   (5.778, 148.500)     14.1 um
abort_n       AO22    spare_axi_column_38_ao22_0    (2.916, 116.370)     16.2 um
abort         INV     spare_axi_column_38_inv_0     (5.346, 116.370)     2.4 um
no_clear      NOR2    spare_axi_column_38_nor2_0    (3.402, 116.370)     9.0 um
clear         INV     spare_axi_column_38_inv_1     (5.508, 116.370)     2.1 um
keep          NOR2    spare_axi_column_38_nor2_1    (3.726, 116.370)     16.6 um
============  ======  ============================  ===================  ========

The functions, over the points above: ``read_free = NAND2(read_busy,
read_done_n)``; ``issue_block = NAND2(write_busy_n, read_free)``, to the C
input of the write issue's AO221 (``u_axi_slave._0676_``) in place of
``write_busy``; ``halves = AOI22(w_held_n, w_handshake_n, aw_held_n,
aw_handshake_n)``; ``write_idle = NOR2(write_busy, halves)``, to the
reader of 1.3's AND5 (``u_axi_slave._0678_``, whose output is opened);
``both_n = NAND2(aw_held, w_held)``; ``abort_n = AO22(write_busy_n, both_n,
abort13_n, abort13_n)``, to the two readers of 1.3's abort; ``abort =
INV(abort_n)``; ``no_clear = NOR2(axi_reset, write_done)``; ``clear =
INV(no_clear)``; ``keep = NOR2(clear, abort)``, to the A2 input of each held
half's AO21. The new nets are named ``eco_`` and the function's name. The
ECO used 10 of the top's 779 spare cells: 6 of the 18 cells beside the tie
cell of group 38 (both inverters and NOR2s, one NAND2 and the AO22) and 4 of
group 39 (both NAND2s, one NOR2 and the AOI22). The other 39 groups are
untouched, and group 38 has no free inverter or NOR2 left for a next change
near the slave.

Pins moved: the write issue's C input, the AND5's one reader, the two
readers of 1.3's abort and the two held halves' A2 inputs, six in all.

Nets rerouted and layers
========================

.. image:: ../doc/pictures/rdc_top_eco_closeup.png
   :alt: the ECO in the west column
   :width: 240

The west column from x = 0 to 8.5 um and y = 114 to 151.5 um of the ECO'd
top, drawn by ``make picture-eco`` from the ECO'd DEF: the ten spares used
(orange), the gates of 1.3 whose pins moved and the opened AND5 (cyan), the
other spares of groups 38 (south) and 39 (north) in yellow, every other cell
as an outline, and the wiring of the 26 rerouted nets alone, M2 blue, M3 red
and M4 green.

26 nets lost their wiring and were routed again, and one net was removed
with its wiring: ``u_axi_slave._0268_``, 1.3's read term, whose AND5 lost
its one reader (``reports/eco_removed_nets.txt``). No other net's wiring
changed, and sign-off's ``frozen`` check counts the same 27 nets
(``nets_rerouted``, below). The 26 are the ten new nets, the tie nets of the
two groups (``spare_axi_column_38_low`` and ``_39_low``, which lost the
spares' inputs), and fourteen nets of 1.3 that gained or lost pins:

==============================  =====  =========================================
net (DEF name)                  pins   what
==============================  =====  =========================================
the ten ``eco_`` nets           2-4    the new nets (``eco_abort_n`` 4,
                                       ``eco_keep`` 3, the others 2)
``spare_axi_column_38_low``     34     tie net of group 38
``spare_axi_column_39_low``     36     tie net of group 39
``_0543_``                      9      ``write_busy``'s QN
``_0544_``                      8      ``w_held``'s QN
``_0545_``                      8      ``aw_held``'s QN
``_1804_``                      4      ``axi_reset``, inverted
``u_axi_slave._0001_``          3      1.3's abort, complement
``u_axi_slave._0002_``          4      ``write_busy``
``u_axi_slave._0004_``          4      ``write_done``
``u_axi_slave._0011_``          4      ``read_busy``
``u_axi_slave._0014_``          4      ``read_done``, complement
``u_axi_slave._0163_``          6      W handshake, complement
``u_axi_slave._0213_``          6      AW handshake, complement
``u_axi_slave._0388_``          2      1.3's keep of the held halves, which
                                       keeps its other reader
``u_axi_slave._0390_``          3      ``w_held``
``u_axi_slave._0392_``          3      ``aw_held``
==============================  =====  =========================================

The routing session routed them in 414 um of wire: 34 um on M2, 340 um on M3
and 39 um on M4, with 487 vias (144 from M1, 202 from M2 and 141 from M3),
with no violation (``build/rdc_top_eco/logs/7_2_route.log``). M1 carries
only the pin vias, and M5 to M9 and their vias carry nothing of the ECO. The
top's wire length in sign-off goes from 346,694 um to 347,007 um: M2
+5.5 um, M3 +269.6 um and M4 +37.3 um, with 223 more vias, and M5 to M7 the
same as 1.3's to the nanometre. The router's 11 uncounted items (the first a short on
M5, among cells or supply shapes) are 1.3's own: 1.3's route stage lists the
same 11.

The frozen figures
==================

Sign-off's ``frozen`` check compares the ECO'd top with 1.3's routed top
(``build/rdc_top/6_final.def``), and passed all 16 items:

==============================  ================================
item                            S10
==============================  ================================
``base_layers``                 0 changes
``ports``, ``pins``,            0 changes each
``pin_order``, ``outline``
``clock_tree``                  0 changes
M5 to M9, V4 to V8              0 changes on each of the 10
cells added, removed, resized   0, 0, 0
cells moved                     0
nets rerouted                   27 (goal: at most 27)
==============================  ================================

The ``equiv`` check proves the ECO'd netlist equal to the synthesis of the
patched RTL (``files.synth``), and ``rtl`` the netlist equal to the patched
RTL.

Timing, power and IR, before and after
======================================

Sign-off's figures of 1.3's top and of the ECO'd top, both from the same
run, against the bounds of the release:

====================================  ================  ================  ==========================
figure                                1.3's top (S10)   ECO'd top (S10)   release bound
====================================  ================  ================  ==========================
setup, SS, function                   +9.070 ps         +9.070 ps         +5 ps or more
setup, SS, shift                      +1,692.9 ps       +1,691.5 ps       +5 ps or more
hold, FF, function and shift          +8.857 ps         +8.857 ps         +5 ps or more
hold, SS, function                    +21.8 ps          +22.1 ps
port registers to their mean,         14.3, 18.0,       14.3, 18.0,       24 ps
SS, TT, FF                            19.8 ps           19.8 ps
power at the workload                 155.084 mW        155.085 mW        at most 157.7 mW
static drop, VDD / VSS                0.659% / 0.660%   0.659% / 0.660%   at most 0.61% (see below)
wire length                           346,694 um        347,007 um
====================================  ================  ================  ==========================

The ECO's own logic adds 1.4 uW to the top's 22.29 mW: internal power
+0.08 uW, switching +1.33 uW, leakage +0.8 nW (the ten spares already
leaked in 1.3). The static drop is the same to the last digit, because the
grid and the cells are 1.3's and the current moves by 1 uW. It lies above
the release's 0.61%, which was S8's reading of 1.3's top; S10 reads 1.3's
unchanged top at 0.659% as well, at a different worst point (the tile
instance ``u_tile_r3_p1`` at (128.9, 44.0) um, where S7 gave a reader r1
gate tree buffer). The top's wire length, power and slacks equal S8's
recorded figures (``runs/signoff.csv``). The difference was put down to the
sign-off command's reading on this machine without a trace, and the bound of
0.61% was listed as not met. Release 1.5 traced it (``runs/top_ir_drop.rst``):
the 0.61% was the top's drop with the twelve tiles counted at 0 mW, which
sign-off does when no tile run has judged the build's tile GDS, and with the
tiles' own power 1.3's top reads 0.659%, repeatably, as here.

The flow's own timing of the ECO'd top (``reports/6_final.figures``) is the
same as 1.3's: setup +12.0 ps and hold +9.4 ps, 26,198 cells, 3,961.4 um2
and 14.4% SLVT. The paths through the ten spares (``reports/eco_paths.rpt``,
each corner's worst slack through the spare's output, and its output slew,
the worst of the two corners):

==============================  ===========  =========  ===========  =========  ========
spare                           setup SS     hold SS    setup FF     hold FF    slew
==============================  ===========  =========  ===========  =========  ========
spare_axi_column_38_nand2_1     +58.9 ps     +209.5 ps  +323.9 ps    +111.0 ps  98.4 ps
spare_axi_column_39_nand2_1     +58.9 ps     +187.1 ps  +323.9 ps    +91.4 ps   72.3 ps
spare_axi_column_39_aoi22_0     +129.8 ps    +119.8 ps  +357.9 ps    +64.6 ps   47.6 ps
spare_axi_column_39_nor2_0      +129.8 ps    +119.8 ps  +357.9 ps    +64.6 ps   90.2 ps
spare_axi_column_39_nand2_0     +910.3 ps    +237.1 ps  +1119.0 ps   +117.6 ps  89.8 ps
spare_axi_column_38_ao22_0      +910.3 ps    +174.5 ps  +1119.0 ps   +85.6 ps   60.1 ps
spare_axi_column_38_inv_0       +926.2 ps    +197.4 ps  +1129.4 ps   +96.6 ps   28.8 ps
spare_axi_column_38_nor2_0      +327.4 ps    +121.4 ps  +471.7 ps    +69.4 ps   30.4 ps
spare_axi_column_38_inv_1       +327.4 ps    +121.4 ps  +471.7 ps    +69.4 ps   24.6 ps
spare_axi_column_38_nor2_1      +327.4 ps    +121.4 ps  +471.7 ps    +69.4 ps   68.4 ps
==============================  ===========  =========  ===========  =========  ========

No hold or slew fix was needed, so no spare buffer is used, and
``eco_electrical.rpt`` lists no violator. The worst setup path through the
change (+58.9 ps at SS, ``eco_setup.rpt``) runs from the register file's read
acknowledge on ``clk`` through ``read_free`` and ``issue_block`` to
``coef_select[5]`` on ``axi_clk``; the worst hold path (+64.6 ps at FF,
``eco_hold.rpt``) from ``s_axi_awvalid`` to ``read_request``. A first mapping
in development put the new write term on the write issue's own net, which
the read's issue and the coefficient select read too, and missed setup on
that ``clk`` to ``axi_clk`` path; the term went to the complement gate's
last input instead, and the read term was written without it (above). That
development run is not recorded.

What the ECO changed, by proof
==============================

``make eco-diff`` proves the ECO'd netlist equal to release 1.3's top
netlist everywhere except at the registers listed in
``eco/changed_points.txt``, and that exactly those 23 differ; its self-test
changes one more gate, in the register file, and the check fails on it
(``make eco-diff-selftest``). In S10 the run with the 23 registers cut free
proved all 21,473 compare points equal, the run without the cut found the two
netlists different, and the self-test's cut run failed, as it must.

The runs of the change
======================

The four new runs are an extra bench of the ECO's sign-off configuration,
beside 1.3's two extra runs. The twelve locked runs were run again on the
patched copy, and the one whose expected file changed was regenerated with
the patched model: ``port_collisions``, whose ``SCRATCH`` read that arrives
with a lone AW now passes it and returns the old value at cycle 1586, eight
cycles sooner. Each new run and ``port_collisions`` was run on 1.3's RTL with
the same bench and vectors by ``make sim-eco-on-1.3``, and fails there; a
run that fails on 1.3 is the evidence for the change, and stays in:

========================  ====================================  ====================================  ========
run                       row                                   on release 1.3's RTL                  on 1.4
========================  ====================================  ====================================  ========
``e1_half_write``         E1: AW, AR, W after RVALID; and W,    FAIL: RVALID missing from cycle 108   PASS
                          AR, AW after RVALID                   (6 mismatches)
``e2_coef_read_write``    E2: COEF k read, then a write to      FAIL: the exclusive-busy assertion    PASS
                          COEF k with partial strobes on the    fails, and BVALID rises early at
                          next edge                             cycle 88 (8 mismatches)
``e3_reset_half_write``   E3: a lone AW and a lone W across     FAIL: BVALID with SLVERR at cycle     PASS
                          core resets, each followed by its     208 (6 mismatches)
                          other half and a second write,
                          every register read back
``reset_first_access``    an access in the first cycle after    FAIL: BVALID with SLVERR at cycle     PASS
                          each reset, with a half write held    108 (6 mismatches)
``port_collisions``       locked run, vectors regenerated       FAIL: RVALID missing at cycle 1586    PASS
                                                                (4 mismatches)
========================  ====================================  ====================================  ========

The 1.4 column is sign-off's ``bench`` (the twelve runs) and
``make sim-extra-eco`` (the six extra runs) in S10, on the patched RTL. Of
the five, ``port_collisions`` also passes sign-off's ``gatesim`` on the
synthesized and the final ECO'd netlist; the four new runs are not run on a
netlist. The 1.3 column is ``make sim-eco-on-1.3`` on S10's build. With the
patched RTL named instead (``ECO_BASE_RTL``) all five pass and the target
fails, which was seen once on the development build.

Weaknesses
==========

- The mapping is checked, not derived, by a tool: the equations above are
  the patched RTL's, written by hand over 1.3's nets, and the equivalence
  proofs are what shows them right.
- ``eco_paths.rpt`` gives each spare's output slew as the worst of both
  corners, not per corner.
- The four new runs are run on the RTL alone, not on the ECO'd netlist.
- The scratch routing session holds the other nets as fixed wiring, and the
  splice trusts that session's DEF for the 26 nets alone; sign-off's
  ``frozen``, ``routing``, ``drc`` and ``lvs`` checks of the spliced layout
  are what show that nothing else moved.
- Sign-off's ``drc`` runs the kit's deck on a fifth of the die's 10 um
  windows (160 of 800). In S10 it drew the four windows over the west column
  from y = 108.7 to 149.6 um, which hold the ECO's wiring (x = 1.6 to 6.1 um,
  y = 115.7 to 149.7 um) but for its last 0.1 um at the north end. The
  router's own checker in sign-off's ``routing`` covers the whole die.
