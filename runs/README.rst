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
T9     routed            -152.8    -             +9.3       -         -      2,453            -       -      `power_and_cells`_
T10    routed            -0.6      -0.9          +6.4       -         -      2,450            15,372  70%    `power_and_cells`_
T11    routed            -0.4      -0.6          +8.0       -         -      2,454            15,311  70%    `power_and_cells`_
T12    routed            +7.4      0             +8.1       -         -      2,416            15,268  69%    `power_and_cells`_
T13    routed            +7.4      0             +7.3       -         -      2,396            15,226  68%    `power_and_cells`_
T14    routed            +9.8      0             +6.6       0.099     0      2,437            15,471  69%    `spare_cells`_
T15    routed, fast      +0.05     0             +6.3       -         0      2,504            16,199  70%    `fast_grade_trial`_
T16    routed, fast      +12.0     0             +7.9       -         0      2,502            16,185  70%    `fast_grade_closure`_
T17    routed            +10.0     0             +7.0       -         0      2,437            15,471  69%    `fast_grade_closure`_
=====  ================  ========  ============  =========  ========  =====  ===============  ======  =====  ======================

T9 to T13 are release 1.2's tiles, all with the scan chains ordered by clock
tree. T9 put a lock-up latch open while the clock is high at the head of
every run, the chain's first included, and the input port's half-period path
to it missed setup. T10 added the register clock gates, the removals and the
merged shared-input gates, and T11 the latches open while the clock is low,
with 8 ps of hold margin in place of 10. T12 merges no shared-input gate,
since every merged gate of the kit is wider than the one it replaces (AO22x1
is 0.486 um against AO32x1's 0.432 um), which cost 38 um2 and the setup of
the ``phase_mu`` input paths. T13 keeps the outline of release 1.1, which
the smaller tile of T12 had given up (see P23). T14 is release 1.3's tile,
T13's netlist with 15 spare cell groups (285 cells and 38.5 um2 of its
area, which the table includes). Its overflow is global placement's.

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
P20    final, ECO                  -24.8       -69.8         +6.9       -          0      4,283            27,422  `power_and_cells`_
P21    clock tree                  0.0         -             +3.4       -          -      -                -       `power_and_cells`_
P22    global route                -59.6       -1,471        -11.5      3 edges    -      4,786            31,853  `power_and_cells`_
P23    detailed route              +0.7        0             +1.9       2 edges    30     4,628            30,500  `top_placement_overflow`_
P24    final, ECO                  -16.5       -             +7.6       1 edge     0      -                -       `power_and_cells`_
P25    global route                -12.8       -134.3        +4.8       2 edges    -      4,453            28,892  `power_and_cells`_
P26    final, ECO                  -4.0        -4.0          +7.3       4 edges    0      4,414            28,517  `power_and_cells`_
P27    final, ECO, GDS, views      +12.7       0             +8.0       1 edge     0      4,464            29,239  `power_and_cells`_
P28    final, ECO                  +12.2       0             +8.5       -          0      4,662            33,455  `power_and_cells`_
P29    final, ECO                  +12.7       0             +8.0       1 edge     0      -                -       `top_port_skew`_
P30    final, ECO, GDS, views      +12.7       0             +8.0       1 edge     0      4,462            29,214  `top_port_skew`_
P31    final, ECO, GDS, views      +9.4        0             +5.8       0.095      0      4,265            27,320  `top_placement_overflow`_
P32    final, ECO, GDS, views      +14.7       0             +7.4       0.095      0      4,376            27,892  `spare_cells`_
P33    final, ECO                  +8.9        0             +7.8       -          -      4,345            28,502  `top_port_skew`_
P34    final, ECO                  -4.6        -16.1         +9.9       -          -      4,240            27,392  `top_port_skew`_
P35    final, ECO                  +9.9        0             +8.9       -          -      4,242            27,449  `top_port_skew`_
P36    final, ECO, GDS, views      +12.0       0             +9.6       2 edges    0      3,854            25,285  `top_port_skew`_
P37    final, ECO, GDS, views      +10.0       0             +9.3       1 edge     0      4,245            27,226  `top_ir_drop`_
P38    final, ECO, GDS, views      +12.0       0             +9.4       0.095      0      3,961            26,198  `spare_cells`_
P39    metal ECO, GDS, views       +12.0       0             +9.4       -          0      3,961            26,198  `metal_eco`_
P40    final, fast                 +5.3        0             +8.7       -          0      4,291            27,877  `fast_grade_trial`_
P41    global route                -3.1        -3.4          +3.5       -          -      -                26,460  `fast_grade_closure`_
P42    global route, fast          -35.3       -1,477        +6.8       -          -      4,582            29,791  `fast_grade_closure`_
P43    final, ECO                  +11.8       0             +8.0       -          0      4,217            27,075  `fast_grade_closure`_
P44    final, ECO, fast            -6.1        -47.7         +7.6       1 edge     0      4,035            25,820  `fast_grade_closure`_
P45    final, ECO                  +12.0       0             +8.9       -          0      4,054            25,214  `fast_grade_closure`_
P46    final, ECO, fast            +10.3       0             +8.1       -          0      4,100            25,426  `fast_grade_closure`_
P47    final, ECO                  +12.0       0             +7.0       -          0      4,031            25,122  `fast_grade_closure`_
P48    final, ECO, fast            +8.6        0             +9.0       -          0      4,270            27,231  `fast_grade_closure`_
P49    final, ECO                  +12.0       0             +7.0       -          0      4,031            25,122  `fast_grade_closure`_
P50    final, ECO, fast            +8.9        0             +9.0       -          0      4,277            27,301  `fast_grade_closure`_
P51    final, ECO                  -0.9        -1.6          +9.7       -          0      4,089            25,245  `fast_grade_closure`_
P52    final, ECO, fast            -3.6        -34.1         +7.1       -          0      4,400            28,081  `fast_grade_closure`_
P53    final, ECO                  +9.9        0             +7.9       -          0      4,087            25,401  `fast_grade_closure`_
P54    final, ECO, fast            +11.3       0             +8.6       -          0      4,273            27,358  `fast_grade_closure`_
P55    final, ECO                  -0.9        -1.6          +9.7       -          0      4,089            25,245  `fast_grade_closure`_
P56    final, ECO, fast            -3.6        -34.1         +7.1       -          0      4,400            28,081  `fast_grade_closure`_
P57    final, ECO                  +9.9        0             +7.9       -          0      4,087            25,401  `fast_grade_closure`_
P58    final, ECO, fast            +11.3       0             +8.6       -          0      4,273            27,358  `fast_grade_closure`_
P59    final, ECO                  +9.9        0             +7.9       -          0      4,087            25,401  `fast_grade_closure`_
P60    final, ECO, fast            -16.0       -836.9        +7.7       -          0      4,419            27,963  `fast_grade_closure`_
P61    final, ECO                  +11.5       0             +5.7       -          0      4,045            25,007  `fast_grade_closure`_
P62    ECO, fast                   -25.1       -             +7.8       -          -      -                -       `fast_grade_closure`_
P63    final, ECO, GDS, fast       +11.3       0             +8.6       -          0      4,273            27,358  `fast_grade_closure`_
P64    final, ECO, GDS, views      +10.8       0             +9.9       -          0      4,116            25,471  `fast_grade_closure`_
P65    final, ECO, GDS, views      +10.5       0             +8.3       -          0      4,100            25,840  `restart_refill_axi_reset`_
P66    final, ECO, GDS, fast       -10.7       -411.5        +9.0       -          0      4,390            27,897  `restart_refill_axi_reset`_
P67    final, ECO, GDS, views      +12.0       0             +9.0       -          0      4,090            25,845  `restart_refill_axi_reset`_
P68    final, ECO, GDS, fast       +0.4        0             +7.6       -          0      -                -       `restart_refill_axi_reset`_
P69    final, ECO, GDS, views      +15.9       0             +9.0       -          0      4,090            25,845  `restart_refill_axi_reset`_
P70    final, ECO, GDS, fast       +0.3        0             +7.6       -          0      4,376            27,628  `restart_refill_axi_reset`_
P71    final, ECO, GDS, fast       +2.2        0             +7.6       -          0      4,376            27,630  `restart_refill_axi_reset`_
P72    final, ECO, GDS, views      +15.5       0             +9.0       -          0      4,082            25,747  `restart_refill_axi_reset`_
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
ended clean, so the cause was not looked for. It is now found and recorded in
`top_placement_overflow`_ (0.382 in P27).

P20 to P27 are release 1.2's layouts. P20 put the 1.1 RTL through the scan
chains ordered by clock tree, with a latch open while the clock is high at the
head of every run: the top's hold buffers fell from 6,702 to 3,168, but the
latch at a tile chain's input missed the functional budget of the scan input
ports. P21 brought the register clock gates and the removals and was stopped
after the clock tree, because every latch input borrowed time and left the
worst slack at zero. P22 used latches open while the clock is low, with the
register file's settings behind one gate, whose tree clocked some of them
120 ps late. P23 left the settings on the free clock, and its tile, shrunk
with its cells, moved the notch's west edge onto a supply strap, which left 30
router violations at the notch pins. P24 kept the tile outline of 1.1. P24 to
P26 put the master copies behind 56 gates, with their roots beside the
register tree's, aimed 20 ps late, and on each reader's gate tap; the update's
paths into them missed setup in each. P27 keeps the master copies on the
free-running tree and is the layout of release run S5, whose top failed the
port registers' distance from their mean (39.6 ps against 34). P28 aimed the
reader gate trees 10 ps early against that, and its top grew to 4,662 um2 of
cells, over the area target, so it was not taken. P29 and P30 redo only the
top's ECO on P27's routed database: P29 takes the last delay buffer out of a
reader gate branch whose port registers lie more than 22 ps after the tree's
mean (reader r2), and P30 also repairs the hold of the paths from ``scan_en``,
which no earlier stage timed; P30 is the layout of release 1.2. The cell area
and count of P29 were not recorded. The slack of P21 is the
clock tree's (latch borrowing), that of P22, P23 and P25 is taken at global
route, and P24 to P26 give the final database after the ECO. The TNS of P24
and its cell area and count were not recorded.

P31 to P38 are release 1.3's layouts, each a final database after the ECO.
P31 is release 1.2's netlist with the floorplan's fix for the cells that no
region took, and its global placement converges (overflow 0.095 against
0.382). P32 adds the spare cells of both levels (779 in the top, 105.2 um2,
included in the table). P33 to P36 change only the clock stage of P30's
build: the balance on legalized positions and the extraction rules' wire
estimates (P33, without a second pass, whose ECO still trimmed reader r2),
the rules for the balance alone (P34, whose repairs saw a tree out of
balance), the second pass (P35, which needed 3,735 hold buffers) and the
rules in the global route stage as well (P36). P37 changes only the top's
grid of P30's build. P38 is all of them together, the layout of release
1.3. P31, P32 and P38 give global placement's overflow, which converged in
each, and P36 and P37 give global route's. P33 to P36 keep P30's placement,
and P37's global placement ended at P30's 0.382.

P39 is release 1.4's layout: P38's routed database with the AXI slave's
ordering change made in metal, in ten spare cells of the west column, with
the 26 nets whose pins changed routed again on M2 to M4 and every other
net's wiring held. No cell is added, removed or moved, so its area and cell
count are P38's, and its flow slack equals P38's (the worst paths lie
elsewhere). Its DRC column is the ECO routing session's; sign-off's ``drc``
of the merged GDS is in S9.

P65 to P70 are release 1.6's layouts, on the RTL that mends the restart, the
refill and the AXI reset; the tiles of T16 and T17 stand. P65 and P66 use
release 1.5's flow, P67 and P68 rebalance the reader branches on the global
routes, and P69 and P70 keep more setup in the ECO and the Vt stage, from the
routed databases of P67 and P68. P71 lets the fast top's ECO spend more area
for slack, from P68's routed database; the standard top's ECO came out the
same. P72, from P69's routed database, takes the last delay buffer out of
reader r2's branch, which lay late on the routed wires, and is the standard
top's layout. The cell area and count of P68 were not recorded.

Sign-off runs
=============

Whole runs of ``make signoff``: both levels rebuilt from a clean checkout, the
sign-off of the tile and then of the top, and every project check on the same
build. From S9 on the run also makes the metal ECO and signs off the ECO'd
top, whose slack the top columns then give (it equals 1.3's top's). From S11
on it lays out and signs off both speed grades. Slack is sign-off's own, at
SS for setup and FF for hold.

=====  ========  =================  =============  =============  =============  ==========================
run    commit    verdict            tile setup ps  top setup ps   top hold ps    record
=====  ========  =================  =============  =============  =============  ==========================
S1     afaefe1   PASS, both levels  +6.113         +2.592         +7.304         `signoff_clean`_
S2     2da0200   PASS, both levels  +6.113         +2.592         +7.304         `signoff_clean`_
                 with --release
S3     e151d4c   PASS, both levels  +6.113         +17.625        +7.899         `signoff_clean`_
                 with --release
S4     a0d18ef   stopped: tile      +7.839         -              -              `signoff_clean`_
                 FAIL on record
S5     277e42d   FAIL at the top    +7.839         +19.298        +4.453         `signoff_clean`_
                 with --release
S6     be5395b   PASS, both levels  +7.839         +20.149        +7.672         `signoff_clean`_
                 with --release
S7     31126ff   PASS, both levels  +11.763        +9.070         +8.857         `signoff_clean`_
                 with --release;
                 mutant-proofs
                 FAIL
S8     263f477   PASS, both levels  +11.763        +9.070         +8.857         `signoff_clean`_
                 with --release
S9     34a08a0   PASS at the tile   +11.763        +9.070         +8.857         `signoff_clean`_
                 and 1.3's top;
                 ECO'd top FAIL
                 on goals
S10    4d0dea7   PASS, tile, 1.3's  +11.763        +9.070         +8.857         `signoff_clean`_
                 top and ECO'd
                 top, with
                 --release
S11    6551b3b   stopped: layout    -              -              -              `signoff_clean`_
                 (a missing rule
                 under make -j)
S12    8b730ed   stopped: tile      +11.268        -              -              `signoff_clean`_
                 FAIL on record
S13    f9bba67   PASS, four levels  +11.268        +7.158         +9.201         `signoff_clean`_
                 with --release;    fast: +14.951  fast: +1.645   fast: +8.707
                 standard, then
                 fast grade
S14    be7444e   PASS, four levels  +11.268        +8.688         +8.791         `signoff_clean`_
                 with --release;    fast: +14.951  fast: +4.923   fast: +7.484
                 port register
                 beyond the
                 release bound
S15    9c0cb46   PASS, four levels  +11.268        +7.844         +8.791         `signoff_clean`_
                 with --release     fast: +14.951  fast: +4.923   fast: +7.484
S16    e9c4c53   PASS, four levels  +11.268        +7.844         +8.791         `signoff_clean`_
                 with --release     fast: +14.951  fast: +4.923   fast: +7.484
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
.. _power_and_cells: power_and_cells.rst
.. _top_port_skew: top_port_skew.rst
.. _top_placement_overflow: top_placement_overflow.rst
.. _spare_cells: spare_cells.rst
.. _top_ir_drop: top_ir_drop.rst
.. _metal_eco: metal_eco.rst
.. _fast_grade_trial: fast_grade_trial.rst
.. _fast_grade_closure: fast_grade_closure.rst
.. _restart_refill_axi_reset: restart_refill_axi_reset.rst
