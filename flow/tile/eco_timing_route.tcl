# Second session of a routed tile ECO: the first session's edits made on
# the routed tile as read, the new and resized cells legalised, and only
# the changed nets routed again. ECO_STAGE names the stage: timing (the
# default, eco_timing.tcl on the route) or close (eco_close.tcl on the
# flavour stage's layout).
#
# The global route runs incrementally with the tile's own routing setup
# (channels.tcl), and the detailed router keeps every other wire.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/route.tcl
source $::env(ROOT)/flow/common/eco.tcl
source $::env(ROOT)/flow/tile/eco_clock.tcl
source $::env(ROOT)/flow/tile/channels.tcl
set out_dir $::env(OUT)
set slice_views $::env(SLICE_VIEWS)

set stage timing
if {[info exists ::env(ECO_STAGE)]} {
  set stage $::env(ECO_STAGE)
}
set databases {timing {5_2_route.odb 5_3_timing.odb} close {5_4_flavours.odb 5_5_close.odb}}
if {![dict exists $databases $stage]} {
  utl::error FLW 91 "ECO_STAGE is $stage: it must be timing or close"
}
lassign [dict get $databases $stage] in_db out_db

read_db $out_dir/$in_db
read_corners {ss tt ff}
foreach corner {ss tt ff} {
  read_liberty -corner $corner $slice_views/sssp_slice_$corner.lib
}
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_parasitics
set_variation
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
tile_routing_setup
set block [ord::get_db_block]
source $out_dir/eco_${stage}_edits.tcl

# A stage with no edits keeps the layout as it is.
if {[llength $edit_removed] + [llength $edit_cells] + [llength $edit_nets] + [llength $edit_gone] == 0} {
  puts "$stage ECO: no edits, the layout is kept"
  write_db $out_dir/$out_db
  exit
}

remove_fillers
set state [inst_state $block]
global_route -start_incremental

foreach name $edit_removed {
  odb::dbInst_destroy [$block findInst $name]
}
set reroute [dict create]
set vt_swapped 0
foreach record $edit_cells {
  lassign $record name master x y orient
  set inst [$block findInst $name]
  set cell [[ord::get_db] findMaster $master]
  if {$inst == "NULL"} {
    set inst [odb::dbInst_create $block $cell $name]
  } elseif {[[$inst getMaster] getName] != $master} {
    # A cell that only took another threshold flavour keeps its footprint,
    # pins and place, so its wires stay (as in eco_flavours.tcl), and it is
    # held in place through the legalisation.
    set old [[$inst getMaster] getName]
    set same_place [expr {[$inst getLocation] == [list $x $y] && [$inst getOrient] == $orient}]
    $inst swapMaster $cell
    if {$same_place && [regsub {_ASAP7_75t_(L|R|SL)$} $old {} stem] \
          && [regsub {_ASAP7_75t_(L|R|SL)$} $master {} new_stem] && $stem == $new_stem} {
      dict set state $name [list $master [$inst getLocation]]
      incr vt_swapped
      continue
    }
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
foreach record $edit_nets {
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
foreach name $edit_gone {
  set net [$block findNet $name]
  if {$net != "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# New cells stand on their sinks until legalised; only new and resized
# cells move.
legalize_changed $state
check_placement -verbose

# The changed nets lose their wires; a pin taken off and put back marks
# each for the incremental global route.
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
puts "$stage ECO: [dict size $reroute] nets to route, wires of $taken taken off, $vt_swapped cells swapped to another flavour in place"
global_route -end_incremental -congestion_report_file $out_dir/reports/congestion_$stage.rpt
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
lassign [crossing_guides $out_dir/reports/crossing_nets_$stage.txt] crossing in_lane m7_in_gaps low_in_gaps on_m8
if {$m7_in_gaps + $low_in_gaps + $on_m8 > 0} {
  utl::error FLW 41 "of $crossing crossing nets, $m7_in_gaps have M7 and $low_in_gaps lower layers in the gaps; $on_m8 nets are on M8 (reports/crossing_nets_$stage.txt)"
}

# The ECO routes that ran pin_access with M8 in range in the session of
# their detailed route left 154 to 200 nets with wires on M8
# (tile-eco-route-1, tile-m7-eco-route-1), while the tile's own route, in a
# session of its own, left none. The detailed router most likely keeps the
# layers that pin access read, so pin access is not run here.
set_routing_layers -signal M2-M7 -clock M6-M7
fill_rows
detailed_route -output_drc $out_dir/reports/5_${stage}_drc.rpt -droute_end_iter 64 -drc_report_iter_step 4 -verbose 1
check_antennas

# Extraction drops the router's patches, so the database is written before it.
write_db $out_dir/$out_db
extract_for_timing $out_dir/eco_${stage}_after.spef {ss tt ff}
puts "after the $stage ECO's route:"
report_stage eco_$stage
report_worst_slack -min
puts "slew misses [sta::max_slew_violation_count]"
