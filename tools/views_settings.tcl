# Timer settings for the top's Liberty views, sourced by flow/rdc_top/views.tcl

# laypnr times the inputs of a gate that share one net as switching together, and sign-off
# times them one at a time. We take sign-off's way, or the AXI inputs through AO32x1 cells
# with A2 and A3 on one net come out up to 17.6 ps off the routed timing at SS.
set_joint_inputs 0
