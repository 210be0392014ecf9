=======================================
Paths through gates with a shared input
=======================================

Synthesis maps many small functions onto a larger AND-OR or OR-AND gate
with one net on two of its inputs. Sign-off's timer takes such inputs one at
a time, and at SS it is 7 to 9 ps optimistic on them against a
transistor-level run. The router's timer by default has them switch
together, which lands within 1.3 ps of that run
(``runs/liberty_shared_input``). The floorplan stage of both levels now
swaps every such gate that has a kit twin for the gate of the merged
function (``merge_shared_inputs`` in ``flow/lib/netlist.tcl``). The gates
with one net in two groups of inputs stay, and so does the timers'
disagreement on them. This record lists those gates and the worst paths
through them, timed both ways.

How the paths are timed
=======================

``make shared-input-paths`` loads each level's final database with the
flow's SPEF and the functional SDC (``scan_en`` held at 0), and times setup
at SS and hold at FF in the router's timer, once input by input and once
jointly. For each check and each way it takes the ten worst paths to
distinct endpoints that pass a shared input, and then times each of them the
other way, from the same start, through the shared pins of the same gate, to
the same end. A path meets the margin when both of its slacks are at least
5 ps (``SHARED_INPUT_MARGIN``), and the target fails otherwise. The top is
timed with the tiles as their Liberty views, so each level covers only its
own gates. The target names no flow stage and so never starts a layout run.

Results go to ``build/<level>/reports/``:

==============================  ==================================================
file                            contents
==============================  ==================================================
``shared_input_gates.tsv``      a row for each shared net of each gate, with its
                                pins and the worst setup (SS) and hold (FF) slack
                                through them, both ways
``shared_input_paths.rpt``      the tables below and the worst path of each check
                                in full, both ways
``shared_input_paths.summary``  the verdict line
==============================  ==================================================

The input-by-input figures were checked against OpenSTA in OpenROAD, on the
written netlist with the same SPEF and SDC, for the worst setup and hold path
of each level on release 1.1. They agree within 0.03 ps (tile setup 21.807
against 21.806 ps, top setup 22.158 against 22.13 ps). Switching the router's
timer between the two ways within one session gave the same slacks as a
fresh session for each way.

Release 1.1
===========

On the release 1.1 build (run S3) every path through a shared input keeps
more than 12 ps of setup and 25 ps of hold both ways::

   PASS  shared-input paths rdc_tile: 1394 gates, setup SS worst 21.81 input by input,
         20.32 jointly; hold FF worst 37.29 input by input, 27.62 jointly (ps), 0 paths below 5 ps
   PASS  shared-input paths rdc_top: 997 gates, setup SS worst 22.13 input by input,
         12.64 jointly; hold FF worst 29.30 input by input, 25.92 jointly (ps), 0 paths below 5 ps

The worst paths, slack in ps:

=====  =====  ===========  =========  ====================================================
level  check  input by     jointly    path (start, gate and pin, end)
              input
=====  =====  ===========  =========  ====================================================
tile   setup  21.81        21.45      ``u_eq_stream.phase_zero_q``, ``_25986_/A3``,
                                      correlator first stage ``bit_q``
tile   setup  30.73        20.32      ``u_lms_gradient.sum_q[9][0]``, ``_18788_/C1``,
                                      ``u_lms_gradient.hold_q[9][6]``
tile   hold   37.29        31.70      ``u_lms_gradient.sum_q[8][2]``, ``_19930_/A2``,
                                      the same register
tile   hold   38.29        27.62      ``u_eq_stream.own_history[5][0]``, ``_25683_/A2``,
                                      correlator first stage ``bit_q``
top    setup  22.13        12.64      ``u_reader_r1.u_sync_arbiter.word_metric[0][3]``,
                                      ``u_reader_r1._1197_/A1``,
                                      ``u_reader_r1.u_detector_out.det_sync``
top    hold   29.30        25.92      ``s_axi_awvalid``, ``u_axi_slave._0745_`` (A1, B1),
                                      ``u_axi_slave.write_tile``
=====  =====  ===========  =========  ====================================================

On the worst paths joint timing costs up to 9.5 ps of setup (the top's sync
path) and 10.7 ps of hold (the tile's correlator path). Over every gate of the
per-gate tables the joint slack is the lower one, by 0.1 to 19.0 ps of setup
and 0.05 to 18.4 ps of hold, the largest on OA332x1 and OA331x2 gates whose
paths have slack to spare. No path comes near the margin. The worst path of
each level (+5.7 ps in the tile and +10.2 ps in the top, in the flow's final
reports) therefore passes no gate with a shared input.

The tile with its gates merged
==============================

In the tile the merge replaced 1,035 of the 1,401 gates of the synthesized
netlist and left 366, most of them AO332x1 (168) and AO33x2 (86). The merged
gates take 25.4 um2 more cell area than those they replace, because the kit
has several of the smaller functions only at drive x2 (OA331x1 becomes
OA221x2, for example). Swapped in before the outline is counted, as in the
top, they grew the tile to 46.386 by 83.160 um, beyond the frozen outline
(46.170 by 82.620 um, die area at most 3,815 um2). The merge therefore runs
after the outline is counted, so the outline stays as frozen and the core
holds the extra area at 69.7% utilization.

The tile was then built again through the final stage from the 1.1
synthesized netlist, and sign-off's timing was run on it
(``signoff run signoff/rdc_tile.toml --only timing``):

=================================  ==========  ==================
tile                               1.1 (T8)    gates merged
=================================  ==========  ==================
gates with a shared input, routed  1,394       355
setup, sign-off, func SS (ps)      +6.1        -0.6
hold, sign-off, func FF (ps)       +8.6        +9.1
setup, flow's final report (ps)    +5.7        -1.3
hold, flow's final report (ps)     +8.9        +9.3
cells                              15,897      15,892
cell area (um2)                    2,449.3     2,466.3
SLVT share                         24.5%       21.8%
die (um)                           46.170 by   46.170 by 82.620
                                   82.620
=================================  ==========  ==================

``make equiv-tile`` proved the final netlist equal to the RTL (EQUIVALENT,
exit 0, 16 s). Every timing group of sign-off passed but ``slack``::

   fail setup/func/SS: -0.000649 ns (at least 0), phase_mu[4] to u_farrow.phase_q[4]$_SDFF_PP0_/D;
        1 of 4884 endpoints miss, by 0.000649 ns in all

That path passes no gate that was merged or keeps a shared input. It runs
from the port ``phase_mu[4]`` through the port buffer, one AND2 and two hold
buffers to the Farrow phase register, and held +7.0 ps in T8, next to the
+6.1 ps of ``phase_mu[5]``. In sign-off's report of the new layout the
capture clock arrives 4.0 ps earlier, and the second hold buffer is a BUFx4
of 29.2 ps where T8 had a BUFx2 of 21.1 ps, so the data path is 6.0 ps
longer from the port. The miss comes from the new placement, tree and hold
repair on this port path, which the merge moved, and not from a merged gate.
It is not mended here. Paths through the
remaining gates keep 18.79 ps of setup and 37.44 ps of hold jointly::

   PASS  shared-input paths rdc_tile: 355 gates, setup SS worst 22.67 input by input,
         18.79 jointly; hold FF worst 43.43 input by input, 37.44 jointly (ps), 0 paths below 5 ps

Release 1.2
===========

The trial above cost the tile 17 um2 over the cell area of release 1.1 and
its setup margin, and on the RTL of release 1.2 the merge took the tile from
+7.4 to -0.4 ps of setup in the flow and 38 um2 more cell area (runs T11 and
T12). Every merged gate of this kit is wider than the gate it replaces
(AO22x1 is 0.486 um against AO32x1's 0.432 um), so release 1.2's tile merges
only where the merged gate is no wider, which is none, and keeps every gate
with a shared input. The top merges as before. The paths through the gates
that keep a shared input were timed both ways on the layout of run P27, which
the release run S4 builds again (``make shared-input-paths``, flow's
extraction):

=====  =====  ==============  =========  ==================  ==========
level  check  input by input  jointly    gates               verdict
=====  =====  ==============  =========  ==================  ==========
tile   setup  +9.51 ps        +9.29 ps   1,608               met
tile   hold   +35.33 ps       +24.75 ps  1,608               met
top    setup  +20.68 ps       +20.43 ps  1,047               met
top    hold   +27.69 ps       +24.53 ps  1,047               met
=====  =====  ==============  =========  ==================  ==========

Both ways meet the margin of +5 ps at both levels. The tile's worst setup
path through such a gate has 9.3 ps when its inputs are timed together, so
sign-off's optimism on those gates does not reach the tile's margin.

What was not checked
====================

The shift mode and the TT corner were not timed, and neither were setup at
FF and hold at SS. The paths are timed on the flow's extraction, not on
sign-off's. Only the ten worst paths of each way are timed the other way,
and the per-gate table gives each gate's worst slack but not its path. The
joint figure is the router's model, which was compared with a
transistor-level run for one AO32x1 only. The tile's views were not written
again after the merge, and the top was not rebuilt on them. The target was
seen to fail with the margin raised to 25 ps (5 tile and 10 top paths below
it) and on a build folder without databases.
