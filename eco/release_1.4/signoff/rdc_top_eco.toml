# Release 1.4: 1.3's top with the AXI slave's ordering change made in metal only. The
# patched RTL, bench and vectors are the copy that make builds from eco/.
include = "signoff/rdc_top.limits.toml"
design = "eco/design.json"

# axi_clk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# The build folders: the tile, 1.3's top and the ECO'd top
[vars]
tile = "build/rdc_tile"
top = "build/rdc_top"
eco = "build/rdc_top_eco"
src = "build/eco/src"

# The reference for equivalence is the patched RTL's own synthesis
[files]
synth = "$eco/1_synth.v"
def = "$eco/6_final.def"
gds = "$eco/6_final.gds"

# Only the changed nets are routed again, on M1 to M4, and every cell stays as 1.3 placed it
[frozen]
start = "$top/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
reason = "release 1.4 is a metal-only change of 1.3's routed top with its spare cells"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# The nets whose wiring the change touches: the 26 that the ECO stage routes again
# (eco_nets.txt) and 1.3's read-term net, removed with its wiring when its gate lost its
# one reader (reports/eco_removed_nets.txt)
[[goal]]
figure = "nets_rerouted"
max = 27

# Drivers and loads of every port. The clocks come from stronger buffers.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "axi_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5

# Budgets that the specification leaves to the block
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.340]

# The scan ports carry nothing while scan_en is low
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.100]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.100]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[mode]]
name = "func"
sdc = ["constraints/rdc_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_top_shift.sdc"]

# Runs past the bench's limit of twelve, from the same testbench: 1.3's two extra runs and
# the runs of the ordering change (review rows E1 to E3). The bench check runs only the runs
# of the design file, so these count for coverage and mutants alone.
[[extra_bench]]
top = "rdc_top_tb"
files = ["$src/tb/rdc_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=g13_refill_batch +cases=build/eco/src/tests/cases", "+test=axi_reset_mask +cases=build/eco/src/tests/cases",
  "+test=e1_half_write +cases=build/eco/src/tests/cases", "+test=e2_coef_read_write +cases=build/eco/src/tests/cases",
  "+test=e3_reset_half_write +cases=build/eco/src/tests/cases", "+test=reset_first_access +cases=build/eco/src/tests/cases"]

# Twelve placed copies of the hardened tile
[[macro]]
name = "rdc_tile"
lef = "$tile/views/rdc_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/views/rdc_tile_SS.lib", typical = "$tile/views/rdc_tile_TT.lib", fast = "$tile/views/rdc_tile_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains stitched by placement"

# Every register is one 32-bit word, so the byte offset within a word and the protection type
# are not decoded
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot", "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "the interface ignores the protection type and the byte offset, as the register map specifies"

# Lock-up latches where a scan chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "the layout flow puts a lock-up latch, open while its clock is low, between two runs of a scan chain on different clock trees; it only passes shift data"

# Released views of the ECO'd top. The LEF and the SDCs stay 1.3's.
[[rebuilt]]
committed = "views/rdc_top_eco/rdc_top_*.lib"
built = "$eco/views/rdc_top_*.lib"

[[rebuilt]]
committed = "views/rdc_top_eco/6_final.v"
built = "$eco/6_final.v"
