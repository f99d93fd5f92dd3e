# Tile timing ECO, seventh part: threshold-flavour swaps timed as sign-off
# times the routed tile
#
# The ports' budgets count from the clock's mean arrival at the registers
# (at_mean_arrival in the tile's SDC), which the timer takes when it reads
# the constraints. The earlier stages read the constraints before the
# extraction, so their budgets stood on the last stage's wires: signoff-
# tile-p10 (the hold ECO's layout) took the ring budgets from a register on
# the band's ring_clk branch (u_ring_head.u_ack_sync.data_out_reg), which
# the hold ECO's route had made faster, and read hold -6.1 ps at TT and
# -2.0 ps at FF from ring_in_addr and ring_in_data into u_ring_head's
# output registers in the north strip, where the stage's own timer had
# +1.19 ps. Here the hold ECO's extraction is read first and the
# constraints after it, and hold misses under hold_margin at SS, TT or FF
# take slower flavours on their data paths (eco_vt.tcl), with hold_guard of
# setup slack kept at each swapped cell's output; the paths from the ring's
# input ports get a larger margin (below). No wire changes.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_vt.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

# Margins in ps
set hold_margin 10.0
set hold_guard 20.0

read_db $out_dir/5_7_eco_hold.odb
read_corners {ss tt ff}
foreach corner {ss tt ff} {
  read_liberty -corner $corner $slice_views/sssp_slice_$corner.lib
}
set ::clock_tree_built 1
set_parasitics
set_variation
proc reannotate {} {
  foreach corner {ss tt ff} {
    read_spef -corner $corner $::out_dir/eco_hold_after.spef
  }
}
reannotate
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

puts "before the swaps:"
report_tns
report_worst_slack -max
report_worst_slack -min
foreach corner {ss tt ff} {
  puts "corner $corner:"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

set swaps [hold_swaps $hold_margin $hold_guard 4 reannotate]

# The ring ports' budgets count from the ring_clk register that stands
# nearest the clock's mean arrival, and the register so found differs
# between this session (three corners, scan enable free: scan_lockup_0)
# and sign-off's sessions of one corner and one mode
# (u_ring_head.u_ack_sync.data_out_reg in func at TT), whose early arrivals
# stand 28 ps apart at TT on the hold ECO's layout. The paths from ring_in_*
# therefore take slower flavours until they have ring_hold_margin here;
# their setup budget is 4 ns, and each swapped cell keeps hold_guard of
# setup slack at its output.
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
report_checks -path_delay min -from [get_ports ring_in_*] -group_path_count 5 -format end
set list [open $out_dir/reports/eco_last_swaps.txt w]
dict for {name master} $swaps {
  puts $list "$name $master"
}
close $list
puts "last swaps: [dict size $swaps] cells (reports/eco_last_swaps.txt)"
puts "after the swaps:"
report_tns
report_worst_slack -max
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count], capacitance misses [sta::max_capacitance_violation_count]"
foreach corner {ss tt ff} {
  puts "corner $corner:"
  report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}

# No extraction ran in this session, so the database still holds the
# router's patches.
write_db $out_dir/5_8_eco_last.odb
