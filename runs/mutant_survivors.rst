=================
Surviving mutants
=================

The mutant runs on the RTL with the request register passed at both levels,
with four survivors between them. The tile caught 30 of 30 mutants and 19 of
20 in control logic, as before. The top caught 28 of 30 and 19 of 20. The
top's draw changed with the RTL, so its numbers changed too. Its survivor 18
is the mutant that the release 1.0 draw numbered 17, and survivor 93 kept its
number. Survivor 8 is new.

Survivor 8 is a mutant inside one tile, and the tile's own bench catches it.
For each of the other three, a legal stimulus at that level's ports that
shows it was looked for first, and none was found, so they are proved
equivalent, the two at the top under the core reset of the specification
(*Birchwood-RDC specification*, section Resets: ``rst_n`` low for at least 16
cycles) and the tile's after any reset. The draw and the RTL are unchanged,
so sign-off will still list all four.

Sign-off's mutant run on the release 1.2 RTL of the top leaves two
survivors. Survivor 18 is the one above, unchanged. Survivor 6 is new and is
proved equivalent under the same reset rule (see Survivor 6 below).

With the extra bench of release 1.3 (``g13_refill_batch`` and
``axi_reset_mask``) on the same RTL, sign-off's mutant check of the top
caught 28 of 30 and 20 of 20 again and left survivors 6 and 18 (18 min with
3 jobs). In this draw sign-off's own proof finds mutant 8 (the flag of
``u_tile_r1_p1``) equivalent, which agrees with the phase 1 runs below.

=====  ======  ============================  ===========================================  =====================
level  number  place                         mutant                                       answer
=====  ======  ============================  ===========================================  =====================
top    8       rtl/rdc_tile.sv:181           ``clk_en_q`` stuck at 1 in ``!clk_en_q``,    caught by the tile
                                             in the logic of                              bench
                                             ``u_tile_r1_p1.lms_armed_q``
top    18      rtl/rdc_actuator_ctrl.sv:53   ``refill_count[5]`` stuck at 0 in            proved equivalent
                                             ``refill_count[a] - 6'd1``
top    93      rtl/rdc_sample_stream.sv:66   reset stuck at 0 as the condition of         proved equivalent
                                             ``if (reset)``, in the logic of
                                             ``u_tile_r0_p1.u_interp_stream``
                                             ``.before_history``
top    6       rtl/rdc_sample_stream.sv:40   ``a_last_q[4]`` stuck at 1, in               proved equivalent
                                             ``u_tile_r0_p2.u_eq_stream``
                                             (release 1.2 draw)
tile   100     rtl/rdc_lms_gradient.sv:108   ``restart`` inverted in                      proved equivalent
                                             ``active_q | restart`` (``active_next``)
=====  ======  ============================  ===========================================  =====================

The proofs and the bench check keep the names they were given for the
release 1.0 draw. ``top-17`` and its self-test answer survivor 18 of the
current draw, the ``top-93-*`` entries survivor 93, and ``top-8`` survivor 8.

The proofs run with ``make mutant-proofs`` (``tools/mutant_proofs.py``), which
writes the mutated RTL by ``sed`` at run time. How the miters are built, and
why the equivalence checker serves only survivor 18, is described in *Tools*,
section Mutant proofs. The induction proofs of survivor 100 are described
below.

Survivor 6
==========

The equalized stream of ``u_tile_r0_p2`` keeps the word two samples before
the newest in ``a_now_q`` or ``a_last_q``, chosen by ``phase_two_q``, which
loads ``tile_phase == 2`` on every datapath edge and has no reset. The top
ties this tile's ``tile_phase`` to 2, so ``a_last_q`` is read only before the
stream's first edge, and the mutant (bit 4 of ``a_last_q`` reading 1) can
change only what that first edge stores. The stored bit then shifts through
``two_before_history`` for five more edges, so the stream's outputs do not
agree from the second edge on, as one might expect, but they do agree from
the seventh.

It is proved in two parts:

``top-6``
   ``rdc_sample_stream`` alone at WIDTH 8 and LENGTH 19 (``SYNC_LEN`` + 3),
   with ``tile_phase`` held at 2 and the bit forced to 1 in the mutated copy.
   Both copies start from any state, not necessarily the same one, and share
   their inputs. ``relative`` agrees on every cycle from the seventh edge on.
   The sixth edge is not enough even without the mutant, because the deepest
   own word is loaded from the shared input only on the seventh.

``top-6-link``
   In ``rdc_top`` with stub tiles, ``u_tile_r0_p2.tile_phase`` is 2 on every
   cycle, and the tile's ``rst_n`` equals the top's ``rst_n`` of two cycles
   before, from the third cycle on.

These reach the ports as follows. A core reset of at least 16 cycles holds
the tile's ``reset_q`` high for at least 16 edges, and the datapath clock
gate is open on all of them, so the stream agrees from the seventh edge of
the first reset at the latest. The stream feeds the detector, which reads
only ``relative[0]`` and ``relative[1]``, and the correlator. Every register
of the correlator (the first stage, ``negated_count_q``, ``fresh_q``,
``sync_hit`` and ``sync_metric``) loads its reset value on each edge with
``reset_q`` high. So when the first reset ends, the two tiles hold the same
state apart from the unread ``a_last_q[4]``, and they stay equal after it.
Before that, only ``sync_hit`` and ``sync_metric`` of this tile can differ.
They go to the sync arbiter of reader 0, whose registers all load their
reset values while ``reset_active`` is high, which is the window in which the
tile's ``rst_n`` is low. Whatever they passed on before the reset is cleared
by the reset of the top's logic, as the specification requires of every
core reset. This last step, and the one through the correlator, were read
from the RTL and were not proved.

The mutant was also tried on the whole tile from zeros, with every tile
output compared after 14 cycles of the first reset, where the top starts to
compare, since the tile sees ``rst_n`` two edges late (``tile-6``, 3,099
flops and 59,870 AND gates). ``pdr`` had no answer after 600 s, and its self-test with
``tile_phase`` 1 was undecided too. These entries run by name only.

Survivor 8
==========

The tile clears ``lms_armed_q`` on every edge where ``clk_en_q`` is low, so
that a batch frozen by a stop is never sent after the clock restarts. The
mutant removes that clear and keeps the flag set through a stop. Exactly
that change (``!clk_en_q`` made ``!1'b1``, in the condition of
``lms_armed_q`` only) was applied to a copy of the RTL, and the tile's bench
runs were made in the simulator, in Verilator as ``sim.mk`` builds them, and
with ``signoff run --only bench`` on the tile. All three gave the same result.
Five of the nine runs fail, each within ten cycles after the clock restarts.

=======================  =========  ============  ===========================================
run                      stop       first fault   first mismatch
=======================  =========  ============  ===========================================
tile_datapath            505-528    cycle 531     ``lms_valid`` expected 0x0 got 0x1, tap 1
tile_datapath_p2         505-528    cycle 531     ``lms_valid`` expected 0x0 got 0x1, tap 1
tile_settings            705-736    cycle 739     ``lms_valid`` expected 0x0 got 0x1, tap 9
tile_lms_saturation      251-258    cycle 261     ``lms_valid`` expected 0x0 got 0x1, tap 3
tile_batch_code          305-376    cycle 386     ``lms_valid`` expected 0x0 got 0x1
=======================  =========  ============  ===========================================

The stop column gives the lines of ``stim.hex`` with ``clk_en`` low. In the
first four runs the stop falls in the middle of a send, and the tile holds
``lms_valid`` through the stop. The original drops the rest of the batch when
the clock restarts, and the mutant goes on sending it (taps 1, 2 and so on in
``tile_datapath``). In ``tile_batch_code`` a batch ends during the refill
after the restart, and the mutant sends it where the original stays at 0.
``tile_workload`` and the three ``tile_farrow`` runs have no stop and pass.
The unmutated copy passes all nine.

The top's bench can't show this mutant, and no stimulus was found at the top
that could. The flag only changes the tile's ``lms_`` outputs, and the top
reads them only in its LMS update. There the valid flag and the tap come from
the reader's phase 0 tile alone, and ``lms_data`` of phases 1 and 2 is used
only with that flag. The three tiles of a reader share ``rst_n``, ``clk_en``
and ``lms_restart``, so from the first reset on the phase 0 tile's
``lms_armed_q`` equals the original's in ``u_tile_r1_p1``. On every edge where
the mutant sends a word that the original would not, the phase 0 tile sends
nothing and the top takes nothing. The refill alone would not hide it. Refill
ends on the edge that sets the top's ``lms_restart`` register, and the tile's
``restart_q`` takes it one edge later, so the words loaded on those two edges
by a send that is still running reach the update with refill already low. That
is why the same mutant in a phase 0 tile could probably be seen at the top,
given a stop that leaves a batch ending about 20 cycles after the restart.
That case was not simulated.

``python3 tools/mutant_proofs.py top-8`` repeats the answer. It applies the
mutation to a copy by ``sed``, runs ``tile_datapath`` and ``tile_settings``
on the original and the mutated copy, and passes only when both runs pass on
the original and both end with an output mismatch on the mutant. Its
self-test runs ``tile_workload``, which has no stop, and must find the mutant
missed.

For release 1.3 the top was simulated with the mutation in one tile. It was
applied to ``u_tile_r1_p0`` alone, through a copy of the module used for
that instance only, because a mutant of the draw lives in one instance and
the phase 0 tile of reader 1 is the one whose flag the update reads in the
reader of the drawn mutant. The runs were made in the simulator on the
original and the mutated copy, the twelve runs of the top bench and the two
of its extra bench. The same change in every phase 0 tile was caught by the
same three runs (cycles 306, 640 and 772) and by ``r6_coef_writes`` (cycle
576).

=======================  ============  ============================================
run                      first fault   first mismatch
=======================  ============  ============================================
r7_batches               cycle 306     ``det_data`` of reader 1
g13_refill_batch         cycle 640     ``det_data`` of reader 1
r5_restart               cycle 775     ``det_data`` of reader 1
=======================  ============  ============================================

The other eleven runs pass on the mutant, and every run passes on the
original. In ``g13_refill_batch`` the stop at line 560 leaves a batch that
ends on f + 23. The mutated tile goes on sending it after the restart, and
its words for taps 8 and 9, loaded on f + 34 and f + 35 with the refill
already over, are taken by the update and written to the coefficients, where
the original sends nothing. ``r7_batches`` and ``r5_restart`` also stop and
restart actuator 0, and their cases were not traced further. So the
reasoning of release 1.1 holds, and a survivor 8 in a phase 0 tile would be
caught at the top by three runs, the new one among them.

With the mutation in ``u_tile_r1_p1``, where the draw puts it, all fourteen
runs pass, as the reasoning above says. ``python3 tools/mutant_proofs.py
top-8-phase0`` repeats the phase 0 case with ``g13_refill_batch`` and
``r7_batches`` on the top bench, and passes only when both pass on the
original and both end with an output mismatch on the mutant. Its self-test
puts the mutation in ``u_tile_r1_p1`` and must find it missed by
``g13_refill_batch``.

Survivor 18
===========

The refill counter starts at 32. With bit 5 lost from the subtraction, 32 steps
to 63 instead of 31, and 63 steps to 30. The counter still reaches 0 in 32
steps and never holds 1 at a different time, so ``refill`` and
``refill_last`` do not change. The equivalence checker proves
``rdc_actuator_ctrl`` against its mutant from a reset of 16 cycles, with the
reset free afterwards and registers not paired one to one. Its verdict lines
are kept in *Tools*, section Mutant proofs.

The link to the top is proved too (``top-reset-link``). In ``rdc_top`` with
stub tiles, ``u_actuator_ctrl.reset_active`` equals ``!rst_n`` of two cycles
before, from the third cycle on.

Survivor 93
===========

In release 1.2 the code that this mutant changed is gone. The older words of
``rdc_sample_stream`` no longer have a reset, so the ``top-93-*`` proofs and
their self-tests were taken out of ``make mutant-proofs``. The record below is
that of release 1.1.

While reset is high, ``b_now_q`` and ``b_last_q`` hold 0, so the mutated
history shifts in zeros and is clear after 10 edges. The tile registers its
``rst_n`` pin once and the stream's reset lasts as long as the pin's, so a
reset of 16 cycles always clears it. The proof comes in three parts. The
first two were run on the whole tile, the third on the top.

``top-93-stream``
   The mutated stream's outputs equal the original's on every edge where the
   stream's reset is low, under the reset rule. ``pdr`` proves it.

``top-93-havoc``
   The tile's outputs do not change when the stream's outputs take any
   values while its reset is high. Latch correspondence merges all 3,877
   flops of the miter, and the check that follows is unsatisfiable.

``top-reset-link``
   In ``rdc_top`` with stub tiles, ``u_tile_r0_p1``'s ``rst_n`` equals the
   top's ``rst_n`` of two cycles before, so the tile sees the same reset rule.

The first two together cover the mutant, since it differs from the original
only in what the stream holds during a reset. The equivalence checker
reported a difference instead, and its trace pulls ``rst_n`` low for a single
tick several times after the first reset, which the specification rules out.

Survivor 100
============

With the inversion the batch counter starts right after reset. The ``lms_``
outputs are driven only while ``lms_armed_q`` is set, and that flag rises on
the edge at which the gradient takes ``lms_restart``. That edge clears the
count and the sums in both designs, and a send in progress stops, so no port
shows the mutant.

One case does differ. The mutant ignores a restart taken while its
``active_q`` is still low, so a restart on the gradient's first edge after
reset would leave it one count behind the original for the rest of the
batch. The tile never does this, because ``restart_q`` is cleared by the same
reset and so is still low on that edge.

Proof
-----

It is proved by induction with the invariant written out, in four parts that
run on their own. The two gradient parts are miters of the original and the
mutated ``rdc_lms_gradient`` alone (``EQ_TAPS`` = 14), which start from any
state. Their product stage is cut, and both copies read the same free
products. That is sound because the stage is one register on the module's
own inputs and reset, so both copies hold the same products from the first
edge on. A monitor follows the gradient's phase on its own clock edges:
reset, waiting for the first restart, and restarted.

``tile-100-before-restart``
   We assume that the restart is low on the first edge after a reset and that
   ``armed`` stays low until the first restart. Then the ``lms_`` outputs of
   both copies are 0 until that restart, and the mutant's ``active_q`` is set
   from the first edge after reset.

``tile-100-after-restart``
   From a restart taken while the mutant's ``active_q`` is set, and with no
   reset after it, the copies agree on ``active_q`` (set in both), the count,
   the length code, ``sending_q``, ``first_q``, ``add_q``, ``end_q``, the 14
   sums and the outputs. During a send they also agree on the send step, and
   on the hold registers once the step is past 0 (at step 0 ``end_q`` is set,
   so both load the same sums). Outside a send the step and the hold registers
   may differ, because they are only read during a send.

``tile-100-link``
   In the tile, with the clock gate taken as an enable, the gradient's
   ``restart`` is low on its first edge after every reset, and its ``armed``
   stays low until its first restart. These are the assumptions of the first
   part. The check reads only nets outside the gradient, so it runs on the
   original tile.

``tile-100-outputs``
   With the gradient left as a black box, the tile holds one instance of it,
   its outputs are exactly the ``lms_`` ports, and no other output and no
   gradient input depends on them. The rest of the tile, and what the
   gradient is fed, are therefore the same in both designs.

The first part covers each reset and the wait that follows it. At the first
restart it hands over a mutant that is already active, as the second part
requires, and the second part then holds until the next reset. Together they
cover every edge after the gradient's first reset, of any length, so this
proof needs no reset rule. The three inductions ran in SymbiYosys with
yices, in ``prove`` mode at depth 1, and in each both the base case and the
induction step passed (``successful proof by k-induction``). Without the
``end_q`` clause the induction step of the second part fails, and the run
ends undecided.

Each part also has a self-test, a change that must give a counterexample from
the initial state:

==================================  ==============================================  ==============
self-test                           change                                          counterexample
==================================  ==============================================  ==============
selftest-tile-100-before-restart    ``armed`` free before the first restart         step 37
selftest-tile-100-after-restart     the mutant may be idle at the restart           step 1
selftest-tile-100-link              ``restart_q`` loaded while in reset             step 1
selftest-tile-100-outputs           ``lms_valid`` fed back into ``restart``         cone check
==================================  ==============================================  ==============

In the first self-test the mutant sends the batch it counted before the
restart, and in the second it falls one count behind.

Earlier attempts
----------------

Before this, the original and the mutated tile were simulated side by side
in Verilator, from the flat netlists of the whole-tile miter, for 60,000
cycles with random inputs, a first restart 331 to 2,484 cycles after reset, a
second core reset at cycle 30,000 and two clock stops. Over eight seeds they
gave 2,121 to 10,217 valid ``lms_`` words each and no cycle in which any
output differed. That bench is not part of the project.

The equivalence checker gave no answer in 300 s. ``pdr`` on the whole-tile
miter (1,401 flops, with the gradient's product stage cut to free values) was
still at frame 38 after 1,800 s, because the relation it needs holds only
after the first restart and spans the 27-bit sums of all 14 taps. That run
can be repeated with ``python3 tools/mutant_proofs.py tile-100`` and is
expected to stay undecided.

Runs
====

``make mutant-proofs`` with 3 jobs, on the RTL with the request register,
took 6 min 51 s and ended with ``18 passed, 0 failed``. Each self-test of
survivors 18 and 93 is the same proof with a change that does alter an
output, or with too short a reset, and must end with a difference. Those of
survivor 100 are listed above, and that of survivor 8 must find the mutant
missed. The rows ``tile-100`` and ``selftest-tile-100`` were run by name, in
the earlier attempt on the release 1.0 RTL, and ``tile-6`` and its self-test
by name on the release 1.2 RTL. A run that ends undecided, as these do, fails.

With the survivor 6 entries added, ``make mutant-proofs THREADS=3`` on the
release 1.2 RTL took 6 min 35 s and ended with ``18 passed, 0 failed``
(the ``top-93-*`` entries are no longer in it). The self-test of ``top-6``
holds ``tile_phase`` at 1, and that of ``top-6-link`` straps
``u_tile_r0_p2`` to phase 1 in ``rdc_top``.

The two ``top-8-phase0`` entries were added in release 1.3 and were run by
name, with 2 jobs, in 10 s together. ``make mutant-proofs`` was not run again
as a whole.

================================  ========  ============================  ========  ===============================
proof                             survivor  engine or change              time      verdict
================================  ========  ============================  ========  ===============================
top-8                             top 8     tile bench, 2 runs            2 s       caught
top-17                            top 18    equivalence checker           1 s       equivalent
top-6                             top 6     10-step induction             3 s       proved
top-6-link                        top 6     ``pdr``, 13 flops             under 1s  equivalent
top-93-stream                     top 93    ``pdr``, 191 flops            1 s       equivalent
top-93-havoc                      top 93    ``lcorr``, then ``sat``       158 s     equivalent
top-reset-link                    top 18,   ``pdr``, 13 flops             under 1s  equivalent
                                  top 93
tile-100-before-restart           tile 100  1-step induction              30 s      proved
tile-100-after-restart            tile 100  1-step induction              40 s      proved
tile-100-link                     tile 100  1-step induction              24 s      proved
tile-100-outputs                  tile 100  selections on the tile        1 s       proved
selftest-top-8                    top 8     ``tile_workload``, no stop    2 s       missed
top-8-phase0                      top 8     top bench, 2 runs             10 s      caught
selftest-top-8-phase0             top 8     mutation in ``u_tile_r1_p1``  10 s      missed
selftest-top-17                   top 18    bit 4 lost instead of bit 5   1 s       different
selftest-top-6                    top 6     ``tile_phase`` 1, depth 10    2 s       counterexample, step 7
selftest-top-6-link               top 6     r0_p2 strapped to phase 1     under 1s  different, frame 0
selftest-top-93-stream            top 93    reset of 8 cycles             under 1s  different, frame 11
selftest-top-93-havoc             top 93    values free outside reset     21 s      different, frame 20
selftest-top-reset-link           top 18,   tile reset one edge later     under 1s  different, frame 2
                                  top 93
selftest-tile-100-before-restart  tile 100  bounded, depth 40             136 s     counterexample, step 37
selftest-tile-100-after-restart   tile 100  bounded, depth 10             29 s      counterexample, step 1
selftest-tile-100-link            tile 100  bounded, depth 10             24 s      counterexample, step 1
selftest-tile-100-outputs         tile 100  selections on the tile        2 s       cone check fails
tile-100                          tile 100  ``pdr``, 1,401 flops          1,800 s   undecided
selftest-tile-100                 tile 100  ``active_q & restart``        1 s       different, frame 54
tile-6                            top 6     ``pdr``, 3,099 flops          600 s     undecided
selftest-tile-6                   top 6     ``tile_phase`` 1              600 s     undecided
================================  ========  ============================  ========  ===============================

What the proofs leave out
=========================

* In the ``pdr`` and ``lcorr`` proofs both copies start from all zeros, as
  the sign-off tool's own mutant proof does, and then take any inputs until
  the first reset of 16 cycles. Other power-up states are not covered there.
  The induction proofs of survivor 100 start from any state.
* ``scan_en`` is held at 0, so shift mode is not covered.
* The kit's clock gate is modelled as an enable on the flops behind it. That
  holds because its latch is open while the clock is low and its enable comes
  from flops on the same clock. The gate itself is not checked.
* The tile proofs treat ``tile_phase`` and every other tile input as free on
  every cycle, which is more than the top can drive.
* The gradient parts of survivor 100 take the products as free values shared
  by both copies. The product stage itself is not in those proofs.
* The claim for survivor 100 rests on four parts joined by the argument
  above. No single proof was run on the whole tile.
* The claims at the top rest on the module and tile proofs together with the
  proved reset link. No proof was run on the whole top.
* The claim that the top can't show survivor 8 in ``u_tile_r1_p1`` rests on
  reading the RTL and the specification, and on the fourteen top runs that
  pass with it in the simulator. No proof was run on it.
* The phase 0 case was simulated with the mutation in ``u_tile_r1_p0`` alone,
  and once in every phase 0 tile. The tiles of other readers one at a time,
  and the whole draw with the extra bench, were not run.
* For survivor 6, the step from the stream to the top's ports (the
  correlator and the sync arbiter load their reset values through the first
  reset, and the top's logic forgets what the arbiter passed on before it)
  rests on reading the RTL. The whole-tile proof was undecided and no proof
  was run on the top with the mutated tile.
* ``top-6`` compares the stream's outputs from its seventh edge on. It says
  nothing about the outputs before that edge, which the argument above
  places inside the first reset.
* ``top-8`` runs the tile bench in the simulator only. The Verilator runs of
  ``sim.mk`` and the tile's ``signoff run --only bench`` gave the same five
  failures once, and are not repeated by ``make mutant-proofs``.
* ``top-8`` rests on the committed vectors of ``tile_datapath`` and
  ``tile_settings``. If the vectors are written again and a stop no longer
  meets a send, the mutant passes those runs and the entry fails.
* ``top-8-phase0`` rests the same way on the vectors of ``g13_refill_batch``
  and ``r7_batches``. The generator checks that the stops of
  ``g13_refill_batch`` still leave a batch ending on f + 23 and f + 31.

Release 1.4: the ECO'd top
==========================

The ECO's sign-off configuration draws the same mutants as 1.3's, with the
patched slave's line numbers. In release run S10 sign-off's mutant check of
the ECO'd top caught 27 of 30 and 20 of 20 (bars 26 and 14), with survivors
6, 8 and 18. Survivors 6 and 18 are 1.3's. Survivor 8, the flag of
``u_tile_r1_p1``, is the mutant that 1.3's configuration proves equivalent
in the same run, where the sign-off command's proof of it and a stricter
second proof each end with the property proved in under a second. In the
ECO configuration the first of those proofs stopped at the command's time
limit without an answer, the second was not run, and the mutant is listed as
surviving. The ECO does not touch the tiles, so 1.3's answer holds, and
``make mutant-proofs-eco``, the same entries run on the patched copy, gave
``top-8`` and ``top-8-phase0`` as caught and every other entry and
self-test as in 1.3, 20 passed.

Release 1.5: one source, two grades
===================================

Release 1.5 changes the top's RTL (the ordering change, the retimed error
return, the master copies' clock gates and the three-operand adders), so the
top's draw changed. Sign-off's first mutant run of the new RTL, before the
run below existed, left survivors 6, 20 and 92. Survivor 92 is new: the
coefficient write term stuck at 0 in the clock gate enable of reader 3's tap
9, so a register write to that tap would not reach its master copy. No run
wrote that tap and read it back without an LMS update of it. The run
``s4_coef_every_tap`` now writes every coefficient of every reader, some in
one byte lane, and reads all back with the LMS off. It fails on a copy with
that mutant (``det_data`` at cycle 655, where the byte-lane write merges with
the stale master copy) and on one with the same fault on tap 10
(``s_axi_rdata`` at cycle 1078), and passes on the RTL.

With it in the top's extra bench, the whole sign-off runs of the four levels
with ``--record`` (on the build of P63 and P64) gave the same draw at both
grades, since the grades share the RTL and the bench: the top caught 28 of
30 and, with the extra bench, 20 of 20 (19 of 20 by the design's own bench
alone, which is what binds at a release; the bars are 26 and 14), with
survivors 6 (``a_last_q[4]`` stuck at 1) and 20, which is 1.3's survivor 18
(``refill_count[5]`` stuck at 0) renumbered. Both are proved equivalent by
their entries of ``make mutant-proofs``, which passed 20 of 20 on the new
RTL. The tile's RTL is unchanged, and its draw and survivor 100 are as
before, at both grades.

Release 1.6: the restart, refill and AXI reset mends
====================================================

Release 1.6 changes the top's RTL (the loop terms' enables, the sync
arbiter's hold-off in the refill, and BVALID and RVALID in an AXI reset).
The whole sign-off run of ``rdc_top`` with ``--record`` on P72, which counts
the extra bench, caught 29 of 30 and 20 of 20; the release run S15, which
counts the design's bench alone, caught 29 of 30 and 19 of 20. The one
survivor of the whole draw is 20 (``refill_count[5]`` stuck at 0), which
``make mutant-proofs`` proves equivalent (passed in S15). The control
survivor of the design's bench alone is 92 (the coefficient write term stuck
at 0 in reader 3's tap 9 clock gate), which the extra bench's
``s4_coef_every_tap`` catches, as in release 1.5. Mutant 6 (``a_last_q[4]``
stuck at 1), a survivor of release 1.5, is one of the three that sign-off
itself proves equivalent in this draw (``mutants.csv`` of the run). The
tile's RTL is unchanged, and its draw is as before.
