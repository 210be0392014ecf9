# Tile of the 1.6 GHz grade: the same partition, placed twelve times in rdc_top_1600
include = "signoff/rdc_tile_1600.limits.toml"
design = "designs/rdc_tile_1600.json"

[files]
synth = "build/rdc_tile_1600/1_synth.v"
def = "build/rdc_tile_1600/6_final.def"
gds = "build/rdc_tile_1600/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rdc_tile_1600_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rdc_tile_1600_shift.sdc"]

# Port budgets, as shares of the period used outside the tile. The earliest input delay
# may reach 2.4% of the period (15 ps), for the phase and the ADC words, whose fastest
# arrival from the top's registers the SDC takes (review row S3).
[[timing.port]]
name = "*"
input_pct = [2.4, 60]
output_pct = [0, 60]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# The top's subtract and saturate, and the spine wire to three tiles
[[timing.port]]
name = "phase_mu*"
input_pct = [2.4, 75]

# The top's three-tile error sum
[[timing.port]]
name = "ted_error*"
output_pct = [0, 75]

[[timing.port]]
name = "ged_error*"
output_pct = [0, 75]

# The wrap link between the outer tiles of a reader
[[timing.port]]
name = "xch_*_out*"
output_pct = [0, 70]

# Scan flops are swapped in after the floorplan and stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in the scan flops and stitches the four chains"

# Lock-up latches where a scan chain passes from one clock tree to the next
[[allow]]
what = "latch"
names = ["*_lockup"]
reason = "the layout flow puts a lock-up latch, open while its clock is low, between two runs of a scan chain on different clock trees; it only passes shift data"

# Released views
# The LEF and the Liberty views handed over are committed under views/, and every build
# must give them again. A change that moves a view commits the new one with it.
[[rebuilt]]
committed = "views/1600/rdc_tile.lef"
built = "build/rdc_tile_1600/views/rdc_tile.lef"

[[rebuilt]]
committed = "views/1600/rdc_tile_*.lib"
built = "build/rdc_tile_1600/views/rdc_tile_*.lib"
