====
Runs
====

Every layout run that decided something is listed here, with a short record
of its cause and fix beside it. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% derates on cells and nets and 20 ps of setup uncertainty,
hold at the fast corner with 8 ps. Until a level has a clock tree its clocks
are ideal. Cells and area count standard cells only (taps, fill and the
twelve tiles aside). A dash means the stage did not produce the figure.

The runs before the first commit of each flow were made from the working
tree of that day. Their RTL differs from the committed one in detail, so
their cell counts move from run to run.

Tile
====

=====  ================  ========  ============  =========  ========  =====  ===============  ======  =====  ======================
run    stage reached     WNS ps    TNS ps        hold ps    overflow  DRC    cell area um2    cells   util   record
=====  ================  ========  ============  =========  ========  =====  ===============  ======  =====  ======================
T1     placed            -219.9    -74,938       +0.2       -         -      2,444            15,971  63%    `tile_phase_strap`_
T2     placed            +23.9     0             +0.1       -         -      2,213            14,016  63%    `tile_outline`_
T4     placed            +30.1     0             +0.1       -         -      2,168            13,968  70%    `tile_outline`_
T6     placed            +31.0     0             +0.1       -         -      2,153            13,803  70%    `first_synthesis`_
T7     routed            +8.2      0             +9.1       0         0      2,476            -       72%    `tile_routed`_
T8     routed            +6.1      0             +8.6       0         0      2,449            15,897  70%    `tile_routed`_
=====  ================  ========  ============  =========  ========  =====  ===============  ======  =====  ======================

Top
===

=====  ==========================  ==========  ============  =========  =========  =====  ===============  ======  ======================
run    stage reached               WNS ps      TNS ps        hold ps    overflow   DRC    cell area um2    cells   record
=====  ==========================  ==========  ============  =========  =========  =====  ===============  ======  ======================
P1a    placed                      -2,847      -3,354,931    +5.2       0.23       -      3,552            25,266  `top_regions`_
P1b    placed                      -681        -322,321      +6.7       0.09       -      3,229            19,692  `top_regions`_
P2     placed                      -281        -91,586       +4.8       0.09       -      3,314            20,501  `top_register_file`_
P3     clock tree                  -241        -67,935       +0.1       0.09       -      3,582            23,357  `top_register_file`_
P4     clock tree                  -362.8      -110,530      +2.9       -          -      3,810            -       `top_register_file`_
P5     clock tree                  +4.7        0             +4.7       -          -      3,855            -       `top_register_file`_
P6     global route                -277        -94,703       +3.2       567 edges  -      3,719            24,378  `top_routed`_
P7     detailed route              -2.6        -7            +1.7       0          2      4,885            37,690  `top_routed`_
P8     detailed route              -9.4        -24           +2.9       0          58     -                37,344  `top_routed`_
P9     final, ECO                  +7.3        0             +8.7       0          0      -                36,411  `top_routed`_
P10    detailed route              -65.4       -2,490        -3.4       0          172    -                35,168  `top_routed`_
P11    final, ECO, GDS, views      +4.1        0             +7.5       0          0      4,697            32,591  `top_routed`_
P12    final, ECO, GDS, views      +4.1        0             +7.5       0          0      4,697            32,591  `top_routed`_
P13    final, ECO, GDS, views      +5.2        0             +8.2       -          -      -                -       `top_clock_alignment`_
P14    final, ECO, GDS, views      -0.9        -             +8.0       -          0      -                -       `top_clock_alignment`_
P15    clock tree                  -60.5       -799.7        +5.1       -          -      -                -       `top_clock_alignment`_
P16    detailed route              -7.8        -             +2.9       1 edge     133    -                -       `top_notch_clearance`_
P17    final, ECO, GDS, views      +1.0        0             +3.6       -          0      -                -       `top_notch_clearance`_
P18    final, ECO, GDS, views      +10.4       0             +8.3       -          0      -                -       `top_clock_alignment`_
P19    final, ECO, GDS, views      +10.2       0             +8.0       1 edge     0      4,577            30,835  `liberty_shared_input`_
=====  ==========================  ==========  ============  =========  =========  =====  ===============  ======  ======================

The overflow column gives global placement's final overflow until a level is
routed, and global route's overflow from then on. The slack of P6 is that of
the clock tree, and that of P7, P8 and P10 is taken at global route, since
their detailed route did not end clean. P9 and P11 to P14 give the slack of
the final database after the ECO. The cell area of P8 to P10 was not recorded,
nor the cell area and count of P13 and P14 or the TNS of P14, which were both
taken back. P6 to P19 use the routed tile of T8.

P15 to P19 are release 1.1's layouts: the request register and the notch
clearance from P15, the request register's own clock tree from P16, the
notch obstructions set back by the wide-metal spacing from P17, the ECO's
aim of 5 ps from P18 and the merged shared-input gates from P19. Their repair
stages time the paths between ``clk`` and ``axi_clk`` with 20 ps more
uncertainty, which the clock tree figure of P15 includes, while the figures of
a final database are taken with the specification's. P15 was stopped after
the clock tree, and the slack of P16 is taken at global route because its
detailed route did not end clean. The TNS of P16 and the cell area and count
of P15 to P18 and the overflow of P17 and P18 were not recorded. Global placement of P19 ended at an overflow
of 0.386 against 0.096 in P12, with the regions as full as before (the AXI
column at 28.5% against 24.6%); legalization placed every cell and routing
ended clean, so the cause was not looked for.

Sign-off runs
=============

Whole runs of ``make signoff``: both levels rebuilt from a clean checkout, the
sign-off of the tile and then of the top, and every project check on the same
build. Slack is sign-off's own, at SS for setup and FF for hold.

=====  ========  =================  =============  =============  =============  ==========================
run    commit    verdict            tile setup ps  top setup ps   top hold ps    record
=====  ========  =================  =============  =============  =============  ==========================
S1     afaefe1   PASS, both levels  +6.113         +2.592         +7.304         `signoff_clean`_
S2     2da0200   PASS, both levels  +6.113         +2.592         +7.304         `signoff_clean`_
                 with --release
S3     e151d4c   PASS, both levels  +6.113         +17.625        +7.899         `signoff_clean`_
                 with --release
=====  ========  =================  =============  =============  =============  ==========================

.. _signoff_clean: signoff_clean.rst
.. _first_synthesis: first_synthesis.rst
.. _tile_phase_strap: tile_phase_strap.rst
.. _tile_outline: tile_outline.rst
.. _top_regions: top_regions.rst
.. _top_register_file: top_register_file.rst
.. _tile_routed: tile_routed.rst
.. _top_routed: top_routed.rst
.. _top_clock_alignment: top_clock_alignment.rst
.. _top_notch_clearance: top_notch_clearance.rst
.. _liberty_shared_input: liberty_shared_input/README.rst
