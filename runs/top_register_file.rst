=========================================
Top: register file writes across the die
=========================================

With the tile's own views (43.4 by 77.2 um) the placed top (run P2) reached
-281 ps, and the clock tree (run P3) -241 ps. Almost every failing endpoint
starts in the register file or the AXI slave and ends in a reader:

::

   u_regfile   -> u_reader_r0    -281.3  130
   u_axi_slave -> u_reader_r0    -200.2   24
   u_axi_slave -> u_regfile      -189.6  300
   u_regfile   -> u_reader_r1    -168.5  130
   u_reader_r2 -> u_reader_r2    -103.0   17

A COEF or FREQ write sent the tap index to the reader, took the master copy
back, merged the byte strobes and sent the merged value to the reader again,
all in the cycle after the AXI request. It also waited for the reader's
combinational acknowledge of the cfg port, and every register's write enable
hung on that acknowledge. The worst path crossed the 230 um between the west
column and reader 0 three times, at 130 to 150 ps a crossing:

::

   u_regfile.write_ack/QN                    0.0   (  6.2, 88.3)
   u_reader_r0._0930_/B                    323.7   (236.6, 88.0)   master copy read
   _3429_/B3                               629.2   (  7.5, 92.9)   back in the register file
   u_reader_r0.u_lms_update.master[9][2]/D 910.0   required 628.7, slack -281.3

Inside the readers, the frequency integrator (``freq - intg`` behind the FREQ
write mux) was built as a 24-bit ripple adder, 740 ps of logic, and missed by
103 ps in R2 and R3. The gain term (three tiles' gain errors summed and
shifted) missed by 93 ps after 150 ps of wire.

The fix is in the RTL and changes nothing at the ports: the write data and
strobes travel with the request and are merged in the reader against its own
copy, the cfg port acknowledge is registered a cycle ahead, the register
address is decoded when the AXI address is captured, and the frequency
integrator is restructured so that its single-cycle update is one fast add.
Result
======

Runs P4 (the committed RTL) and P5 (the rework, commit ``f3adcce``) used the
same flow scripts and the routed tile's views (46.2 by 82.6 um). The baseline
differs from P2 and P3 because the tile grew and the flow moved on meanwhile.

=======  ============  ========  ==========  =========  ==================  ===============  =====
run      stage         WNS ps    TNS ps      hold ps    synthesized cells   top cell area    SLVT
=======  ============  ========  ==========  =========  ==================  ===============  =====
P4       placed        -337.8    -167,663    +7.0       18,224              3,445 um2        14.3%
P4       clock tree    -362.8    -110,530    +2.9       -                   3,810 um2        32.1%
P5       placed        +3.5      0           +7.3       20,490              3,599 um2        16.0%
P5       clock tree    +4.7      0           +4.7       -                   3,855 um2        19.5%
=======  ============  ========  ==========  =========  ==================  ===============  =====

Worst end of each group, after the clock tree:

==================================  ===========  ===========
endpoints                           P4 ps        P5 ps
==================================  ===========  ===========
master copies (LMS update)          -362.8       +4.7
tile cfg port registers             -347.1       +12.0
register file                       -266.0       +69.7
frequency integrator                -184.6       +73.4
tiles' phase_mu, from pi_delay      -14.1        +7.3
gain term, from ged_error           +19.0        +8.6
==================================  ===========  ===========

A write now crosses the die once. The coefficient write into reader 2 still
detours east and back through an inverter that synthesis shared between the
readers, and meets by 17 ps:

::

   u_axi_slave.coef_select[6]/QN                   415.3  (  5.6, 123.7)
   _2545_/Y                                        565.6  (227.7,  96.4)   shared inverter
   u_reader_r2._1102_/Y                            712.2  ( 39.7,  92.1)
   u_reader_r2.u_lms_update.master[2][1]/D         932.1  ( 40.3,  92.6)   slack +17.4

The frequency integrator and the accumulator now subtract their term as its
complement with a carry in, and each ends in a carry network whose nets are
kept, because synthesis otherwise folds the network back into a chain (456 ps
on the integrator). Freq to freq went from 17 cells and 507 ps to 10 cells
and 371 ps of logic, still one cycle. Two shallower forms of the gain term's
sum and shift were tried and dropped, because synthesis's own form was faster.

The rework costs 2,266 synthesized cells (12%) and 154 um2 of placed cells
(4%). The margins after the tree are thin (5 to 9 ps), and the placed slack of
one path moved by up to 40 ps between netlists that differed only slightly.
Nothing has been routed with this RTL yet.
