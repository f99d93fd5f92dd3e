# Timing ECO on a routed level, shared by both levels
#
# One round on extracted parasitics for every corner: slew and capacitance,
# setup, then hold repair, and legalisation that moves only new and resized
# cells. With setup and hold met, the database passes through unchanged.
#
# The repaired level is then routed again from scratch: every signal and
# clock wire comes off, and a full global route and detailed route follow.
# Keeping the other wires did not work here: global_route
# -start_incremental and -end_incremental in a session that reads a routed
# database printed nothing, and the detailed route that followed broke 868
# nets that the repair had not touched ("checkConnectivity break", 13,661
# pins not reached) and then crashed (slice, run eco-1).

source $::env(ROOT)/flow/common/extract.tcl

proc inst_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# hold_margin in ps; the flow's rule is 10 ps before route
proc eco_repair {out_dir corners hold_margin} {
  set block [ord::get_db_block]
  extract_for_timing $out_dir/eco_before.spef $corners
  puts "before the ECO:"
  report_worst_slack -max
  report_worst_slack -min
  report_tns

  # slacks in the library's unit, ps
  set setup_worst [worst_slack -max]
  set hold_worst [worst_slack -min]
  set slews [sta::max_slew_violation_count]
  set caps [sta::max_capacitance_violation_count]
  puts "ECO: setup $setup_worst, hold $hold_worst, $slews slew and $caps capacitance violations"
  # Slew and capacitance misses alone start no round: the resizer sees only
  # its own estimates here (13 of the 96 extracted slew misses on the
  # slice), and the new route of run eco-2 cost 48 ps of setup and raised the
  # worst slew from 354 to 493 ps. They stay as misses for sign-off.
  if {$setup_worst >= 0 && $hold_worst >= 0} {
    puts "ECO: setup and hold met, nothing to repair"
    return 0
  }

  set state_before [inst_state $block]

  remove_fillers
  repair_design
  repair_timing -setup -repair_tns 100 -setup_margin 10
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
  repair_timing -hold -hold_margin $hold_margin
  restrict_cells

  # Only new and resized cells move in legalisation.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] != "PLACED" || ![dict exists $state_before $name]} {
      continue
    }
    if {[lindex [dict get $state_before $name] 0] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect

  # Every wire comes off for a new route from scratch.
  set touched 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr touched
    }
  }
  puts "ECO: wires of $touched nets taken off"
  return 1
}
