# Tile timing ECO, last stage: threshold-flavour swaps on the timing ECO's
# layout, timed as sign-off times it
#
# The L, R and SL flavours of a cell share its footprint, so no wire
# changes (eco_vt.tcl). The extraction is read before the constraints, so
# that the ports' budgets count from the routed tree's mean arrival
# (eco-last-1). Slew and setup misses take SL cells, and hold misses under
# hold_margin at SS, TT or FF slower flavours, each swapped cell keeping
# hold_guard of setup slack at its output.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/common/eco_vt.tcl
source $::env(ROOT)/flow/tile/eco_cells.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

# Margins in ps
set setup_margin 3.0
set hold_margin 10.0
set hold_guard 20.0

read_db $out_dir/5_3_timing.odb
read_corners {ss tt ff}
foreach corner {ss tt ff} {
  read_liberty -corner $corner $slice_views/sssp_slice_$corner.lib
}
set ::clock_tree_built 1
set_parasitics
set_variation
proc reannotate {} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::out_dir/eco_timing_after.spef
  }
}
reannotate
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

report_swap_state before

# Clock slew at TT
#
# Sign-off holds every register's clock pin to 60 ps of slew at TT, which
# the flow's own limits do not cover, and tile-timing-11 read 68 pins over
# it, up to 75.9 ps. The buffer that drives such a pin takes its SL twin,
# whose edge is sharper, before the setup and hold swaps time the result.
# clock_slew_margin keeps room for sign-off's own extraction.
set clock_slew_limit 60.0
set clock_slew_margin 3.0
report_clock_slews before
set clock_swaps [dict create]
foreach entry [clock_slews tt [expr {$clock_slew_limit - $clock_slew_margin}]] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins [lindex $entry 0]]] -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set cell [get_full_name [get_cells -of_objects $driver]]
  set twin [vt_twin [master_of $cell] SL]
  if {$twin != "" && ![dict exists $clock_swaps $cell]} {
    vt_swap $cell $twin
    dict set clock_swaps $cell $twin
  }
}
if {[dict size $clock_swaps] > 0} {
  reannotate
}
puts "clock slew swaps: [dict size $clock_swaps] clock buffers to SL"
report_clock_slews "after its swaps"

set swaps [flavour_swaps $out_dir $setup_margin $hold_margin $hold_guard reannotate]
set swaps [dict merge $clock_swaps $swaps]

# The ring ports' budgets count from the ring_clk register that stands
# nearest the clock's mean arrival, and the register so found differs
# between this session (three corners, scan enable free) and sign-off's
# sessions of one corner and one mode, whose early arrivals stood 28 ps
# apart at TT (eco-last-1). The paths from ring_in_* therefore take slower
# flavours until they have ring_hold_margin here. Their setup budget is 4 ns.
set ring_hold_margin 40.0
set slower {SL L L R}
for {set round 1} {$round <= 4} {incr round} {
  set batch [dict create]
  set ends [find_timing_paths -from [get_ports ring_in_*] -path_delay min \
              -slack_max $ring_hold_margin -group_path_count 1000 -endpoint_path_count 1]
  foreach names [lmap path_end $ends {path_insts $path_end 1}] {
    foreach name $names {
      set master [master_of $name]
      set flavour [vt_flavour $master]
      if {[dict exists $batch $name] || ![dict exists $slower $flavour]} {
        continue
      }
      set twin [vt_twin $master [dict get $slower $flavour]]
      set room 1e30
      foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set room [expr {min($room, [get_property $pin slack_max])}]
      }
      if {$twin != "" && $room >= $hold_guard} {
        dict set batch $name $twin
      }
    }
  }
  if {[dict size $batch] == 0} {
    puts "ring port swaps, round $round: [llength $ends] paths under $ring_hold_margin ps, nothing left to swap"
    break
  }
  dict for {name twin} $batch {
    vt_swap $name $twin
    dict set swaps $name $twin
  }
  reannotate
  puts "ring port swaps, round $round: [llength $ends] paths under $ring_hold_margin ps, [dict size $batch] cells slower; worst setup [worst max], hold [worst min]"
}

write_swap_list $out_dir/reports/eco_flavours.txt $swaps
report_swap_state after
report_clock_slews after
foreach corner {ss tt ff} {
  puts "corner $corner:"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

# No extraction ran in this session, so the database still holds the
# router's patches.
write_db $out_dir/5_4_flavours.odb
