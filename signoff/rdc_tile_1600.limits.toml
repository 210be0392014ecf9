# Tile of the 1.6 GHz speed grade: one hardened partition, placed twelve times in rdc_top_1600
kind = "block"
kit = "asap7"

# Twice the planned 24,000 cells
cells = 48000

# The tile's share of the 2% static drop
[limits]
ir_drop_pct = 0.8

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# Core clock, 1.6 GHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.625
uncertainty_ns = [0.008, 0.020]

# Scan shift, 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.020]

# Outline of the standard grade's tile: 46.170 by 82.620 um
[[goal]]
figure = "die_area_um2"
max = 3815
