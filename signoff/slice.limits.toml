# Soldotna-SSSP slice partition: the specification's limits
kind = "block"
kit = "asap7"
# Twice the slice's own count at trial synthesis (75,052 cells with RELAX_QUEUE_DEPTH at 4)
cells = 150000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.0
macro_mw.fakeregfile_128x64 = 2.0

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

# The frozen outline: 52% utilization of the core by placed cells, taps and macros
[[goal]]
figure = "die_area_um2"
max = 34900
