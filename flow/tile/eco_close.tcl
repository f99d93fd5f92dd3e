# Tile closing ECO, first session: the misses that the flavour stage's swaps
# cannot mend, found on its layout with the wires kept
#
# The flavour stage changes no wire, so what it leaves needs new or larger
# cells: hold misses where no cell on the path can take a slower flavour
# (tile-rebuild-7 kept -11.91 ps at FF on a scan input whose path runs
# straight from a register's QN), clock pins over sign-off's slew at TT
# behind an SL buffer, and slew misses on nets that the timing ECO's repair
# could serve. The second session (eco_timing_route.tcl with ECO_STAGE=close)
# makes the edits and routes the changed nets alone.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
source $::env(ROOT)/flow/tile/crossing.tcl
source $::env(ROOT)/flow/common/eco_vt.tcl
source $::env(ROOT)/flow/tile/eco_cells.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

# Margins in ps
set hold_margin 10.0
set setup_guard 10.0
set clock_slew_limit 60.0
set clock_slew_margin 3.0

read_db $out_dir/5_4_flavours.odb
read_corners {ss tt ff}
foreach corner {ss tt ff} {
  read_liberty -corner $corner $slice_views/sssp_slice_$corner.lib
}
set ::clock_tree_built 1
set_parasitics
set_variation
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# The extraction comes before the constraints, as in the flavour stage.
set spef $out_dir/eco_close_before.spef
extract_for_timing $spef {ss tt ff}
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
proc reannotate {} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::spef
  }
}
puts "before the closing ECO:"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
report_clock_slews before

set block [ord::get_db_block]
set state [inst_state $block]
set original_nets [net_signatures]

# Clock buffers a size up
#
# A buffer that drives a clock pin over the limit less the margin at TT
# takes the next drive of its own flavour, up to three rounds.
set drives {BUFx4 BUFx6f BUFx8 BUFx12f BUFx16f BUFx24}
set clock_resized [dict create]
for {set round 1} {$round <= 3} {incr round} {
  set batch [dict create]
  foreach entry [clock_slews tt [expr {$clock_slew_limit - $clock_slew_margin}]] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [lindex $entry 0]]] -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_full_name [get_cells -of_objects $driver]]
    if {[dict exists $batch $cell] || ![regexp {^(BUFx\w+)_ASAP7_75t_(L|R|SL)$} [master_of $cell] -> drive flavour]} {
      continue
    }
    set index [lsearch $drives $drive]
    if {$index >= 0 && $index < [llength $drives] - 1} {
      dict set batch $cell [lindex $drives $index+1]_ASAP7_75t_$flavour
    }
  }
  if {[dict size $batch] == 0} {
    break
  }
  dict for {cell master} $batch {
    vt_swap $cell $master
    dict set clock_resized $cell $master
  }
  reannotate
  report_clock_slews "after round $round"
}
puts "clock slew: [dict size $clock_resized] clock buffers a size up"

# Slew
#
# The timing ECO's repair (eco_cells.tcl)
puts "slew: [sta::max_slew_violation_count] misses before the repair"
restrict_cells
repair_slew_held
reannotate
puts "slew: [sta::max_slew_violation_count] misses after the repair, new nets unrouted"
report_check_types -max_slew -violators

# Hold cells (eco_cells.tcl)
set ladder {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set jump_deficit 12.0
set hold_prefix close_hold_
set added 0
set chains [dict create]
set floors [dict create]
set stopped [dict create]
hold_rounds 1 12
set cells 0
dict for {name chain} $chains {
  incr cells [llength $chain]
}
puts "hold: $cells delay cells on [dict size $chains] endpoints, [dict size $stopped] endpoints stopped by setup"
dict for {name floor} $stopped {
  puts "hold: stopped by setup at $name"
}

puts "after the closing ECO, on extracted parasitics and unrouted new nets:"
report_tns
report_worst_slack -max
report_worst_slack -min
report_clock_slews after
foreach corner {ss tt ff} {
  puts "corner $corner:"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

write_edits $out_dir/eco_close_edits.tcl $state $original_nets "closing ECO"
