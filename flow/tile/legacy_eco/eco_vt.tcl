# Threshold-flavour swaps on a routed level: procedures for eco_swap.tcl
#
# The L, R and SL flavours of an ASAP7 cell share one footprint and one pin
# layout, so a swap needs no new placement or route, only a new GDS. Setup
# misses take SL cells along their paths; hold misses take slower flavours
# (SL to L, L to R) on cells whose own setup slack can pay for it. Every swap
# is timed on the extracted parasitics read into the session, and a hold swap
# that costs a setup miss is taken back.
#
# A swap takes the parasitics off the nets at the cell's pins (the timer
# drops a net's parasitics when a pin on it is reconnected: in a trial on the
# slice, slack after a few hundred swaps read 17 ps of setup won and then
# 715 ps lost), so swaps go in batches, each followed by a new read of the
# extracted parasitics (proc reannotate, which the caller gives).

# Master of the same cell in another flavour, or "" if there is none
proc vt_twin {master flavour} {
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem]} {
    return ""
  }
  set twin $stem$flavour
  if {$twin == $master || [[ord::get_db] findMaster $twin] == "NULL"} {
    return ""
  }
  return $twin
}

proc vt_flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour]} {
    return $flavour
  }
  return ""
}

# Standard-cell instances along the data part of a path (from its
# startpoint on: with propagated clocks a path's pins reach back to the clock
# source, and a trial that kept them swapped the clock tree's buffers), in
# path order and without repeats. With inner set, the launching
# and the capturing cell are left out: a slower register raises its own hold
# requirement and its launch paths' setup.
proc path_insts {path_end {inner 0}} {
  set insts {}
  # The timer lists a path's pins from its end back to the clock source.
  set pins [lreverse [[$path_end path] pins]]
  set start [get_full_name [get_property $path_end startpoint]]
  set index [lsearch -exact [lmap pin $pins {get_full_name $pin}] $start]
  if {$index < 0} {
    utl::error FLW 60 "path to [get_full_name [get_property $path_end endpoint]] does not pass its startpoint $start"
  }
  set pins [lrange $pins $index end]
  set ends {}
  if {$inner} {
    foreach pin [list [lindex $pins 0] [lindex $pins end]] {
      if {![$pin is_top_level_port]} {
        lappend ends [get_full_name [$pin instance]]
      }
    }
  }
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set inst [$pin instance]
    set name [get_full_name $inst]
    set db_inst [sta::sta_to_db_inst $inst]
    if {$db_inst == "NULL" || [[$db_inst getMaster] isBlock]} {
      continue
    }
    if {$inner && [lsearch -exact $ends $name] >= 0} {
      continue
    }
    if {[lsearch -exact $insts $name] < 0} {
      lappend insts $name
    }
  }
  return $insts
}

# Master of an instance named as the timer names it (the database's names
# differ in their escapes)
proc master_of {name} {
  return [[[sta::sta_to_db_inst [get_cells $name]] getMaster] getName]
}

# Swaps one instance in the timing graph and the database; returns the old
# master. The caller reads the parasitics again before timing.
proc vt_swap {name master} {
  set old [master_of $name]
  # The cell of the first corner's library: the timer finds the other
  # corners' cells from it, but not the other way round (a fast corner's
  # cell put in made the slow corner fast too in a trial).
  set cell ""
  foreach lib_cell [get_lib_cells */$master] {
    if {[string match *_SS_* [get_full_name $lib_cell]]} {
      set cell $lib_cell
    }
  }
  if {$cell == ""} {
    utl::error FLW 61 "no slow-corner cell $master"
  }
  replace_cell [get_cells $name] $cell
  return $old
}

# Worst slack in ps
proc worst {kind} {
  return [worst_slack -$kind]
}

# Setup: every cell on each path below the margin takes its SL twin, worst
# paths first, a batch a round, until the worst slack reaches the margin or
# nothing is left to swap. Returns a dict of instance to new master.
proc setup_swaps {margin rounds reannotate} {
  set swaps [dict create]
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -slack_max $margin -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set paths [lmap path_end $ends {path_insts $path_end}]
    set count 0
    foreach names $paths {
      foreach name $names {
        set master [master_of $name]
        set twin [vt_twin $master SL]
        if {$twin != "" && [vt_flavour $master] != "SL"} {
          vt_swap $name $twin
          dict set swaps $name $twin
          incr count
        }
      }
    }
    if {$count == 0} {
      puts "setup swaps, round $round: [llength $ends] paths under $margin ps, nothing left to swap"
      break
    }
    $reannotate
    puts "setup swaps, round $round: [llength $ends] paths under $margin ps, $count cells to SL; worst setup [worst max], hold [worst min]"
  }
  return $swaps
}

# Hold: on each path below the margin, the inner cells whose output has setup
# slack above guard take the next slower flavour (SL to L, L to R), a batch a
# round. Swaps on the cells of setup paths that then miss are taken back.
proc hold_swaps {margin guard rounds reannotate} {
  set swaps [dict create]
  set slower {SL L L R}
  for {set round 1} {$round <= $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $ends] == 0} {
      break
    }
    set paths [lmap path_end $ends {path_insts $path_end 1}]
    set batch [dict create]
    foreach names $paths {
      foreach name $names {
        if {[dict exists $batch $name]} {
          continue
        }
        set master [master_of $name]
        set flavour [vt_flavour $master]
        if {![dict exists $slower $flavour]} {
          continue
        }
        set twin [vt_twin $master [dict get $slower $flavour]]
        if {$twin == ""} {
          continue
        }
        set room 1e30
        foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
          set room [expr {min($room, [get_property $pin slack_max])}]
        }
        if {$room >= $guard} {
          dict set batch $name [list $master $twin]
        }
      }
    }
    if {[dict size $batch] == 0} {
      puts "hold swaps, round $round: [llength $ends] paths under $margin ps, nothing left to swap"
      break
    }
    dict for {name pair} $batch {
      vt_swap $name [lindex $pair 1]
    }
    $reannotate

    # Setup misses that the batch made: its cells on them go back.
    set undone 0
    set misses [find_timing_paths -path_delay max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1]
    foreach names [lmap path_end $misses {path_insts $path_end}] {
      foreach name $names {
        if {[dict exists $batch $name]} {
          vt_swap $name [lindex [dict get $batch $name] 0]
          dict unset batch $name
          incr undone
        }
      }
    }
    if {$undone > 0} {
      $reannotate
    }
    dict for {name pair} $batch {
      dict set swaps $name [lindex $pair 1]
    }
    puts "hold swaps, round $round: [llength $ends] paths under $margin ps, [dict size $batch] cells slower, $undone taken back; worst setup [worst max], hold [worst min]"
  }
  return $swaps
}
