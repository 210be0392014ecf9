# Constraints as the layout flow reads them

# The functional SDC with scan_en left free, so that the shift paths get hold repair too.
# Sign-off holds scan_en by case analysis in each mode.
proc read_flow_constraints {sdc} {
  read_sdc $sdc
  unset_case_analysis [get_ports scan_en]
}
