# Cheju-MC, flat macro on IHP SG13G2: the specification's limits.
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 31,000 standard cells.
cells = 62000

[limits]
ir_drop_pct = 3

# Signals on Metal1 to Metal5; grid on Metal5 and TopMetal1; TopMetal2 is the chip's.
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
rc = "max"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"
rc = "nom"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"
rc = "min"

# Clocks, by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.142
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.21]

[[timing.clock]]
name = "clk_ring"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.0]

# Port budgets in functional mode, ready included
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "node_*"
modes = ["func"]
input_ns = [0.0, 2.9]
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Memory test pins on the ring clock, from release 4.0 on. Optional so that
# a netlist from before them still reads against these limits.
[[timing.port]]
name = "mbist_*"
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10
optional = true

# Scan shift at 25 MHz: every port, scan and ring included
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_2"
load_ff = 10

# Sustained workload: 128 top quads at 1.1 pixels per cycle or better
[[goal]]
figure = "bench_pixels_per_kilocycle"
min = 1100

# Outline at RTL freeze: the frozen netlist's 1,293,439 um2 of cells and SRAMs
# at 54% starting utilization give a core of 2,395,257 um2, 1,895.5 x 1,263.7 um
# at 3:2, and with the 20 um supply margin a die of 1,935.5 x 1,303.7 um,
# 2,523,200 um2. The bounds allow 0.5% for the row and site grid.
[[goal]]
figure = "die_area_um2"
min = 2511000
max = 2536000
