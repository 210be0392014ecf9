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
=====  ==========================  ==========  ============  =========  =========  =====  ===============  ======  ======================

The overflow column gives global placement's final overflow until a level is
routed, and global route's overflow from then on. The slack of P6 is that of
the clock tree, and that of P7, P8 and P10 is taken at global route, since
their detailed route did not end clean. P9 and P11 to P14 give the slack of
the final database after the ECO. The cell area of P8 to P10 was not recorded,
nor the cell area and count of P13 and P14 or the TNS of P14, which were both
taken back. P6 to P14 use the routed tile of T8.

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
