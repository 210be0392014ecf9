================================================
Top: static IR drop (P37) and the tiles' current
================================================

The top's grid has rails on M1 and M2, M5 and M6 straps at a pitch of 5.4 um,
M7 straps every 10.8 um and the M8 and M9 mesh, and sign-off feeds it over the
M9 pin shapes. Release run S6 read the top's static drop at 1.19%, against
1.00% in S3 of release 1.1 and the specification's 1.2% for the top, although
the block's power had fallen by 10%. This record gives where the drop sat, why
it rose, and the grid change of run P37 that takes it to 0.80%. Its last
section gives why release 1.3's top reads 0.66% in release runs S9 and S10,
where the records had 0.61%.

Where the drop sat
==================

S6's own ``ir`` report, and that of S3's layout rebuilt from a fresh clone of
``e151d4c`` (``make THREADS=4``, then ``--only ir``)::

   S3  drop/VDD  1.0016 % (at most 1.2), 7.01 mV at clkbuf_leaf_23_u_reader_r2__0475_ (202.068, 75.87)
   S6  drop/VDD  1.1883 % (at most 1.2), 8.32 mV at clkbuf_leaf_30_u_reader_r2__0475_ (202.068, 75.87)
   S6  drop/VSS  1.0786 % (at most 1.2), 7.55 mV at clkbuf_leaf_30_u_reader_r2__0475_ (202.068, 75.6)

Both peak at the same point: the west end of the rows of column c, the strip
of top logic between the south tile ``u_tile_r3_p2`` and the notch, at y = 70
to 80 um, where the leaf buffers of reader r2's and r3's gate trees drive the
ADC port registers of actuator 1. The spine comes next. The worst drop of
each area, from the ``VDD.voltage.csv`` and ``VSS.voltage.csv`` maps, in mV:

===========================  ===========  ===========  ===========
area                         S3           S6           P37
===========================  ===========  ===========  ===========
column c, VDD / VSS          7.01 / 6.84  8.32 / 7.55  3.24 / 3.01
spine, VDD / VSS             4.95 / 4.97  6.38 / 5.29  5.15 / 5.58
AXI column, VDD / VSS        2.77 / 2.46  2.45 / 3.12  2.64 / 2.62
===========================  ===========  ===========  ===========

Cause
=====

Column c's rows run from x = 201.474 to 207.846 um. The regular M5 pair that
would serve their west part (VSS 201.120 to 201.240 um, VDD 201.312 to
201.432 um) overlaps the halo of ``u_tile_r3_p2``, which reaches 201.426 um,
so pdngen leaves it out along the tile's whole height. The only M5 pair left
in the column is the one at its east side (206.520 to 206.832 um). pdngen
also puts an M7 pair in the middle of the column, off the 10.8 um pitch, with
M6 straps from it to that M5 pair, but the rails still reach M5 only at the
east end, and the cells at the west end are fed along 5.3 um of M1 and M2
rail.

The grid did not change in release 1.2. Every VDD and VSS shape and via of
S3's top equals S6's, at the floorplan and in the final DEF, so neither the
pin keep-outs, which the floorplan makes after the grid, nor the new tile
views touched it. What changed is the load at the weak end. In the rows at
y = 68 to 84 um within 1.6 um of the column's west end, the power stayed
about the same (0.251 mW in S3, 0.247 mW in S6), but S6 puts more of it at
y = 70 to 80 um (0.185 mW in S3, 0.206 mW in S6), as two BUFx12f leaf
buffers at x = 201.6 and 201.8 um (20 uW each) where S3 had one BUFx12f and
three BUFx6f. These buffers come from the clock tree stage and its repair,
which release 1.2 changed, and the column's grid turned their new spread into
1.3 mV more drop. S3's 1.00% came from the same weak spot.

Fix
===

The grid gets one more M5 pair in column c (``flow/rdc_top/pdn.tcl``): VSS
from 203.112 to 203.232 um and VDD from 203.304 to 203.424 um, a third of the
way from the rows' west end to the east pair and a whole number of M5 tracks
from it, so it stands to the M5 tracks as the other straps do. It runs
wherever no tile or notch stops it: through column c and the spine (y = 1.06
to 110.18 um) and across the detector band (194.1 to 197.4 um). The
channel's M6 straps now reach it. No row of column c is now more than
1.9 um from an M5 strap. Nothing else in the grid moved, and the PINS and
BLOCKAGES of P37's DEF equal S6's.

P37 ran the top's flow again from the floorplan with ``make THREADS=4`` on
S6's netlist and tile. The placement moved with the grid, so P37's column c
carries a load nearer S3's than S6's (0.184 mW at y = 70 to 80 um in the same
strip, with one BUFx12f). On about that load the old grid gave 7.01 mV in S3,
and P37 reads 3.24 mV. The worst point is now in the spine just north of
``u_tile_r3_p2``, at a buffer of reader r2's gate tree, where S6's spine had
its worst point too::

   P37  drop/VDD  0.73543 % (at most 1.2), 5.15 mV at clkbuf_2_4__f_u_reader_r2__0475_ (155.25, 85.05)
   P37  drop/VSS  0.797 % (at most 1.2), 5.58 mV at clkbuf_2_4__f_u_reader_r2__0475_ (155.25, 84.78)

Results
=======

Sign-off's checks of the top on each layout (S6 from its release run, P37
from ``--only grid,ir``, ``--only slack,clocks``, ``--only drc`` and
``--only rebuilt``), and the project's own checks on P37's build:

===================================  ======================  ======================
figure                               S6 (P30)                P37
===================================  ======================  ======================
static drop, top, VDD / VSS          1.19% / 1.08%           0.74% / 0.80%
static drop, tile                    0.37%                   0.37% (tile as in S6)
power in the ir check                157.2 mW                155.5 mW
setup at SS                          +20.1 ps                +9.9 ps
hold at FF, both modes               +7.7 ps                 +9.2 ps
port registers, SS / TT / FF         24.3 / 27.5 / 29.0 ps   20.8 / 18.3 / 19.7 ps
flat timing, setup / hold            +7.27 / +7.27 ps        +7.12 / +7.27 ps
``axi_clk`` window, flow extraction  -67.8 to +42.0 ps       -65.7 to +46.4 ps
cells, cell area                     29,214, 4,462.3 um2     27,226, 4,245.2 um2
hold buffers                         2,887                   3,052
router violations                    0                       0
DRC                                  pass                    pass
===================================  ======================  ======================

The port registers' figure is their largest distance from the tree's mean
arrival (limit 34 ps).

``grid``, ``slack`` (36 items) and ``clocks`` (16 items) pass on P37, and so
do ``make equiv-top`` (equivalent), ``make check-scan-top`` (21 chains),
``make flat-top`` and ``make clock-alignment``. The top's Liberty views
changed with the new layout, so ``rebuilt`` failed on them until they were
committed again, and then passed. The top's LEF did not change. DRC ran on 160
of the die's 800 windows and left 130,647 markers in 15 rules that stock
blocks break too (S6: 130,319), which sign-off does not judge. The change adds
only via kinds that every other strap already has (419 via stacks from M2 to
M5 and 44 vias from M5 to M6), none at V6 or above, where the grid's cut
pitches matter. The power of the ir check counts each tile at the 11.03 mW
of its release run and the top's own cells at 23.2 mW (S6: 24.9 mW).

Setup at SS lost 10.3 ps, more than the few ps that a grid change should cost.
Global placement came out as in P30, but detailed placement sees the new
straps, and the difference spread through the placement stage's repair, so
that 8,933 of its 25,750 cells ended elsewhere, all over the die. The worst
path is now a different one: the timing error return from
``u_tile_r3_p0/ted_error[0]`` to
``u_reader_r3.u_timing_loop.integral_term[12]``, +9.9 ps in sign-off and +10.9
ps in the flow. S6's worst path (``u_reader_r1.u_lms_update``, +20.1 ps) read
7.4 ps better in sign-off than the flow's worst, and this one reads about the
same in both. On the flow's extraction the ECO took the routed database from
-4.1 to +10.0 ps (P30: from +4.7 to +12.7 ps), and it did not need to trim a
reader's gate branch this time, since no branch's port registers lay more than
22 ps late. The slack stays above the +5 ps that the release asks for.

In the release layout
=====================

In P38, the layout of release 1.3 with this grid, the spare cells, the
converged placement and the new clock stage, the top's drop was recorded for
release run S7 at 0.61% on VDD (4.28 mV, at a reader r1 gate tree buffer at
(210.5, 107.7) um) and 0.59% on VSS, and the tile's at 0.36% and 0.37%. Column
c is no longer where the worst drop sits. The top's figure is a reading with
no current in the tiles. With the tiles counted, the same layout reads 0.66%
(`1.3's top in S9 and S10`_).

Not checked
===========

The drop is still computed with the supplies fed over every M9 pin shape, not
over real bumps. The rebuilt S3 layout had no tile sign-off run beside it, so
that run counted each tile at 0 mW where S3 counted 12.58 mW. Its figure
equals S3's recorded 1.00% at the same point, so the tiles' current hardly
reaches column c, but that map reads low over the tiles. The grid change was
not tried on S6's placement alone, so P37's figures mix the grid with a new
placement. LVS, antenna, electrical, power as a check and the rest of a whole
sign-off were not run on P37, and the tile was not rebuilt (its DEF equals
S6's).

1.3's top in S9 and S10
=======================

Release runs S9 and S10 read release 1.3's top at 0.659% on VDD and 0.660% on
VSS, with the worst point of each net at a tile instance. The records carried
0.61% and 0.59% from S7 into S8, with the worst point at a reader r1 gate tree
buffer, and put the difference down to the sign-off command's reading. The
layout and the configuration are the same in all of these runs, and the one
input of the ``ir`` check that differs is the tiles' current. The command
gives the 0.61% reading exactly when each of the twelve tiles counts at 0 mW,
and S9 and S10 count each at the 11.07 mW of the tile's own sign-off run. The
top's drop with its tiles is 0.66%, and the ECO'd top of release 1.4 reads
exactly the same.

How the tiles are counted
-------------------------

At the top, sign-off takes each tile's power from the tile's own run, and
only from a run that judged the tile GDS now in the build. Without one, every
tile counts at 0 mW in both ``power`` and ``ir``, the power check says so in
a note and ``levels`` fails (the run on 1.3 rebuilt from ``263f477`` before
its tile was signed off, below)::

   note: the power of rdc_tile is only what Liberty and power.macro_mw state, if anything, so power and IR drop are estimates
   fail rdc_tile: no run of its own has judged this GDS; see 'signoff help levels'

A run of ``--only ir`` prints neither line and passes, so a trial run of the
drop alone gives no sign that the tiles were left out. Note that a tile GDS
written again by ``make`` already counts as another GDS, although it differs
from the judged one only in the dates of its BGNLIB and BGNSTR records.

With the tiles counted, each tile's 15.81 mA on each net is drawn at its 15
M6 supply pins, at the middle of each pin, 4.9 and 5.9 um from the top's
nearest M7 vias (``ir/VDD.current.csv``). On VDD that puts six tile nodes,
from 4.36 to 4.61 mV, above the worst cell of the top's own logic. The top's
own cells hardly feel the tiles' current, because every M9 strap is an ideal
source. The reader r1 buffer reads 4.28 mV without the tiles and 4.32 mV with
them::

   without the tiles  drop/VDD  0.612 % (at most 1.2), 4.28 mV at clkbuf_2_3__f_u_reader_r1__0475_ (210.546, 107.73)
   without the tiles  drop/VSS  0.59257 % (at most 1.2), 4.15 mV at load_slew15985 (155.493, 84.78)
   with the tiles     drop/VDD  0.65886 % (at most 1.2), 4.61 mV at u_tile_r3_p1 (128.925, 43.959)
   with the tiles     drop/VSS  0.65971 % (at most 1.2), 4.62 mV at u_tile_r0_p1 (322.269, 150.129)

The first two lines are S7's recorded figures: 0.61% and 4.28 mV at the same
buffer, and 0.59% on VSS. S7's and S8's own excerpts show the other case, the
power check's note that each tile counts with the 11.07 mW of its own run,
155.08 mW in all, and ``levels`` passing. In the runs below those go with
0.659%. So the 0.61% in the records is most likely the line of a run that had
no tile run for its tile GDS, not the ``ir`` line of S7 or S8 itself. Which
run gave it can't be told, because neither excerpt keeps the ``ir`` items and
the drop is not among the figures that ``runs/signoff.csv`` records.

The inputs compared
-------------------

Between S9's and S10's builds, every input that the top's sign-off lists in
its ``report.json`` is equal, except the two GDS files, which differ in their
dates alone. The activity (``activity/activity.tcl``), the top's power per
instance (``power/instances.tsv``), the tile's power and drop maps, the
``ir`` scripts with their 80,000 instance powers and the voltage maps are
equal byte for byte. The configuration does not change from ``263f477`` to
``4d0dea7``: ``signoff/rdc_top.toml``, ``design.json``, ``designs/`` and the
locked limits are the same, and the only new file under ``signoff/`` is
``rdc_top_eco.toml``. The tile and the top rebuilt from a copy of ``263f477``
on this machine give S10's DEFs, netlists, SPEFs and views byte for byte,
and the views equal those committed in ``263f477``, to which S8's
``rebuilt`` check held its own build. S8's figures line and notes give the
power (155.08 mW, the tiles at 11.07 mW each), the wire length, the slacks
and the 132,057 DRC markers of S10's run of 1.3's top.

Runs
----

Each run was made from a copy of its commit (``git archive``) with the locked
limits of S10 beside it, at ``-j 4``, and wrote to a folder of its own
outside the repository. "S10's build" is a copy of S10's ``build/rdc_tile``,
``build/rdc_top`` and its tile run, equal to S10's inputs by their hashes.

==========================================  ===========================================  ========  ==========  ==========
run                                         folder                                       tiles     VDD         VSS
==========================================  ===========================================  ========  ==========  ==========
S7, as recorded and carried into S8         (build gone)                                 (0 mW)    0.61%       0.59%
S9 (``34a08a0``), 1.3's top                 S9's ``build/signoff/rdc_top``               11.07 mW  0.65886%    0.65971%
S10 (``4d0dea7``), 1.3's top                S10's ``build/signoff/rdc_top``              11.07 mW  0.65886%    0.65971%
ir run on S10's build with 1.4's            ``ir_4d0dea7_cfg_1``                         11.07 mW  0.65886%    0.65971%
configuration
the same run again                          ``ir_4d0dea7_cfg_2``                         11.07 mW  0.65886%    0.65971%
ir run on S10's build with 1.3's            ``ir_263f477_cfg``                           11.07 mW  0.65886%    0.65971%
configuration
1.3 rebuilt from ``263f477``                the copy's ``build/``                        -         -           -
ir run on that rebuild, with S10's tile     ``ir_263f477_own_build``                     0 mW      0.612%      0.59257%
run beside it
levels, power and ir run on the same        ``t1_levels_power_ir_own_build``             0 mW      0.612%      0.59257%
the tile's whole sign-off on the            the copy's ``build/signoff/rdc_tile``        -         0.355%      0.36786%
rebuild
levels, power and ir run on the             ``t2_levels_power_ir_own_build_tile_run``    11.07 mW  0.65886%    0.65971%
rebuild after the tile's sign-off
==========================================  ===========================================  ========  ==========  ==========

S7's tile power is inferred from its figures (above), and the tile's own row
gives the tile's drop. The tile's sign-off on the rebuild ended with ``SIGNOFF
PASS rdc_tile: 29 passed`` and wrote S10's tile drop maps byte for byte. Every
run with the tiles counted wrote S10's voltage maps byte for byte, and the two
runs without them wrote the same maps as each other. The two runs of one
configuration on one build agree exactly, so the command repeats, and the
thread count does not enter (S9 and S10 ran at ``-j 8``, and the solver runs
on one thread).

The commands, from the copy of each commit::

   signoff run signoff/rdc_top.toml --only ir -j 4 -D tile=<S10 build>/rdc_tile -D top=<S10 build>/rdc_top --out <folder>
   make THREADS=4 gds-tile views-tile gds-top views-top
   signoff run signoff/rdc_top.toml --only ir -j 4 --out <folder>
   signoff run signoff/rdc_top.toml --only levels,power,ir -j 4 -v --out <folder>
   signoff run signoff/rdc_tile.toml -j 4

Fix
---

Nothing in the layout or the configuration needs to change. The figure to
hold the ECO'd top against is 1.3's top with its tiles, 0.659% on VDD and
0.660% on VSS, which it meets to the last digit. The 0.61% in the records is
the reading without the tiles. A trial run of the drop must name ``levels``
and ``power`` beside ``ir`` (``--only levels,power,ir``), so that a missing
or stale tile run fails instead of reading low.

Not checked
-----------

S7's and S8's builds are gone, so their own ``ir`` lines could not be read,
and their full runs are taken to have counted the tiles from their power
notes and ``levels`` lines alone. The open tools that sign-off runs print no
version in the excerpts, so a difference in them between S8 and S9 can be
neither shown nor ruled out, but none is needed to explain the two figures.
No whole sign-off of the top was run on the rebuild, only ``levels``,
``power`` and ``ir``. The drop with real bumps is still not computed.
