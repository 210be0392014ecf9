# Notch clearance
# The analog front end abuts both inner edges of the notch. Every shape of ours keeps half
# of its layer's minimum spacing from them (the technology LEF's for metals), and the front
# end keeps the other half. Cell layers, implants among them, keep half of the well's
# vertical spacing of 108 nm, the widest of their rules.
set notch_clearance [dict create M1 0.009 M2 0.009 M3 0.009 M4 0.012 M5 0.012 \
  M6 0.016 M7 0.016 M8 0.020 M9 0.020]
set notch_cell_clearance 0.054

proc notch_clearance_of {layer} {
  if {[dict exists $::notch_clearance $layer]} {
    return [dict get $::notch_clearance $layer]
  }
  return $::notch_cell_clearance
}

# The router keeps its wires a spacing away from an obstruction, and on M4 to M7 that is
# the wide-metal spacing of 72 nm, because an obstruction counts as wide metal. Each
# layer's obstruction over the notch therefore stands back from the notch edges by that
# spacing less the clearance, which holds wire ends and the pins at the clearance.
set notch_obstruction_gap [dict create M1 0.009 M2 0.009 M3 0.009 M4 0.060 M5 0.060 \
  M6 0.056 M7 0.056 M8 0.020 M9 0.020]
