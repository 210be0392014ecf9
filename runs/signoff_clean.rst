============================================
Sign-off: clean runs of both levels (S1, S2)
============================================

Until S1 each level had passed a whole sign-off on a commit of its own
(the tile on 463a84f, the top on 5bcaddd), and the tile's run predated five of
its bench runs. S1 is one ``make signoff`` from a fresh clone of commit
afaefe1 with an empty build folder. It rebuilt both levels from synthesis to
GDS and views at 4 threads, ran the tile's and then the top's whole sign-off at
8 threads with ``--record``, and then every project check on the same build.
It took 82 minutes, about 59 of them in the top's sign-off, whose DRC
(59 minutes) and mutants (46) ran beside its other checks.

The limits now hold the frozen outline as a die-area goal at each level, and
the CI's early runs add coverage. Nothing failed, so there was nothing to
burn down::

   SIGNOFF PASS rdc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rdc_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   flat func setup 4.07 ps, hold 7.47 ps
   flat shift setup 2620.16 ps, hold 7.47 ps
   PASS  phase_step.log: loop latency 15 cycles, bound 20
   PASS  make flat-top
   PASS  make check-vt
   PASS  make check-latency
   PASS  make check-four-state
   PASS  make check-scan-tile
   PASS  make check-scan-top
   PASS  make check-floorplan
   PASS  make equiv-tile
   PASS  make equiv-top
   make signoff exit 0

The layout flow is deterministic at a fixed thread count, so the rebuilt
databases equal those of T8 and P12, and the figures equal the earlier runs'
to the last digit. The thin margins came out of the rebuild as they were.

==============================  ==================  ==================
figure                          before (T8, P12)    S1
==============================  ==================  ==================
tile setup at SS                +6.113 ps           +6.113 ps
tile hold at FF                 +8.578 ps           +8.578 ps
top setup at SS                 +2.592 ps           +2.592 ps
top hold at FF                  +7.304 ps           +7.304 ps
tile die area (goal 3,815)      3,814.57 um2        3,814.57 um2
top die area (goal 78,454)      78,453.5 um2        78,453.5 um2
IR drop, tile / top             0.44% / 1.03%       0.44% / 1.03%
power, top with its tiles       177.7 mW            177.7 mW
coverage, lines and branches    top 99.8 / 99.4%    100% / 100% at both levels,
                                                    4 unreachable points excluded
mutants caught, all / control   top 29 of 30 and    top 29 of 30 and 19 of 20,
                                19 of 20            tile 30 of 30 and 19 of 20
==============================  ==================  ==================

The "before" coverage and mutant figures are those of the round of vectors
that landed in commit cfb1e2b, run with ``--only``. The survivors that are
left are answered in `mutant survivors`_.

S2: the release run
===================

S2 repeated the whole ``make signoff`` from a fresh clone of the release
commit 2da0200, which adds the mutant proofs to the project checks, with
``--release`` at both levels in place of ``--record``. The release bars
allow nothing open, and the record check held the figures to
``runs/signoff.csv`` within 2%. No input of the layout changed after S1, and
the figures came out the same::

   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS rdc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  make flat-top
   PASS  make check-vt
   PASS  make check-latency
   PASS  make check-four-state
   PASS  make check-scan-tile
   PASS  make check-scan-top
   PASS  make check-floorplan
   PASS  make equiv-tile
   PASS  make equiv-top
   PASS  make mutant-proofs
   make signoff exit 0

It took 82 minutes. The excerpts in ``runs/signoff/`` are S2's. The tile's
mutant check lists survivor 100 and the top's survivors 17 and 93, as in S1;
``make mutant-proofs`` proved 17 and 93 again in the same run.

S3: the release run of 1.1
==========================

S3 is one ``make signoff`` from a fresh clone of the release commit
``e151d4c``, with an empty build folder, the layout at 4 threads and both
sign-off runs at 8 with ``--release``, and a copy of the locked limits beside
the clone so that ``lock`` ran. It took 79 minutes, 55 of them in the top's
sign-off, whose DRC took 55 minutes and its mutants 42. The layouts are those
of the tile's T8 and the top's P19, rebuilt from the committed files, and the
figures equal those of the record runs that wrote ``runs/signoff.csv`` but for
the top's power::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS rdc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  make flat-top
   PASS  make check-vt
   PASS  make check-latency
   PASS  make check-four-state
   PASS  make check-scan-tile
   PASS  make check-scan-top
   PASS  make check-floorplan
   PASS  make equiv-tile
   PASS  make equiv-top
   PASS  make mutant-proofs
   PASS  make clock-alignment
   PASS  make clock-alignment-signoff
   make signoff exit 0

``rebuilt`` compared each level's LEF and Liberty views with those committed
under ``views/``, which release 1.1 puts under sign-off for the first time.

==============================  ==================  ==================
figure                          S2 (release 1.0)    S3 (release 1.1)
==============================  ==================  ==================
tile setup at SS                +6.113 ps           +6.113 ps
tile hold at FF                 +8.578 ps           +8.578 ps
top setup at SS                 +2.592 ps           +17.625 ps
top hold at FF                  +7.304 ps           +7.899 ps
flat timing, setup / hold       +4.07 / +7.47 ps    +10.15 / +7.99 ps
clock-pin window, flow          -51.1 to +4.1 ps    -39.4 to +36.5 ps
clock-pin window, sign-off's    not measured        -35.4 to +38.5 ps
extraction
top clock skew, sign-off        32.1 ps             74.1 ps (the request
                                                    register's 50 ps lead)
IR drop, tile / top             0.44% / 1.03%       0.44% / 1.00%
power, top with its tiles       177.7 mW            175.2 mW
top cell area                   4,696.5 um2         4,576.7 um2
synthesized cells, top          20,478              20,532
mutants caught, top             29 of 30, 19 of 20  28 of 30, 19 of 20
coverage, lines and branches    100% / 100%         100% / 100%
==============================  ==================  ==================

The top's mutant check lists survivors 8, 18 and 93 of its new draw, and
``make mutant-proofs`` answered each in the same run: 18 and 93 are release
1.0's 17 and 93, proved as before, and 8 is caught by two of the tile's bench
runs. The tile's check lists survivor 100, now proved in four parts by
induction. The record run of the top (``--only``, with ``--record``) gave
176.3 mW against S3's 175.2 mW, within the record check's 2%. It counted each
tile with the 12.66 mW of the tile's release 1.0 sign-off report, which was
still in that build folder, where S3 counts the 12.58 mW of its own tile run:
12 x 0.088 mW is the whole difference.

S4 and S5: the release runs of 1.2
==================================

S4 was one ``make signoff`` from a fresh clone of ``a0d18ef``. It was stopped
once the tile's sign-off had ended on ``record`` alone (cell area, power and
synthesized cells against release 1.1's figures in ``runs/signoff.csv``), and
the top had not finished. The record was renewed by ``--only`` runs with
``--record`` on the layouts of P27; the top's power counts each tile only from
a passing run of the tile, so a whole sign-off of the tile came first.

S5 is one ``make signoff`` from a fresh clone of ``277e42d``, with an empty
build folder, the layout at 4 threads and both sign-off runs at 8 with
``--release``, and a copy of the locked limits beside the clone so that
``lock`` ran. Its DEFs equal those of T13 and P27 byte for byte. The project
checks after the two sign-off runs had not ended when this was written; the
same checks passed on P27's build beforehand (flat timing +7.27 ps, the
clock-pin window -66.7 to +42.1 ps on the flow's extraction, scan shift,
floorplan, Vt mix, loop latency, four-state, equivalence and mutant
proofs)::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  clocks       10 of 10 items passed, 306 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS rdc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   FAIL  clocks       13 of 16 items passed, 1170 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF FAIL rdc_top (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, faults

The tile passed every check. The top failed ``clocks`` only, on the distance
of its port registers from their mean arrival: 39.6 ps at SS, 38.6 ps at TT
and 37.6 ps at FF against 34 ps, with 33 of the 250 port registers over, all
of them latest at ``u_reader_r2.u_gain_loop.vga_code[7]``. The record runs had
not included that group. In release 1.1 the figure was 23.5 ps.

==============================  ==================  ==================
figure                          S3 (release 1.1)    S5 (release 1.2)
==============================  ==================  ==================
tile setup at SS                +6.113 ps           +7.839 ps
tile hold at FF                 +8.578 ps           +7.240 ps
top setup at SS                 +17.625 ps          +19.298 ps
top hold at FF                  +7.899 ps           +4.453 ps (shift
                                                    mode, ``scan_en``)
port registers from their mean  23.5 ps             39.6 ps (limit 34)
IR drop, tile / top             0.44% / 1.00%       0.37% / 1.19%
power, top with its tiles       175.2 mW            157.2 mW
power, one tile                 12.58 mW            11.03 mW
top cell area                   4,576.7 um2         4,464.1 um2
tile cell area                  2,449.3 um2         2,395.9 um2
synthesized cells, tile / top   14,630 / 20,532     14,240 / 20,550
mutants caught, top             28 of 30, 19 of 20  28 of 30, 20 of 20
mutants caught, tile            30 of 30, 19 of 20  30 of 30, 19 of 20
coverage, lines and branches    100% / 100%         tile 99.7% / 97.4%,
                                                    top 99.9% / 98.7%
==============================  ==================  ==================

Coverage falls short of 100% in release 1.2 because a gate makes the hold arm
of its registers' load condition unreachable (the arm is kept, so each
register is correct without its gate), and the exclusions for the removed
saturation are gone with it. The top's mutant check lists survivors 6 and 18
of its new draw; 18 is release 1.0's 17, proved as before, and 6 is proved by
``top-6`` and ``top-6-link`` of ``make mutant-proofs``
(``runs/mutant_survivors.rst``). The tile's check lists survivor 100, proved
in four parts as in release 1.1.

S6: the release run of 1.2
==========================

S6 is one ``make signoff`` from a fresh clone of ``be5395b``, with an empty
build folder, the layout at 4 threads and both sign-off runs at 8 with
``--release``, and a copy of the locked limits beside the clone so that
``lock`` ran. It took 79 minutes. Its tile's DEF equals S5's byte for byte;
its top is S5's with the ECO's trim of reader r2's gate branch and the ECO's
hold repair of the paths from ``scan_en`` (layout P30,
``runs/top_port_skew.rst``). The record check compared each level's figures
with ``runs/signoff.csv``, whose top rows came from ``--only --record`` runs
on P30::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  clocks       10 of 10 items passed, 271 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS rdc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  rebuilt      4 of 4 items passed, 4 s
   PASS  lock         3 of 3 items passed, 4 s
   PASS  clocks       16 of 16 items passed, 908 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, antenna, faults

Every project check of the run passed: ``flat-top``, ``check-vt``,
``check-latency``, ``check-four-state``, ``check-scan-tile``,
``check-scan-top``, ``check-floorplan``, ``equiv-tile``, ``equiv-top``,
``mutant-proofs``, ``clock-alignment`` and ``clock-alignment-signoff``.

==============================  ==================  ==================
figure                          S3 (release 1.1)    S6 (release 1.2)
==============================  ==================  ==================
tile setup at SS                +6.113 ps           +7.839 ps
tile hold at FF                 +8.578 ps           +7.240 ps
top setup at SS                 +17.625 ps          +20.149 ps
top hold at FF                  +7.899 ps           +7.672 ps (both
                                                    modes)
port registers from their mean  23.5 ps             24.3 / 27.5 / 29.0
                                                    ps at SS / TT / FF
                                                    (limit 34)
flat timing, setup / hold       +10.15 / +7.99 ps   +7.27 / +7.27 ps
clock-pin window, sign-off's    -35.4 to +38.5 ps   -66.2 to +48.2 ps
extraction
IR drop, tile / top             0.44% / 1.00%       0.37% / 1.19%
power, top with its tiles       175.2 mW            157.2 mW
power, one tile                 12.58 mW            11.03 mW
top cell area                   4,576.7 um2         4,462.3 um2
tile cell area                  2,449.3 um2         2,395.9 um2
synthesized cells, tile / top   14,630 / 20,532     14,240 / 20,550
mutants caught, top             28 of 30, 19 of 20  28 of 30, 20 of 20
mutants caught, tile            30 of 30, 19 of 20  30 of 30, 19 of 20
coverage, lines and branches    100% / 100%         tile 99.7% / 97.4%,
                                                    top 99.9% / 98.7%
==============================  ==================  ==================

The mutant, coverage and tile figures of S6 equal S5's, since the RTL and the
tile are the same.

What the runs did not check
===========================

DRC ran on 160 of the top's 800 windows and on 36 of the tile's 45, as the
command draws them, and 131,024 markers in 14 rules that stock blocks break
too were not judged at the top (130,319 in 15 rules in S6, and 13,818 in 11
rules at the tile). LVS traced metal and vias to the cells' pins,
because the kit has no LVS deck, and did not look inside the tiles at the
top. IR drop was computed with the supplies fed over every M9 pin shape, not
over real bumps. Power takes its activity from a run without cell delays.
The tile's ``rtl`` check notes that 17 of its 7,406 compare points (Farrow
registers) rest on 20,000 random cycles, not on a proof (16 of 7,415 in S6); the project's own
equivalence of the tile's final netlist (``make equiv-tile``) proved the
whole netlist in the same run.

.. _mutant survivors: mutant_survivors.rst

S7: the first release run of 1.3
================================

S7 is one ``make signoff`` from a fresh clone of ``31126ff``, with an empty
build folder, the layout at 4 threads and both sign-off runs at 8 with
``--release``, and a copy of the locked limits beside the clone. It took 99
minutes, with other runs on the machine. Its DEFs equal those of P38 (tile
T14) byte for byte, and ``runs/signoff.csv`` had been renewed from
``--record`` runs on that build::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS rdc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  clocks       16 of 16 items passed, 1047 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, antenna, faults

Twelve of the thirteen project checks passed: ``flat-top``, ``check-vt``,
``check-latency``, ``check-four-state``, ``check-scan-tile``,
``check-scan-top``, ``check-floorplan``, ``equiv-tile``, ``equiv-top``,
``clock-alignment``, ``clock-alignment-signoff`` and the new ``sim-extra``.
``mutant-proofs`` failed on three of its 20 entries::

   FAIL  top-8-phase0: error: rtl/rdc_top.sv:546 no longer holds 'rdc_tile u_tile_r1_p0 (', expected caught
   FAIL  selftest-top-8-phase0: error: rtl/rdc_top.sv:576 no longer holds 'rdc_tile u_tile_r1_p1 (', expected missed
   FAIL  selftest-top-6-link: error: rtl/rdc_top.sv:467 no longer holds '.tile_phase      (2'd2),', expected different
   17 passed, 3 failed

Each entry edits the RTL at a line number and first checks that the line
still holds the text it expects. The comment added to the top's request
invariants in this release moved those lines down by two, and the entries
were not run again after that change. ``cb4cc3e`` corrects the three numbers,
and ``make mutant-proofs`` then passes all 20 entries on the same RTL. So
``make signoff`` of S7 ended with an error, and release 1.3 needs a second
release run, of ``263f477``, which also corrects the hand-off's Liberty check.

==============================  ====================  ====================
figure                          S6 (release 1.2)      S7 (release 1.3)
==============================  ====================  ====================
tile setup at SS                +7.839 ps             +11.763 ps
tile hold at FF                 +7.240 ps             +6.603 ps
top setup at SS                 +20.149 ps            +9.070 ps
top hold at FF                  +7.672 ps (both       +8.857 ps (both
                                modes)                modes)
port registers from their mean  24.3 / 27.5 / 29.0    14.3 / 18.0 / 19.8
                                ps at SS / TT / FF    ps at SS / TT / FF
flat timing, setup / hold       +7.27 / +7.27 ps      +9.83 / +7.74 ps
clock-pin window, flow's        -67.8 to +42.0 ps     -41.8 to +43.0 ps
extraction
clock-pin window, sign-off's    -66.2 to +48.2 ps     -38.4 to +48.1 ps
extraction
IR drop, tile / top             0.37% / 1.19%         0.37% / 0.61%
power, top with its tiles       157.2 mW              155.1 mW
power, one tile                 11.03 mW              11.07 mW
top cell area (with spares)     4,462.3 um2           3,961.4 um2
tile cell area (with spares)    2,395.9 um2           2,436.6 um2
synthesized cells, tile / top   14,240 / 20,550       14,240 / 20,547
mutants caught, top             28 of 30, 20 of 20    28 of 30, 20 of 20
mutants caught, tile            30 of 30, 19 of 20    30 of 30, 19 of 20
coverage, lines and branches    tile 99.7% / 97.4%,   tile 99.7% / 97.4%,
                                top 99.9% / 98.7%     top 99.9% / 98.7%
==============================  ====================  ====================

S7's spares take 38.5 um2 in each tile and 105.2 um2 in the top, so without
them the cell areas are 2,398.1 and 3,856.2 um2.

S8: the release run of 1.3
==========================

S8 is one ``make signoff`` from a fresh clone of ``263f477``, with an empty
build folder, the layout at 4 threads and both sign-off runs at 8 with
``--release``, and a copy of the locked limits beside the clone. It took 88
minutes. ``263f477`` differs from S7's commit only in records, the
specification's text, the mutant proofs' line numbers and the hand-off's
Liberty check, so its layouts are S7's and every sign-off figure equals S7's
(the table above)::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  lock         3 of 3 items passed, 2 s
   PASS  record       14 of 14 items passed, 0 s
   SIGNOFF PASS rdc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   PASS  rebuilt      4 of 4 items passed, 3 s
   PASS  lock         3 of 3 items passed, 3 s
   PASS  clocks       16 of 16 items passed, 1132 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, antenna, faults

Every one of the thirteen project checks passed: ``flat-top``, ``check-vt``,
``check-latency``, ``check-four-state``, ``check-scan-tile``,
``check-scan-top``, ``check-floorplan``, ``equiv-tile``, ``equiv-top``,
``mutant-proofs`` (20 passed), ``clock-alignment``,
``clock-alignment-signoff`` and ``sim-extra``. ``make signoff`` ended with
exit 0.

S9 and S10: the release runs of 1.4
===================================

Release 1.4 adds the ECO'd top, so ``make signoff`` rebuilds the tile and
1.3's top, makes the metal ECO on that top, runs the three sign-offs (the
tile, 1.3's top, the ECO'd top) and then the project checks of the ECO'd
top. Each run is one ``make signoff`` from a fresh clone with an empty build
folder, the layout at 4 threads and every sign-off at 8 with ``--release``,
and a copy of the locked limits beside the clone.

S9 (``34a08a0``) passed the tile and 1.3's top, and failed the ECO'd top on
one goal::

   SIGNOFF PASS rdc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, antenna, faults
   FAIL  goals        6 of 7 items passed, 0 s
           fail nets_rerouted: 27 (at most 26)
   SIGNOFF FAIL rdc_top_eco (not signed off): 31 passed; failed: goals; not applicable: antenna, faults

The goal held the 26 nets that the ECO routes again. Sign-off counts every
net whose wiring differs from the start database, and the ECO also removes
one net with its wiring, 1.3's read term ``u_axi_slave._0268_``, whose gate
lost its only reader. The mapping therefore touches 27 nets; ``269ed9c``
sets the goal to 27 and has the ECO stage list the removed net. Of the
project checks, ``make sim-extra-eco`` failed: it took each word of the
configuration's plusargs as a run name, so the vectors' folder ran as six
more runs that found no vectors (6 passed, 6 failed). ``4d0dea7`` takes only
the ``+test=`` words. Every other project check passed.

S10 (``4d0dea7``) ended with::

   SIGNOFF PASS rdc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, antenna, faults
   SIGNOFF PASS rdc_top_eco: 32 passed; not applicable: antenna, faults
   PASS  make flat-top-eco
   PASS  make check-vt-eco
   PASS  make check-latency-eco
   PASS  make check-four-state-eco
   PASS  make check-scan-tile-eco
   PASS  make check-scan-top-eco
   PASS  make check-floorplan-eco
   PASS  make equiv-tile-eco
   PASS  make equiv-top-eco
   PASS  make mutant-proofs-eco
   PASS  make clock-alignment-eco
   PASS  make clock-alignment-signoff-eco
   PASS  make sim-extra-eco
   PASS  make eco-diff
   PASS  make eco-diff-selftest
   make signoff exit 0

It took 69 minutes. ``make handoff HANDOFF_TOP=eco``, ``make handoff-check
HANDOFF_TOP=eco`` and ``make handoff-selftest HANDOFF_TOP=eco`` ran on its
build beside its sign-off (``runs/handoff_views.rst``). S10's layouts equal
S9's byte for byte (the three DEFs, netlists and SPEFs), since the two
commits differ only in the goal, the ECO stage's new list and the target.
The tile's and 1.3's top's sign-off figures equal S8's, but for the top's
static drop, 0.659% against S8's 0.61%, with the top's wire length, power
and slacks equal to S8's (``runs/metal_eco.rst``). The 0.61% was a reading
with the tiles counted at 0 mW (``runs/top_ir_drop.rst``, release 1.5).

S11 to S13: the release runs of 1.5
===================================

Release 1.5 builds both grades from one RTL, so ``make signoff`` lays out
the standard and the fast grade side by side, each at 4 threads, then signs
off ``rdc_tile``, ``rdc_top``, ``rdc_tile_1600`` and ``rdc_top_1600`` one
at a time at 8 threads, runs after each grade the project checks that read
its layout, and at the end those that read only the RTL and the bench. Each
run is one ``make signoff THREADS=4 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder and a
copy of the locked files beside it.

S11 (``6551b3b``) stopped at once: with both grades laid out side by side
under ``make -j2``, the placed picture of each top was considered before
placement had written its DEF, which had no rule of its own. ``8b730ed``
gives it one and runs each grade's stages one at a time.

S12 (``8b730ed``) laid out both grades and failed the standard tile on
``record`` alone (``power_mw`` 10.81 against release 1.4's recorded
11.066 mW), since ``runs/signoff.csv`` still held 1.4's figures. It was
stopped there. Whole sign-off runs of the four levels with ``--record`` on
the build of P63 and P64, whose layouts S13 later equalled byte for byte,
each gave SIGNOFF PASS and wrote the new figures (``f9bba67``).

S13 (``f9bba67``) ended with::

   SIGNOFF PASS rdc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  make flat-top (rdc_top)
   PASS  make check-vt (rdc_top)
   PASS  make check-scan-tile (rdc_top)
   PASS  make check-scan-top (rdc_top)
   PASS  make check-floorplan (rdc_top)
   PASS  make equiv-tile (rdc_top)
   PASS  make equiv-top (rdc_top)
   PASS  make clock-alignment (rdc_top)
   PASS  make clock-alignment-signoff (rdc_top)
   SIGNOFF PASS rdc_tile_1600: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rdc_top_1600: 31 passed; not applicable: frozen, antenna, faults
   PASS  make flat-top (rdc_top_1600)
   PASS  make check-vt (rdc_top_1600)
   PASS  make check-scan-tile (rdc_top_1600)
   PASS  make check-scan-top (rdc_top_1600)
   PASS  make check-floorplan (rdc_top_1600)
   PASS  make equiv-tile (rdc_top_1600)
   PASS  make equiv-top (rdc_top_1600)
   PASS  make clock-alignment (rdc_top_1600)
   PASS  make clock-alignment-signoff (rdc_top_1600)
   PASS  make check-dropin (rdc_top_1600)
   PASS  make check-latency
   PASS  make check-four-state
   PASS  make mutant-proofs
   PASS  make sim-extra
   PASS  make sim-gain-late
   make signoff exit 0

``lock``, ``rebuilt`` and ``record`` passed at each of the four levels. It
took 63 minutes. Its sign-off figures are those of ``runs/signoff.csv``, and
its four final DEFs equal those of P63 and P64. ``make handoff`` and ``make
handoff-check`` of both grades ran on its build beside its sign-off and
passed every check (``runs/handoff_views.rst``). The excerpts of its four
sign-off runs are in ``runs/signoff/``.

S14 and S15: the release runs of 1.6
====================================

Both are one ``make signoff THREADS=4 SIGNOFF_THREADS=8
SIGNOFF_FLAGS=--release`` from a fresh clone with an empty build folder and a
copy of the locked files beside it, as for release 1.5.

S14 (``be7444e``) ended with SIGNOFF PASS at all four levels and every
project check passed, in 81 minutes. Its sign-off of the standard top read
reader r2's ``pi_coarse[4]`` port register 28.2 ps after the clock tree's
mean at SS, within sign-off's 34 ps but beyond the release bound of 24 ps,
so it was not taken as the release. The ECO's new step (``6d44907``) takes
that branch's delay buffer out, and a whole sign-off run of ``rdc_top`` with
``--record`` on the result (P72) wrote the new figures (``9c0cb46``).

S15 (``9c0cb46``) ended with::

   SIGNOFF PASS rdc_tile: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rdc_top: 31 passed; not applicable: frozen, antenna, faults
   PASS  make flat-top (rdc_top)
   PASS  make check-vt (rdc_top)
   PASS  make check-scan-tile (rdc_top)
   PASS  make check-scan-top (rdc_top)
   PASS  make check-floorplan (rdc_top)
   PASS  make equiv-tile (rdc_top)
   PASS  make equiv-top (rdc_top)
   PASS  make clock-alignment (rdc_top)
   PASS  make clock-alignment-signoff (rdc_top)
   SIGNOFF PASS rdc_tile_1600: 29 passed; not applicable: frozen, macros, antenna, levels, faults
   SIGNOFF PASS rdc_top_1600: 31 passed; not applicable: frozen, antenna, faults
   PASS  make flat-top (rdc_top_1600)
   PASS  make check-vt (rdc_top_1600)
   PASS  make check-scan-tile (rdc_top_1600)
   PASS  make check-scan-top (rdc_top_1600)
   PASS  make check-floorplan (rdc_top_1600)
   PASS  make equiv-tile (rdc_top_1600)
   PASS  make equiv-top (rdc_top_1600)
   PASS  make clock-alignment (rdc_top_1600)
   PASS  make clock-alignment-signoff (rdc_top_1600)
   PASS  make check-dropin (rdc_top_1600)
   PASS  make check-latency
   PASS  make check-four-state
   PASS  make mutant-proofs
   PASS  make sim-extra
   PASS  make sim-gain-late
   make signoff exit 0

``lock``, ``rebuilt`` and ``record`` passed at each of the four levels. It
took 74 minutes. Its four final DEFs equal those of the development
build: T16 and T17 for the tiles, P72 for the standard top and P71 for the
fast one, so its sign-off figures are those of ``runs/signoff.csv``. The
line ``FAIL rdc_top s1_gain_write`` inside ``make sim-gain-late`` is that
check's own expected failure of the late-gain copy. ``make handoff``,
``make handoff-check`` and ``make handoff-selftest`` of both grades ran on
its build beside its sign-off (``runs/handoff_views.rst``). The excerpts of
its four sign-off runs are in ``runs/signoff/``.

S16: the release run of 1.7
===========================

Release 1.7 (``e9c4c53``) changes only the specification and the ports and
registers. Its release run, made as S15 was, ended with SIGNOFF PASS at
``rdc_tile``, ``rdc_top``, ``rdc_tile_1600`` and ``rdc_top_1600``, with
``lock``, ``rebuilt`` and ``record`` passed at each, and every project check
of both grades and every grade-free check passed, in 65 minutes. Its four
final DEFs equal S15's, so its figures are S15's and the excerpts in
``runs/signoff/`` stand for it too.
