=================
Surviving mutants
=================

The last mutant runs passed at both levels, with three survivors between them.
The tile caught 30 of 30 mutants and 19 of 20 in control logic. The top caught
29 of 30 and 19 of 20. For each survivor we first looked for a legal stimulus
at that level's ports that shows it, and found none. Two are therefore proved
equivalent under the core reset of the specification (*Birchwood-RDC
specification*, section Resets: ``rst_n`` low for at least 16 cycles). The
third has no proof and stays unanswered. No test vectors were added, and the
draw and the RTL are unchanged, so sign-off will still list all three.

=====  ======  ============================  ===========================================  ==================
level  number  place                         mutant                                       answer
=====  ======  ============================  ===========================================  ==================
top    17      rtl/rdc_actuator_ctrl.sv:53   ``refill_count[5]`` stuck at 0 in            proved equivalent
                                             ``refill_count[a] - 6'd1``
top    93      rtl/rdc_sample_stream.sv:66   reset stuck at 0 as the condition of         proved equivalent
                                             ``if (reset)``, in the logic of
                                             ``u_tile_r0_p1.u_interp_stream``
                                             ``.before_history``
tile   100     rtl/rdc_lms_gradient.sv:108   ``restart`` inverted in                      unanswered
                                             ``active_q | restart`` (``active_next``)
=====  ======  ============================  ===========================================  ==================

The proofs run with ``make mutant-proofs`` (``tools/mutant_proofs.py``), which
writes the mutated RTL by ``sed`` at run time. How the miters are built, and
why the equivalence checker serves only survivor 17, is described in *Tools*,
section Mutant proofs.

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
count and the sums in both designs, and a send in progress stops, so we expect
no port to show the mutant. A later first ``lms_restart``, as suggested for a
better test, does not show it either. We simulated the original and the
mutated tile side by side in Verilator, from the flat netlists of the proof
attempt below, for 60,000 cycles with random inputs, a first restart 331 to
2,484 cycles after reset, a second core reset at cycle 30,000 and two clock
stops. Over eight seeds they gave 2,121 to 10,217 valid ``lms_`` words each
and no cycle in which any output differed. This bench is not part of the
project.

That is not a proof, and none was found. The equivalence checker gave no
answer in 300 s. ``pdr`` on the tile miter (1,401 flops, with the gradient's
product stage cut to free values) was still at frame 38 after 1,800 s. The
relation it needs holds only after the first restart, and it spans the 27-bit
sums of all 14 taps. The survivor therefore stays unanswered. The attempt can
be repeated with ``python3 tools/mutant_proofs.py tile-100``.

Runs
====

``make mutant-proofs`` with 4 jobs took under four minutes and ended with
``8 passed, 0 failed``. Each self-test is the same proof with a change that
does alter an output, or with too short a reset, and must end with a
difference. The last two rows were run by name. A run that ends undecided, as
``tile-100`` does, fails.

=========================  ============================  ========  ===============================
proof                      engine or change              time      verdict
=========================  ============================  ========  ===============================
top-17                     equivalence checker           under 1s  equivalent
top-93-stream              ``pdr``, 191 flops            1 s       equivalent
top-93-havoc               ``lcorr``, then ``sat``       107 s     equivalent
top-reset-link             ``pdr``, 13 flops             under 1s  equivalent
selftest-top-17            bit 4 lost instead of bit 5   under 1s  different
selftest-top-93-stream     reset of 8 cycles             under 1s  different, frame 11
selftest-top-93-havoc      values free outside reset     13 s      different, frame 20
selftest-top-reset-link    tile reset one edge later     under 1s  different, frame 2
tile-100                   ``pdr``, 1,401 flops          1,800 s   undecided
selftest-tile-100          ``active_q & restart``        1 s       different, frame 54
=========================  ============================  ========  ===============================

What the proofs leave out
=========================

* In the open-tool proofs both copies start from all zeros, as the sign-off
  tool's own mutant proof does, and then take any inputs until the first
  reset of 16 cycles. Other power-up states are not covered there.
* ``scan_en`` is held at 0, so shift mode is not covered.
* The kit's clock gate is modelled as an enable on the flops behind it. That
  holds because its latch is open while the clock is low and its enable comes
  from flops on the same clock. The gate itself is not checked.
* The tile proofs treat ``tile_phase`` and every other tile input as free on
  every cycle, which is more than the top can drive.
* The claims at the top rest on the module and tile proofs together with the
  proved reset link. No proof was run on the whole top.
