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
The placed result of the reworked RTL is entered here when it has run.
