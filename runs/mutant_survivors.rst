=================
Surviving mutants
=================

The last mutant runs passed at both levels, with three survivors between them.
The tile caught 30 of 30 mutants and 19 of 20 in control logic. The top caught
29 of 30 and 19 of 20. For each survivor we first looked for a legal stimulus
at that level's ports that shows it, and found none. All three are therefore
proved equivalent, the two at the top under the core reset of the
specification (*Birchwood-RDC specification*, section Resets: ``rst_n`` low
for at least 16 cycles) and the tile's after any reset. No test vectors were
added, and the draw and the RTL are unchanged, so sign-off will still list all
three.

=====  ======  ============================  ===========================================  ==================
level  number  place                         mutant                                       answer
=====  ======  ============================  ===========================================  ==================
top    17      rtl/rdc_actuator_ctrl.sv:53   ``refill_count[5]`` stuck at 0 in            proved equivalent
                                             ``refill_count[a] - 6'd1``
top    93      rtl/rdc_sample_stream.sv:66   reset stuck at 0 as the condition of         proved equivalent
                                             ``if (reset)``, in the logic of
                                             ``u_tile_r0_p1.u_interp_stream``
                                             ``.before_history``
tile   100     rtl/rdc_lms_gradient.sv:108   ``restart`` inverted in                      proved equivalent
                                             ``active_q | restart`` (``active_next``)
=====  ======  ============================  ===========================================  ==================

The proofs run with ``make mutant-proofs`` (``tools/mutant_proofs.py``), which
writes the mutated RTL by ``sed`` at run time. How the miters are built, and
why the equivalence checker serves only survivor 17, is described in *Tools*,
section Mutant proofs. The induction proofs of survivor 100 are described
below.

Survivor 17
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

We proved it by induction with the invariant written out, in four parts that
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

Before this, we simulated the original and the mutated tile side by side in
Verilator, from the flat netlists of the whole-tile miter, for 60,000 cycles
with random inputs, a first restart 331 to 2,484 cycles after reset, a second
core reset at cycle 30,000 and two clock stops. Over eight seeds they gave
2,121 to 10,217 valid ``lms_`` words each and no cycle in which any output
differed. That bench is not part of the project.

The equivalence checker gave no answer in 300 s. ``pdr`` on the whole-tile
miter (1,401 flops, with the gradient's product stage cut to free values) was
still at frame 38 after 1,800 s, because the relation it needs holds only
after the first restart and spans the 27-bit sums of all 14 taps. That run
can be repeated with ``python3 tools/mutant_proofs.py tile-100`` and is
expected to stay undecided.

Runs
====

``make mutant-proofs`` with 2 jobs took 9 min 18 s and ended with
``16 passed, 0 failed``. Each self-test of survivors 17 and 93 is the same
proof with a change that does alter an output, or with too short a reset,
and must end with a difference. Those of survivor 100 are listed above. The
last two rows were run by name, in the earlier attempt. A run that ends
undecided, as ``tile-100`` does, fails.

================================  ============================  ========  ===============================
proof                             engine or change              time      verdict
================================  ============================  ========  ===============================
top-17                            equivalence checker           under 1s  equivalent
top-93-stream                     ``pdr``, 191 flops            1 s       equivalent
top-93-havoc                      ``lcorr``, then ``sat``       189 s     equivalent
top-reset-link                    ``pdr``, 13 flops             under 1s  equivalent
tile-100-before-restart           1-step induction              28 s      proved
tile-100-after-restart            1-step induction              41 s      proved
tile-100-link                     1-step induction              24 s      proved
tile-100-outputs                  selections on the tile        2 s       proved
selftest-top-17                   bit 4 lost instead of bit 5   under 1s  different
selftest-top-93-stream            reset of 8 cycles             under 1s  different, frame 11
selftest-top-93-havoc             values free outside reset     18 s      different, frame 20
selftest-top-reset-link           tile reset one edge later     under 1s  different, frame 2
selftest-tile-100-before-restart  bounded, depth 40             124 s     counterexample, step 37
selftest-tile-100-after-restart   bounded, depth 10             26 s      counterexample, step 1
selftest-tile-100-link            bounded, depth 10             22 s      counterexample, step 1
selftest-tile-100-outputs         selections on the tile        2 s       cone check fails
tile-100                          ``pdr``, 1,401 flops          1,800 s   undecided
selftest-tile-100                 ``active_q & restart``        1 s       different, frame 54
================================  ============================  ========  ===============================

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
