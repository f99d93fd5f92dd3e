# Timing ECO on a routed level, shared by both levels
#
# One round: extracted parasitics for every corner, setup then hold repair,
# legalisation that moves only new and resized cells, the wires of every net
# whose pins changed or moved taken off, an incremental global route for
# them and a detailed route that keeps the other wires. Fill goes back in
# afterwards. With nothing to repair, the database passes through unchanged.

source $::env(ROOT)/flow/common/extract.tcl

# Each net's pins as one string, to find the nets that a repair changed
proc net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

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
  puts "ECO: setup $setup_worst, hold $hold_worst"
  if {$setup_worst >= 0 && $hold_worst >= 0} {
    puts "ECO: nothing to repair"
    return 0
  }

  set pins_before [net_pins $block]
  set state_before [inst_state $block]

  remove_fillers
  global_route -start_incremental
  repair_timing -setup -repair_tns 100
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

  # Nets whose pins changed, and the nets of every cell that is new, resized
  # or moved, lose their wires.
  set touched [dict create]
  set pins_after [net_pins $block]
  dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] != $pins} {
      dict set touched $name 1
    }
  }
  set state_after [inst_state $block]
  dict for {name state} $state_after {
    if {![dict exists $state_before $name] || [dict get $state_before $name] != $state} {
      foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] 1
        }
      }
    }
  }
  set destroyed 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net != "NULL" && [$net getWire] != "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr destroyed
    }
  }
  puts "ECO: [dict size $touched] nets touched, $destroyed wires taken off"
  global_route -end_incremental
  return 1
}
