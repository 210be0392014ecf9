=====================
Tile: the phase strap
=====================

The first placed tile (run T1) missed by 220 ps, with 510 failing endpoints.
All of the worst ones started at the strap ``tile_phase``:

::

   Startpoint: tile_phase[0] (input port clocked by clk)
   Endpoint: u_correlator.middle_q[0][1]$_SDFF_PP0_
    408.00  408.00 v input external delay
     ... OR2x6, AO22x2, XNOR2x2, 4 x FAx1, NOR2x1 ...
            852.85   data arrival time
            633.00   data required time
           -219.85   slack (VIOLATED)

The strap selects stream words in front of the FIR and correlator adder trees,
and the 60% input budget of every tile input left it 272 ps. The strap is
tied at the top and never changes, so run T2 first gave its paths a second
cycle by a multicycle exception. The cleaner fix then went into the RTL: the
tile registers ``tile_phase`` like every other input, and the exception was
removed (commit ``67446ba``).

With the strap set aside, the same database showed register-to-register
misses of -113 ps (LMS error digits), -79 ps (``sync_hit``) and -51 ps (FIR
output copy), because repair had spent its effort on the strap. They closed in
run T2 without an RTL change.

=======  ========  ==========  =========
run      WNS ps    TNS ps      failing
=======  ========  ==========  =========
T1       -219.9    -74,938     510
T2       +23.9     0           0
=======  ========  ==========  =========
