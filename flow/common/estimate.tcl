# Netlist and placement-estimated parasitics of a level after its clock tree,
# for flat timing before any routing
#
# The wire estimate is one set of resistance and capacitance for every
# corner, so the same SPEF serves SS and FF.

source $::env(ROOT)/flow/common/platform.tcl
set out_dir $::env(ESTIMATE_OUT)
file mkdir $out_dir

read_db $::env(DB)
read_corner ss
if {[info exists ::env(SLICE_VIEWS)]} {
  read_liberty $::env(SLICE_VIEWS)/sssp_slice_ss.lib
}
set_parasitics
set_wire_rc -clock -layer $::env(CLOCK_LAYER)

estimate_parasitics -placement -spef_file $out_dir/ss.spef
file copy -force $out_dir/ss.spef $out_dir/ff.spef
write_verilog $out_dir/netlist.v
