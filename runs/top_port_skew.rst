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
