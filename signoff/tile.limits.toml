# Soldotna-SSSP tile: the specification's limits
kind = "block"
kit = "asap7"
# Twice the top's own count at trial synthesis (34,703 cells, slices as boxes)
cells = 70000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# South edge, HBM controller
[[timing.port]]
name = "mem_*"
modes = ["func", "bist"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# North edge, chip controller
[[timing.port]]
name = "term_*"
modes = ["func", "bist"]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ring_*"
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Sustained workload, relaxations per cycle in the busiest window
[[goal]]
figure = "bench_relax_per_cycle"
min = 15.0

# Core cycles from the BIST start command at the ring port to pass or fail read back on the ring
[[goal]]
figure = "bench_bist_cycles"
max = 20000

# The frozen outline: a 2:1 rectangle of eight slices at their frozen outline, channels of at most 12 um
[[goal]]
figure = "die_area_um2"
max = 364000
