# Tile: sign-off configuration
include = "signoff/tile.limits.toml"
design = "designs/tile.json"
patience = 4

[files]
synth = "build/tile/synth/synth.v"
odb = "build/tile/6_final.odb"
gds = "build/tile/6_final.gds"

[[macro]]
name = "sssp_slice"
lef = "build/slice/abstract/sssp_slice.lef"
gds = "build/slice/6_final.gds"
lib = { slow = "build/slice/abstract/sssp_slice_ss.lib", typical = "build/slice/abstract/sssp_slice_tt.lib", fast = "build/slice/abstract/sssp_slice_ff.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tile_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/tile_bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties the top's scan_out bits low"

# The HBM and chip-controller budgets also hold in shift, where the SDC keeps them
[[timing.port]]
name = "mem_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.500]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "term_*"
modes = ["shift"]
output_ns = [0.0, 0.610]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
