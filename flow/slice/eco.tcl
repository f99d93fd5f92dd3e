# Slice timing ECO on the routed database: threshold-flavour swaps only
#
# The swaps keep every footprint, so no cell moves and no wire changes. A
# resizer round with a new route crashed in repair_timing on this slice
# (slice-rebuild-2), and a route from scratch had cost 48 ps of setup before
# (eco-2).

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/common/eco_vt.tcl
set out_dir $::env(OUT)

# Margins in ps
set setup_margin 5.0
set hold_margin 10.0
set hold_guard 20.0

read_db $out_dir/5_2_route.odb
read_corners {ss ff}
restrict_cells
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation

set spef $out_dir/eco_before.spef
extract_for_timing $spef {ss ff}
proc reannotate {} {
  foreach corner {ss ff} {
    read_spef -corner $corner $::spef
  }
}
report_swap_state before
set swaps [flavour_swaps $out_dir $setup_margin $hold_margin $hold_guard reannotate]

write_swap_list $out_dir/reports/eco_flavours.txt $swaps
report_swap_state after
report_stage eco

# Extraction dropped the router's patches in this session's copy, so the
# swaps are made on the routed database read afresh.
if {[dict size $swaps] > 0} {
  apply_swaps $out_dir/5_2_route.odb $out_dir/5_3_eco.odb $swaps
} else {
  file copy -force $out_dir/5_2_route.odb $out_dir/5_3_eco.odb
}
