=======================================
Top: port registers and the scan enable
=======================================

Release run S5 (commit 277e42d) failed one check of the top, ``clocks``:
sign-off holds every register at a port within 34 ps of the clock tree's mean
arrival, the reference of the port budgets, and 33 of the 250 port registers
on ``clk`` were further off, up to 39.6 ps at SS, 38.6 ps at TT and 37.6 ps
at FF, all of them behind reader r2's clock gate. The same run read the top's
hold in the shift mode at +4.5 ps at FF, under the release's aim of +5 ps.
This record gives the cause of both from S5's build (layout P27) and the ECO
that fixed them (runs P29 and P30).

Where the port registers stood
==============================

Arrival of the port registers against the tree's mean, from sign-off's own
timing of S5 (``sink`` arrivals and ``port_register`` lists of its timing
folder, grouped by the clock gate that each register sits behind), in ps:

==================  ===============  ===============
branch              SS               FF
==================  ===============  ===============
free-running tree   -25.4 to -2.2    -9.6 to -2.6
reader r0 gate      -8.3 to -5.2     -5.7 to +0.2
reader r1 gate      +0.6 to +2.1     +0.3 to +1.5
reader r2 gate      +26.6 to +39.7   +22.7 to +37.6
reader r3 gate      +8.9 to +10.6    +2.6 to +6.7
==================  ===============  ===============

The whole of reader r2's gated branch was late, not a few of its registers:
the mean of its 599 registers stood 26.5 ps after the tree's at SS, and its
57 port registers lie another 7 ps further on, at the far side of the branch.

The tree stage balances each reader's branch on the mean of all its
registers, one delay buffer (about 18 ps at SS) at a time, until the branch
is within 7 ps below the aim, on wires estimated from placement. In P27 it
left reader r2 at 359.3 ps against an aim of 356.9 ps. The branch then moved:

* after the tree stage's own repair and legalization, the same estimate put
  r2's registers at 367.8 ps;
* on the flow's extraction of the routed database they stood 21.5 ps after
  the tree's mean (r0 -3.8, r1 +6.1, r3 +13.4 ps);
* sign-off's extraction put them 26.5 ps after it.

So the branch gained about 20 ps on the others between the balance and
sign-off, where its neighbours moved by under 10 ps either way. Its tap is the
one furthest from its trunk buffer, and a wire that long is where the
estimate and the routed wire part most.

Aiming the reader branches 10 ps early in the tree stage (P28) met timing, but
the paths into the readers then needed more repair and the top grew to
4,662.1 um2 of cells, over the area target. It was not taken.

The fix: a trim on the routed database
======================================

The ECO (``flow/rdc_top/eco.tcl``) now measures, on its extracted wires at SS
and FF, each reader branch's port registers against the mean arrival of every
register on ``clk``. A branch whose latest port register lies more than
22 ps after the mean loses the last delay buffer in front of its tap, if its
earliest port register then stays as far inside the bound; an early branch is
only reported. The 12 ps kept from the 34 ps cover sign-off's extraction,
which read reader r2 7 to 8 ps later than the flow did after the trim, and the
round's own rerouting. The removed buffer's two nets lose their wires and are
routed again in the ECO's first round, with the hold and setup repair of that
round.

On P27's routed database, in the flow's extraction, in ps:

=========  ===============================  ==============================
branch     before, SS / FF                  after, SS / FF
=========  ===============================  ==============================
reader r0  -8.0 to -3.5 / -4.4 to -0.4      -5.8 to -1.3 / -3.2 to +0.8
reader r1  +1.9 to +5.2 / +0.8 to +3.1      +4.1 to +7.4 / +2.1 to +4.3
reader r2  +23.2 to +31.9 / +19.0 to +30.8  +7.7 to +16.5 / +10.4 to +22.2
reader r3  +11.1 to +13.0 / +4.3 to +7.5    +13.2 to +15.2 / +5.5 to +8.7
=========  ===============================  ==============================

One buffer came out, ``clk_tap_gate_r2_buf_A_delay3626``.

The scan enable's hold
======================

The flow reads the functional SDC with ``scan_en`` left free but gives it no
budget, so no stage timed the paths from ``scan_en`` to the flops' scan
enables; only sign-off's shift mode did. In S5 the worst of them held +4.5 ps
at FF (to ``u_reader_r2.u_timing_loop.phase_acc_loop[4]``), where the flow's
extraction reads the same path at +9.0 ps. The trim made it worse: with r2's
branch earlier and the tree's mean 2 ps earlier, sign-off read the shift mode
at +3.2 ps (to ``u_regfile.kg_shift[7]``) in P29.

The ECO now gives ``scan_en`` the shift mode's earliest arrival less 5 ps
before each timing of its rounds, so that repair holds those paths to 10 ps on
the flow's wires. Its paths to the ``axi_clk`` flops are left out of this hold
repair: the repair keeps 20 ps of pin skew between the two clocks, which the
shift mode, with both clocks from the tester, does not have, and the flow read
them 33 ps over their hold at FF on S5's layout.

Results
=======

Sign-off's ``clocks`` and ``slack`` checks alone (``signoff run
signoff/rdc_top.toml --only clocks,slack``) on each layout:

=====  ==============================  ==================  ==========  ===============  ===============
run    ECO                             port skew SS/TT/FF  setup SS    hold FF, func    hold FF, shift
=====  ==============================  ==================  ==========  ===============  ===============
S5     as in release 1.2's first try   39.6/38.6/37.6 ps   +19.3 ps    +11.4 ps         +4.5 ps
P29    with the trim                   24.3/27.5/29.0 ps   +20.1 ps    +7.7 ps          +3.2 ps
P30    with the trim and ``scan_en``   24.3/27.5/29.0 ps   +20.1 ps    +7.7 ps          +7.7 ps
=====  ==============================  ==================  ==========  ===============  ===============

The limit of the port skew is 34 ps at each corner; the ``axi_clk`` port
registers stay within 1.5 ps. P30's top has 29,214 cells on 4,462.3 um2 with
2,887 hold buffers (S5: 29,239 cells, 4,464.1 um2, 2,911 hold buffers). The
functional hold at FF fell from +11.4 to +7.7 ps because the paths out of
reader r2's registers now launch earlier; the ECO repaired them to its aim.

P29 and P30 were built from S5's build folder by ``make`` with only the ECO
changed, so their tiles, synthesis, placement, tree and routing are S5's. The
port skew, slack and cell figures of the release are in ``runs/signoff.csv``
and the README, from the release run.

Release 1.3: the balance corrected at its cause
===============================================

The trim of release 1.2 kept reader r2's port registers inside the limit, but
only by a step of one delay buffer on the routed database, and sign-off still
read them up to 29.0 ps from the mean at FF. For release 1.3 the wire that
moves was sought, and the tree stage was corrected instead. The figures of
this section come from timing the ``clk`` tree pin by pin on each database of
a run: the tree stage's own estimate, the flow's extraction of the routed
database before the ECO and of the final one, and sign-off's SPEF of the final
database read into the same session.

Where the branch moved
----------------------

Reader r2's gate hangs on ``clk_trunk_west_1``, and the wire that feeds that
trunk buffer from ``clk_trunk_west_0`` is where its path changed most between
the balance and sign-off. It is one net of eight loads spread over 143 um of
the western spine, routed mostly on M6. In P30 (SS):

==============================================  ===============  ================
wires                                           trunk wire       r2 gate's clock
==============================================  ===============  ================
tree stage estimate, at r2's balance            15.2 ps          209.3 ps
same estimate, after the stage's legalization   22.1 ps          219.6 ps
flow extraction, routed database                18.6 ps          222.3 ps
sign-off extraction, final database             23.3 ps          212.6 ps
==============================================  ===============  ================

(The final database has one delay buffer fewer on r2, from the trim.) Three
things added up:

* The balance measured each branch once, before legalization and before the
  buffers of the branches after it went onto the same trunk nets. Moving one
  load of the trunk net (the first delay buffer of tile r1_p0's tap) back by
  0.4 um, where it stood before legalization, takes 5.3 ps off the
  estimate at ``clk_trunk_west_1``. Within the tree stage itself reader r2
  went from 357.4 to 367.7 ps at that legalization, where no other branch
  moved by more than 3.3 ps.
* The estimate used the kit's per-length values. Against the routed
  extraction it put the branches' means up to 10.9 ps off (reader r3 +10.9,
  r1 +5.9, r2 +5.4, the free-running tree -4.5).
* Sign-off's extraction reads that trunk wire 4.7 ps slower than the flow's,
  and the latest of reader r2's port registers about 3 ps more. Nothing in
  the flow sees this.

So the branch was not late because of its own tap, which is 3 ps of wire at
the gate, but because of a shared trunk net whose estimate the balance read at
the wrong moment and on the wrong values.

The fix
-------

The tree stage (``flow/rdc_top/clock.tcl``) now legalizes the tree before the
balance and each delay buffer as it goes in, and estimates the wires from the
extraction rules (``set_extraction_rules_file``) instead of the per-length
values. A branch gets buffers while each brings it nearer its aim, so it ends
within half a buffer either way instead of up to 7 ps early or 11 ps late.
Once every branch is done, all are measured again, and a branch that moved
gets a buffer more or loses its last one, until a pass changes nothing. In
P36 reader r2 was balanced at 354.2 ps, read 363.8 ps once the other branches
were done, and lost one of its three buffers in the second pass.

The same rules must serve the repairs. With the rules in the balance only
(P34), repair saw a tree that the per-length values put up to 12 ps out of
balance, and setup ended at -4.6 ps after the ECO. With them in the whole tree
stage (P35), the port registers met the target at sign-off, but the global
route stage, still on the per-length values, put the register gate's branch
38 ps late and tiles up to 31 ps early, where the routed wires have 13 and
7 ps, and its hold repair took the top to 3,735 hold buffers. The global route
stage (``flow/rdc_top/groute.tcl``) therefore reads the rules too (P36).

The ECO's trim is gone. It now reports each reader gate's port registers
against the mean, as before, and prints a warning where they lie more than
16 ps from it on the flow's extraction, which is the 24 ps target less the
7 to 8 ps by which sign-off read reader r2 later than the flow in P30. It
changes nothing: a step of one buffer (18 ps at SS) on the routed database
hides a miss of the tree stage rather than correcting it, and sign-off's
``clocks`` check stays the judge. In P36 it stays silent, with reader r2 at
-4.6 to +13.8 ps.

Two more tries balanced the later passes on global routes made in the tree
stage with the rules, which read the trunk wire and the register gate's long
wire within about 2 ps of the routed extraction. In the first the aim stayed
where the placement estimate had put it, which the global routes read 6 ps
later, so branches up to 8 ps late were left as they were. The second moved
the aim with the registers' mean and still left reader r2's port registers up
to 23.4 ps after the mean at FF on the routed database (21.6 ps in the first,
11.5 ps in P36), which was not explained. Both were dropped.

Per branch, before and after
----------------------------

Mean arrival of each branch's registers after the mean of all 4,814
registers on ``clk``, at SS, in ps:

======================  ===========  ==========  ===========  ===========  ==========  ==========
branch                  P30 tree     P30 routed  P30          P36 tree     P36 routed  P36
                        stage        (flow)      sign-off     stage        (flow)      sign-off
======================  ===========  ==========  ===========  ===========  ==========  ==========
free-running tree       -3.2         -7.7        -5.6         +0.1         +2.4        +2.7
register gate           +0.5         -4.5        +3.0         +6.2         +15.3       +14.8
reader r0 gate          +0.4         -3.9        -3.2         +7.8         +6.0        +3.7
reader r1 gate          +0.1         +6.0        +6.0         +1.4         -2.6        -4.5
reader r2 gate          +16.0        +21.4       +11.0        -2.1         -9.0        -4.7
reader r3 gate          +2.4         +13.3       +13.9        +1.3         +3.0        +2.1
======================  ===========  ==========  ===========  ===========  ==========  ==========

The tree stage columns are its estimate at the end of the stage (per-length
values in P30, rules in P36). P30's sign-off column is after the trim, which
took 17.6 ps off reader r2.

Results
-------

Sign-off's ``clocks`` and ``slack`` checks alone (``signoff run
signoff/rdc_top.toml --only clocks,slack``):

=====  ==================  ==========  ===============  ==============  ============  ===============
run    port skew SS/TT/FF  setup SS    hold FF, func    hold FF, shift  hold buffers  cell area um2
=====  ==================  ==========  ===============  ==============  ============  ===============
P30    24.3/27.5/29.0 ps   +20.1 ps    +7.7 ps          +7.7 ps         2,887         4,462.3
P35    16.2/15.3/19.1 ps   +6.6 ps     +8.8 ps          +8.8 ps         3,735         4,241.7
P36    15.0/13.6/17.0 ps   +19.0 ps    +9.2 ps          +9.2 ps         2,038         3,854.4
=====  ==================  ==========  ===============  ==============  ============  ===============

In P36 the latest port register at SS and TT is the register gate's, and at
FF one of reader r2's::

   port_skew/func/SS/clk 0.014953 ns (at most 0.034), u_regfile.read_local[31]$_DFFE_PP_/CLK at 0.3716, mean 0.3567; 0 of 250 port registers over
   port_skew/func/FF/clk 0.016964 ns (at most 0.034), u_reader_r2.u_gain_loop.vga_code[6]$_DFF_P_/CLK at 0.2274, mean 0.2105; 0 of 250 port registers over

Reader r2's port registers lie from -4.2 to +5.7 ps at SS and from +4.3 to
+16.9 ps at FF, so 17 ps of the 34 stay in hand at the worst corner, and the
ECO's trim took nothing out. The cell area of P35 is the flow's figure of the
final database, and those of P30 and P36 are sign-off's. Most of the 608 um2
and 849 hold buffers that P36 saves came out of the global route stage's
repair, which no longer works on skew that the routed wires don't have. The
ECO's warning, tried on the figures it logged on P30's routed database before
the trim, names reader r2 at SS and FF, and it stays silent on P36.

A second sign-off run on P36 (``--only size,placement,routing,electrical,power,ir``)
passed every check it ran. The block's power at the workload is 154.44 mW
against 157.22 mW in P30 (the top's own logic 22.14 mW against 24.92 mW), and
the top's static drop is 1.13% on VDD and 1.11% on VSS against 1.19% and the
limit of 1.2%. The last netlist of P36 is proved equal to the RTL
(``make equiv-top``), the scan shift passes through all 21 chains of the top
(``make check-scan-top``), ``check-floorplan`` and ``check-vt`` pass (the
top's SLVT share is 14.9% against 21.4%), and the top's Liberty views, written
again from P36 and committed, pass sign-off's ``rebuilt`` check.

On P36's build, flat timing passes in both modes, with setup at +5.61 ps
(from tile r0_p2's gain error detector into reader r0's gain loop) and hold at
+7.27 ps, against +7.27 ps both ways in P30. The clock-pin window is -31.6 to
+47.8 ps on the flow's extraction and -35.1 to +50.6 ps on sign-off's, against
20 ps each side (P30: -67.8 to +42.0 and -66.2 to +48.2 ps).

The other runs, with the flow's figures of the final database: P33 (rules and
legalization, no second pass) left reader r2 up to 23.4 ps after the mean at
FF on the routed database, so the trim still fired. It ended at +8.9 ps of
setup, +7.8 ps of hold and 4,345.4 um2. P34 ended at -4.6 ps of setup
(4,239.8 um2). P33 to P36 were built by ``make`` from P30's build folder, so
their tiles, synthesis and placement are P30's. The hold buffers are the
top's ``hold`` cells in the final netlist.

In the release layout
---------------------

P38 is the layout of release 1.3, with the spare cells and the floorplan's
regions for the loose cells beside this tree stage, and release run S7 built
it again from a clean clone. Sign-off's ``clocks`` check there reads the port
registers at 14.3, 18.0 and 19.8 ps from the mean at SS, TT and FF, all of
them within the 24 ps asked. The ECO took no buffer out. On the flow's
extraction it read reader r2's port registers at +8.1 to +11.3 ps at SS and
+14.0 to +16.2 ps at FF, and warned about FF::

   eco: warning, u_reader_r2 port registers reach +14.0 to +16.2 ps at FF, beyond 16 ps

Reader r2 still comes out late at FF, as the list below expects. Sign-off
read it 3.6 ps later than the flow (19.8 against 16.2 ps), inside the 8 ps
that the warning's threshold allows for. Top setup in S7
is +9.1 ps and hold +8.9 ps, and flat timing +9.83 ps setup and +7.74 ps hold.

Not checked
-----------

Only ``clocks`` and ``slack`` of sign-off ran on P35. On P36 sign-off's DRC,
LVS, antenna, bench, coverage, mutant, equivalence and constraint checks did
not run, nor did the hand-off checks of the views and SDCs or the tile's
sign-off (the tile is unchanged). The placement of release 1.3 (spare cells
and the regions of the eight loose cells) was not tried with this tree stage.
These weaknesses stay:

* Sign-off's extraction still reads the western trunk wire slower than the
  flow's (by 4.7 ps in P30 and 2.7 ps in P36), so reader r2 and the four
  tiles behind ``clk_trunk_west_1`` come out later at sign-off than the flow
  expects. The rules estimate happens to read that wire about as slowly as
  sign-off does (22.2 ps in P36 against 20.7 ps), while the flow's extraction
  reads it faster (18.0 ps).
* The register gate's branch is fed by a 137 um wire from its root at the
  port to its first tree buffer, which the placement estimate reads at
  17.8 ps against 25.0 ps routed, so the branch lies 15 ps late on the routed
  wires of P36. It clocks one port register.
* The balance is made at SS only. Reader r2, with fewer buffers and more wire
  than the other branches, lies about 10 ps later against the mean at FF than
  at SS (-6.7 and +3.0 ps on the flow's extraction of P36).
* The tiles now sit -6 to +11 ps from the registers' mean on the routed wires
  of P36, against +1 to +26 ps in P30, since the tile taps are balanced on the
  same estimate. The paths between the tiles and the top moved with them, and
  flat setup fell from +7.27 to +5.61 ps.
