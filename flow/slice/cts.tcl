# Slice clock tree, then setup and hold repair at SS and FF

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/clock.tcl
set out_dir $::env(OUT)

read_db $out_dir/3_place.odb
read_corners {ss ff}
restrict_cells
read_constraints $::env(SDC)
set_parasitics
set_variation
set_routing_layers -signal M2-M6 -clock M4-M6

# SRAM clock pins
# The tree builder gives macros a tree of their own and clocked the SRAMs
# well ahead of the flops. They are taken off the clock for the build and
# hung on the nearest leaf of the register tree afterwards.
set sram_pins [detach_macro_clocks clk]
puts "detached [llength $sram_pins] SRAM clock pins"

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -dont_use_dummy_load \
  -root_buf BUFx16f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
attach_to_leaves $sram_pins clk BUFx12f_ASAP7_75t_L

# propagated clocks and port budgets from the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree
report_sink_spread clk

# Tree balance
# The builder left the fourth-level branch nearest the root 10 ps early
# and bank 3's corner late (45 to 70 um of wire below its fourth level), 32
# ps from first to last register at SS in cts-2's tree. Whole branches
# step along the ladder; leaves only step down (cts-probe-j).
balance_tree clk 22.0 {BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
report_sink_spread clk
write_db $out_dir/4_1_tree.odb

detailed_placement
estimate_parasitics -placement
# Global-route parasitics read 88 ps worse than placement estimates on the
# worst path (runs cts-2 and grt-4: +2.8 ps, then -85.6 ps), so setup is
# repaired here with 30 ps to spare.
repair_timing -setup -repair_tns 100 -setup_margin 30

# The hold cells are barred for the rest of the flow but delay best per area.
unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10
restrict_cells
global_connect

detailed_placement
optimize_mirroring
check_placement -verbose
check_supplies

estimate_parasitics -placement
report_stage cts
report_clock_tree
report_sink_spread clk
report_worst_slack -min
report_checks -path_delay min -format full_clock_expanded -digits 1
write_db $out_dir/4_cts.odb
