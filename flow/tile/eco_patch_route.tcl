# Tile timing ECO, fourth part, second session: the first session's edits
# (eco_patch.tcl) made on the routed tile as read, the new and resized cells
# legalised, and only the changed nets routed again
#
# Global route runs incrementally: the guides of the routed tile stay, and
# the nets that the edits touch are routed again. The detailed router keeps
# every other wire. Nets that the tile's route had taken onto M8 (signoff's
# top_layer check: 200 nets in the band's centre, tile-eco-route-1) lose
# their wires too and are routed again, with M7 as the top signal layer.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

read_db $out_dir/5_4_eco_swap.odb
read_corners {ss ff}
read_liberty -corner ss $slice_views/sssp_slice_ss.lib
read_liberty -corner ff $slice_views/sssp_slice_ff.lib
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_routing_layers -signal M2-M7 -clock M6-M7
set block [ord::get_db_block]
source $out_dir/eco_patch_edits.tcl

# Nets with wires on M8, from the routed tile's DEF
write_def $out_dir/eco_patch_in.def
set high [split [string trim [exec $::env(PYTHON) $::env(ROOT)/flow/tile/nets_on_layer.py $out_dir/eco_patch_in.def M8]] \n]
foreach name $high {
  if {[$block findNet $name] == "NULL"} {
    utl::error FLW 63 "net $name on M8 not found in the database"
  }
}
puts "nets on M8: [llength $high]"

remove_fillers
set state [inst_state $block]
global_route -start_incremental

foreach name $patch_removed {
  odb::dbInst_destroy [$block findInst $name]
}
set reroute [dict create]
foreach record $patch_cells {
  lassign $record name master x y orient
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst == "NULL"} {
    set inst [odb::dbInst_create $block $cell $name]
  } elseif {[[$inst getMaster] getName] != $master} {
    $inst swapMaster $cell
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set reroute [[$iterm getNet] getName] 1
    }
  }
}
foreach record $patch_nets {
  lassign $record name pins
  set net [$block findNet $name]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  foreach pin $pins {
    set cut [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {[$iterm getNet] == "NULL" || [[$iterm getNet] getName] != $name} {
      $iterm connect $net
    }
  }
  dict set reroute $name 1
}
foreach name $patch_gone {
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}
foreach name $high {
  dict set reroute $name 1
}
# New cells stand on their sinks until legalised; only new and resized cells
# move.
legalize_changed $state
check_placement -verbose

# The changed nets lose their wires; a pin taken off and put back marks each
# for the incremental global route.
set taken 0
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr taken
  }
  set iterm [lindex [$net getITerms] 0]
  if {$iterm != ""} {
    $iterm disconnect
    $iterm connect $net
  }
}
puts "patch: [dict size $reroute] nets to route, wires of $taken taken off"
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_patch.rpt
set unguided {}
foreach name [dict keys $reroute] {
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getGuides]] == 0 && [llength [$net getITerms]] > 1} {
    lappend unguided $name
  }
}
if {[llength $unguided] > 0} {
  utl::error FLW 62 "[llength $unguided] changed nets have no guides: [lrange $unguided 0 9]"
}

fill_rows
detailed_route -output_drc $out_dir/reports/5_patch_drc.rpt -droute_end_iter 64 -verbose 1
check_antennas

# Extraction drops the router's patches, so the database is written before it.
write_db $out_dir/5_5_eco_patch.odb
extract_for_timing $out_dir/eco_patch_after.spef {ss ff}
puts "after the patch's route:"
report_stage eco_patch
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count]"
