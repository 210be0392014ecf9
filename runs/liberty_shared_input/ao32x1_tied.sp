* AO32x1_ASAP7_75t_L at SS, A2 and A3 switched together and one at a time
.include 7nm_SS.pm
.include ao32x1.sp
.temp 100
.param vdd=0.63 rise=67.96p fall=53.61p

vdd vdd 0 {vdd}
vhigh high 0 {vdd}
vlow low 0 0

* Input rises at 1 ns and falls at 3 ns, with the 10-90 slews of the design
vin in 0 pwl(0 0 1n 0 {1n+rise/0.8} {vdd} 3n {vdd} {3n+fall/0.8} 0)

* B1 and B2 both low
xtied00 0 vdd in in high low low tied00 AO32x1_ASAP7_75t_L
xa2_00 0 vdd high in high low low a2_00 AO32x1_ASAP7_75t_L
xa3_00 0 vdd in high high low low a3_00 AO32x1_ASAP7_75t_L

* B1 low, B2 high
xtied01 0 vdd in in high low high tied01 AO32x1_ASAP7_75t_L
xa2_01 0 vdd high in high low high a2_01 AO32x1_ASAP7_75t_L
xa3_01 0 vdd in high high low high a3_01 AO32x1_ASAP7_75t_L

* B1 high, B2 low
xtied10 0 vdd in in high high low tied10 AO32x1_ASAP7_75t_L
xa2_10 0 vdd high in high high low a2_10 AO32x1_ASAP7_75t_L
xa3_10 0 vdd in high high high low a3_10 AO32x1_ASAP7_75t_L

ctied00 tied00 0 0.88f
ca2_00 a2_00 0 0.88f
ca3_00 a3_00 0 0.88f
ctied01 tied01 0 0.88f
ca2_01 a2_01 0 0.88f
ca3_01 a3_01 0 0.88f
ctied10 tied10 0 0.88f
ca2_10 a2_10 0 0.88f
ca3_10 a3_10 0 0.88f

.tran 1p 4n

.control
run
foreach out tied00 a2_00 a3_00 tied01 a2_01 a3_01 tied10 a2_10 a3_10
  meas tran rise_$out trig v(in) val=0.315 rise=1 targ v($out) val=0.315 rise=1
  meas tran fall_$out trig v(in) val=0.315 fall=1 targ v($out) val=0.315 fall=1
end
.endc

.end
