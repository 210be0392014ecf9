=======================================
Both grades: closure of release 1.5
=======================================

After the trial (``runs/fast_grade_trial.rst``) the four changes that the
plan names were made in the RTL and the flow, and both grades were laid out
side by side from the same commit, each level in a few minutes. Each run
below was judged at global route first; a detailed route followed only
without overflow beyond a few edges and with timing near met. Figures are the
flow's own at SS (setup) and FF (hold), with sign-off's timing alone
(``--only timing``) where the table says so.

What each change did
====================

Merging the ECO and the first attempt (P41 to P43). With the ordering change
in the RTL, synthesis kept an OR gate inside a reader's clock gate module, and
the ECO stage took it for the gate and stopped (P41); it now counts only ICG
cells. The first fast top with S1, S4 and S2 (P42) read -35.3 ps at global
route with a TNS of -1,477 ps, and its detailed route was stopped when it
still had 195 violations after 14 passes. The global route showed four
causes:

* the three-tile error sum was a ripple of ten full adders (420 ps of the
  error-return cycle);
* each master copy flop kept a load-enable mux in front of its D input
  behind its new clock gate, which lengthened the coefficient write and the
  update into it (-30 ps each);
* the read stage's output inverter stayed in the reader, so the crossing
  went to the reader and back (313 ps of wire, -16.8 ps);
* the phase fan-out and the ``pi_delay`` path to the tiles' ``phase_mu``.

The fixes went in together (P44, P45): a carry-save row and a kept Sklansky
network for both loops' error sums, no enable behind the master copies'
gates, and the inverter with its register in the AXI column. The fast top
then read -2.6 ps at global route, and routed to -6.1 ps on the update into
the master copies (one-hot master read, 21-bit three-operand add,
saturation). The same adder took that add (P46), and the fast top routed to
+10.3 ps.

The clock tree (P47 to P59). Sign-off read the paths from the request
register into the read stages 13.7 to 15.6 ps below the flow's extraction
(P48, P50: +12.9 ps in the flow, -2.7 ps at sign-off), so the read stages got
a tree of their own that arrives 25 ps after the aim; their only loads are
the slave's flops, which the crossing gives a whole period. Balancing a
reader's branch on its port registers instead of its mean moved them by
2 ps and left other leaves of reader r1's tree 56 ps late, and was dropped.
The master copies' gates behave differently in the two grades, because the
update into them starts in the reader's gated tree and leaves for the
settings port on the free one:

==========================================  ==========================  ==========================
master copy gates on                        standard grade (680 ps)     fast grade (625 ps)
==========================================  ==========================  ==========================
the register gates' root at the port        -0.9 ps (P51, P55)          +11.3 ps (P54, P58)
roots by reader on the trunk                +9.9 ps (P53, P57)          -3.6 ps (P52, P56)
==========================================  ==========================  ==========================

So each grade keeps the one that closes (``flow/rdc_top/clock.tcl``).

The read stage's input logic (P59 to P64). The standard top's sign-off read
the reset and select paths into the read stages at -2.6 ps (P59): their
logic stayed in the reader, so the request register's select and the reset
pipeline's reset went out and back. With that logic (up to four levels that
feed nothing else) in the column, the standard top closed (P61, P64). In the
fast grade the same move reshaped the tree and the update into reader r3's
master copies missed by 16 ps (P60), and a read-stage lag of 40 ps left
-25 ps (P62), so the fast grade keeps P58. P61's sign-off also showed a
request register flop at the head of chain 16, 45 ps before the tree's mean
(a chain's ends are port registers in the functional mode); chains now start
and end outside the trees clocked apart (P63, P64). P63 equals P58 byte for
byte.

Flat timing. In P48 the chain end ``scan_out[14]`` from a far tile kept
+1.0 ps in flat timing, where the top's own timing read it some 30 ps better:
the flat session counts the port budgets from the mean arrival of every
register, tiles included, 31 ps before the top's own. The ECO and Vt stages
now time the tiles' chain ends with that difference added. The same offset
makes the top's own port paths read worse flat than in the top's sign-off
(``pi_coarse[7]`` -17.8 ps flat in P58), so the flat check judges the paths
across the boundary, its target, and prints the rest.

Runs
====

=====  ======  ===============================================  ==========  =========  ========  ======  =====
run    grade   change                                           setup ps    hold ps    area um2  cells   SLVT
=====  ======  ===============================================  ==========  =========  ========  ======  =====
T16    fast    tile, S3 and the Vt stage                        +12.0       +7.9       2,501.6   16,185  11.6%
T17    std     tile, the Vt stage                               +10.0       +7.0       2,436.6   15,471  7.5%
P41    std     ordering RTL, read stages in the column          -3.1 (GR)   +3.5       -         26,460  -
P42    fast    S1, S4, S2                                       -35.3 (GR)  +6.8       4,581.5   29,791  29.0%
P43    std     S1, S4, S2                                       +11.8       +8.0       4,217.2   27,075  24.2%
P44    fast    error sums, no enable, inverter, Vt stage        -6.1        +7.6       4,035.1   25,820  11.8%
P45    std     as P44                                           +12.0       +8.9       4,053.8   25,214  4.4%
P46    fast    update add by the same adder                     +10.3       +8.1       4,100.4   25,426  7.8%
P47    std     reader branches on their port registers          +12.0       +7.0       4,030.8   25,122  5.4%
P48    fast    as P47                                           +8.6        +9.0       4,270.0   27,231  9.2%
P50    fast    ECO margins by grade, chain ends                 +8.9        +9.0       4,277.0   27,301  9.4%
P51    std     read-stage tree 25 ps late                       -0.9        +9.7       4,088.5   25,245  4.3%
P52    fast    master gates on roots by reader                  -3.6        +7.1       4,400.4   28,081  11.1%
P53    std     as P52                                           +9.9        +7.9       4,087.2   25,401  6.0%
P54    fast    reader branches on their mean, shared root       +11.3       +8.6       4,272.5   27,358  8.5%
P58    fast    master gate roots chosen by grade                +11.3       +8.6       4,272.5   27,358  8.5%
P60    fast    read-stage input logic in the column             -16.0       +7.7       4,418.5   27,963  12.9%
P61    std     as P60                                           +11.5       +5.7       4,044.7   25,007  5.0%
P62    fast    read-stage tree 40 ps late                       -25.1 (R)   -          -         -       -
P63    fast    chains outside the trees clocked apart           +11.3       +8.6       4,272.5   27,358  8.5%
P64    std     as P63, read-stage input logic in the column     +10.8       +9.9       4,115.9   25,471  3.5%
=====  ======  ===============================================  ==========  =========  ========  ======  =====

(GR) at global route, (R) on the routed database before the ECO, which
stayed there; P49 is P47 with the ECO's margins by grade, and P55 to P57 and
P59 repeat P51 to P53 exactly.

Sign-off's timing alone on the closing layouts:

=====  ==========  =========  ===============  ====================================================
run    setup SS    hold FF    port registers   worst paths
=====  ==========  =========  ===============  ====================================================
P50    -2.7 ps     -          -                request register to reader r0's read stage
P58    +1.6 ps     +8.7 ps    24.0 ps at FF    reset and select into reader r0's read stage,
                                               ``port_busy`` to the register file (+4.3 ps)
P59    -2.6 ps     -          -                reset into reader r0's read stage
P61    +0.3 ps     +5.7 ps    45.2 ps (fail)   a request register flop heading chain 16
P64    +7.2 ps     +9.2 ps    18.6 ps at FF    -
=====  ==========  =========  ===============  ====================================================

The fast grade's setup at sign-off stays under its +5 ps target after three
attempts on its limiting paths, the paths into the read stages from the
request register and the reset pipeline, across the die and back (a tree
25 ps late, 40 ps late, and the logic moved into the column). Their cause is
that sign-off's extraction reads these long wires 10 to 16 ps slower than
the flow's; the release run gives the figures that stand.
