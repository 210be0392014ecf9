include = "signoff/rdc_top.limits.toml"
design = "design.json"

# axi_clk is clk divided by two outside the block, with rising edges aligned
related_clocks = [["clk", "axi_clk"]]

# The build folders; -D tile=FOLDER or -D top=FOLDER points a trial run at another build
[vars]
tile = "build/rdc_tile"
top = "build/rdc_top"

[files]
synth = "$top/1_synth.v"
def = "$top/6_final.def"
gds = "$top/6_final.gds"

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

# Runs past the bench's limit of twelve, from the same testbench: a batch that ends inside the
# refill (review row G13), one-cycle AXI resets against a waiting tile setting, the
# AXI4-Lite ordering runs (review rows E1 to E3), loop gains written in traffic (review
# row S1), every coefficient of every reader written and read back, the loop terms and
# the sync hold-off across a restart and its refill, and the responses in an AXI reset.
# The bench check runs only the runs of design.json, so these count for coverage and
# mutants alone.
[[extra_bench]]
top = "rdc_top_tb"
files = ["tb/rdc_top_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=g13_refill_batch", "+test=axi_reset_mask", "+test=e1_half_write",
  "+test=e2_coef_read_write", "+test=e3_reset_half_write", "+test=reset_first_access",
  "+test=s1_gain_write", "+test=s4_coef_every_tap", "+test=f1_restart_terms",
  "+test=f2_refill_sync", "+test=f3_axi_reset_valid"]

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

# Released views
# The LEF and the Liberty views handed over are committed under views/, and every build
# must give them again. A change that moves a view commits the new one with it.
[[rebuilt]]
committed = "views/rdc_top.lef"
built = "$top/views/rdc_top.lef"

[[rebuilt]]
committed = "views/rdc_top_*.lib"
built = "$top/views/rdc_top_*.lib"
