# Slice partition: sign-off configuration
include = "signoff/slice.limits.toml"
design = "designs/slice.json"
patience = 3

[files]
synth = "build/slice/synth/synth.v"
odb = "build/slice/6_final.odb"
gds = "build/slice/6_final.gds"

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
sdc = ["constraints/slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/slice_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/slice_bist.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis; the RTL ties scan_out low"

# Partition budgets, derived in the specification (Slice partition budgets)
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.300]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# Hand-off views (make views, Makefile): each view committed in views/slice
# equals the one just built into build/slice/views. signoff compares the
# Liberty figure by figure (within 1% or 0.5 ps) and every other file word
# by word; a .gz file in its compressed bytes, which repeat because make
# views writes them with gzip -n. The GDS, SPEF and netlist are not
# committed; views/MANIFEST gives their SHA-256.

# LEF abstract
[[rebuilt]]
committed = "views/slice/sssp_slice.lef"
built = "build/slice/views/sssp_slice.lef"

# timing models in func and in shift (_shift_), at SS, TT and FF
[[rebuilt]]
committed = "views/slice/sssp_slice_*.lib"
built = "build/slice/views/sssp_slice_*.lib"

# SDC of each mode at each corner (.sdc, or .sdc.gz over 1 MB)
[[rebuilt]]
committed = "views/slice/sssp_slice_*.sdc*"
built = "build/slice/views/sssp_slice_*.sdc*"

# scan chain file
[[rebuilt]]
committed = "views/slice/sssp_slice_chains.tsv"
built = "build/slice/views/sssp_slice_chains.tsv"
