# Delay cells and edit lists of the tile's routed ECO stages

# Hold
#
# Each round gives every endpoint under hold_margin at SS, TT or FF one
# step: its last delay cell a size up (HB1 to HB4), two sizes if it lacks
# more than jump_deficit, or a new cell (named hold_prefix and a count) once
# it has HB4. A step that takes the endpoint's setup slack under the smaller
# of its slack before the ECO and setup_guard is taken back, and that
# endpoint gets no more. The caller sets these globals and reannotate.
proc pin_setup_slack {name} {
  set paths [find_timing_paths -path_delay max -to [get_pins $name]]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}
proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}
proc insert_delay {iterm name master} {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set sink [$iterm getInst]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set new_net [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $new_net
  $iterm connect $new_net
  $inst setLocation {*}[$sink getLocation]
  $inst setPlacementStatus PLACED
}
proc take_out_delay {iterm name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  $iterm disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  $iterm connect $in_net
}

proc hold_rounds {first_round last_round} {
  global block ladder chains floors stopped added hold_margin setup_guard jump_deficit hold_prefix
  for {set round $first_round} {$round <= $last_round} {incr round} {
    # the path ends are read out first, since each later search frees them
    set ends {}
    foreach path_end [find_timing_paths -path_delay min -slack_max $hold_margin \
                        -group_path_count 5000 -endpoint_path_count 1] {
      set pin [get_property $path_end endpoint]
      if {![$pin is_top_level_port]} {
        lappend ends [list [sta::sta_to_db_pin $pin] [get_property $path_end slack]]
      }
    }
    set steps {}
    foreach end $ends {
      lassign $end iterm slack
      set name [iterm_name $iterm]
      if {[dict exists $stopped $name]} {
        continue
      }
      if {![dict exists $floors $name]} {
        dict set floors $name [expr {min([pin_setup_slack $name], $setup_guard)}]
      }
      set size [expr {$hold_margin - $slack > $jump_deficit ? 2 : 1}]
      set chain [expr {[dict exists $chains $name] ? [dict get $chains $name] : {}}]
      set last [lindex $chain end]
      set index [expr {$last == "" ? -1 : [lsearch $ladder [[[$block findInst $last] getMaster] getName]]}]
      if {$index >= 0 && $index < [llength $ladder] - 1} {
        set next [expr {min($index + $size, [llength $ladder] - 1)}]
        [$block findInst $last] swapMaster [[ord::get_db] findMaster [lindex $ladder $next]]
        lappend steps [list $iterm resize $last [lindex $ladder $index]]
      } else {
        set cell $hold_prefix$added
        incr added
        insert_delay $iterm $cell [lindex $ladder [expr {$size - 1}]]
        dict lappend chains $name $cell
        lappend steps [list $iterm insert $cell {}]
      }
    }
    if {[llength $steps] == 0} {
      break
    }
    reannotate
    set undone 0
    foreach step $steps {
      lassign $step iterm kind cell master
      set name [iterm_name $iterm]
      if {[pin_setup_slack $name] >= [dict get $floors $name]} {
        continue
      }
      if {$kind == "resize"} {
        [$block findInst $cell] swapMaster [[ord::get_db] findMaster $master]
      } else {
        take_out_delay $iterm $cell
        dict set chains $name [lrange [dict get $chains $name] 0 end-1]
      }
      dict set stopped $name 1
      incr undone
    }
    if {$undone > 0} {
      reannotate
    }
    puts "hold round $round: [llength $steps] endpoints under $hold_margin ps, $undone steps taken back for setup; worst setup [worst max], hold [worst min]"
  }
}

# The edits: cells removed, cells new or resized, and the pin lists of the
# nets that changed, as a script for the stage's route session. The supply
# nets' pins come from global_connect in that session.
proc write_edits {path state original_nets label} {
  set block [ord::get_db_block]
  set removed {}
  dict for {name record} $state {
    if {[$block findInst $name] == "NULL"} {
      lappend removed $name
    }
  }
  set cells {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set record [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $state $name] || [dict get $state $name] != $record} {
      lappend cells [list $name [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  set nets {}
  dict for {name pins} [net_signatures] {
    if {[[$block findNet $name] getSigType] in {POWER GROUND}} {
      continue
    }
    if {![dict exists $original_nets $name] || [dict get $original_nets $name] != $pins} {
      lappend nets [list $name $pins]
    }
  }
  set gone {}
  dict for {name pins} $original_nets {
    if {[$block findNet $name] == "NULL"} {
      lappend gone $name
    }
  }
  set edits [open $path w]
  puts $edits "# Generated by the tile's $label ([file tail [info script]]): its edits"
  puts $edits [list set edit_removed $removed]
  puts $edits [list set edit_cells $cells]
  puts $edits [list set edit_nets $nets]
  puts $edits [list set edit_gone $gone]
  close $edits
  puts "$label: [llength $removed] cells removed, [llength $cells] new or resized, [llength $nets] nets changed, [llength $gone] nets gone"
}

# Clock slew
#
# Sign-off holds every register's clock pin to 60 ps of slew at TT, which
# the flow's own limits do not cover. clock_slews lists the clock pins over
# limit at corner, worst first; the caller sets clock_slew_limit.
proc clock_slews {corner limit} {
  set scenes [sta::find_scenes $corner]
  set over {}
  foreach pin [all_registers -clock_pins] {
    set worst 0.0
    foreach vertex [$pin vertices] {
      foreach edge {rise fall} {
        set worst [expr {max($worst, [$vertex slew_scenes_string $edge $scenes max 0 4])}]
      }
    }
    if {$worst > $limit} {
      lappend over [list [get_full_name $pin] $worst]
    }
  }
  return [lsort -real -decreasing -index 1 $over]
}
proc report_clock_slews {when} {
  set over [clock_slews tt $::clock_slew_limit]
  set worst [expr {[llength $over] ? [lindex $over 0] : {none 0}}]
  puts [format "clock slew at TT %s: %d clock pins over %.0f ps, worst %s %.1f ps" \
    $when [llength $over] $::clock_slew_limit {*}$worst]
}

# Slew repair on a routed tile, with the nets that cross a slice row held:
# their repeaters would stand over the slices, where there are no rows.
proc repair_slew_held {} {
  set held_nets {}
  foreach net [crossing_nets] {
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net != ""} {
      lappend held_nets $sta_net
    }
  }
  foreach sta_net $held_nets {
    set_dont_touch $sta_net
  }
  repair_design -slew_margin 10 -cap_margin 10
  foreach sta_net $held_nets {
    unset_dont_touch $sta_net
  }
  puts "slew: [llength $held_nets] crossing nets held through the repair"
}
