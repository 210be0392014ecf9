# Wire parasitics for estimates before extraction

source $::kit_dir/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops the drop analysis, so they take the
# extraction rules' sheet values.
set_layer_rc -layer M8 -resistance 8.4e-03
set_layer_rc -layer M9 -resistance 8.9e-03

# Clock nets are routed on M4 and M5, so they take M5 rather than the kit's blanket value
# of 51 ohm per um, which overstates the insertion delay of the tree.
set_wire_rc -clock -layer M5
