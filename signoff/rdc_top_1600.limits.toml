# Top level of the 1.6 GHz speed grade, with twelve rdc_tile_1600 partitions
kind = "block"
kit = "asap7"

# Twice the planned 32,000 cells of the top's own logic
cells = 64000

# The top's share of the 2% static drop
[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# AXI4-Lite clock, the core clock divided by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.250
uncertainty_ns = [0.008, 0.020]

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

# ADC words from the retiming flops beside the notch
[[timing.port]]
name = "adc_*"
modes = ["func"]
input_ns = [0.0, 0.240]

# VGA and coarse phase codes to the front end
[[timing.port]]
name = "vga_*"
modes = ["func"]
output_ns = [0.0, 0.270]

[[timing.port]]
name = "pi_*"
modes = ["func"]
output_ns = [0.0, 0.270]

# Equalized samples, valid and sync-found to the detector
[[timing.port]]
name = "det_*"
modes = ["func"]
output_ns = [0.0, 0.340]

# AXI4-Lite, half of its own period
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# Timing loop, ADC word at the port to the new phase at the interpolators
[[goal]]
figure = "bench_loop_latency_cycles"
max = 20

# Three equalized samples per reader per cycle, no bubbles
[[goal]]
figure = "bench_samples_per_cycle"
min = 12

# The standard grade's outline: the L of 394.794 by 198.720 um, bounding box
[[goal]]
figure = "die_area_um2"
max = 78454
