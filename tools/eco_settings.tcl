# Repair settings of the top's ECO rounds, sourced by flow/rdc_top/eco.tcl

# laypnr's repair weighs each step's area against its gain, and at the fast grade's slack
# it took 1% of the period to be worth 2.7% of area (RSZ-9933), so it left paths across
# the die unsized with the die 8,560 um2 short of full. A higher ratio lets the rounds
# size them: on P68's routed database the fast top closed at +2.2 ps in the flow against
# +0.3 ps, sign-off read +4.9 against +4.5 ps, and flat timing across the boundary
# +5.8 against +1.8 ps (pi_delay into tile r3_p2's phase_mu).
set_opt_config -area_per_period 20
