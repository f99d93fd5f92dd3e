# Clock tree helpers shared by both levels

# Takes every block (SRAM or slice) clock pin off the named net and returns
# the pins.
proc detach_macro_clocks {net_name} {
  set block [ord::get_db_block]
  set net [$block findNet $net_name]
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend pins $iterm
    }
  }
  foreach iterm $pins {
    $iterm disconnect
  }
  return $pins
}

# Gives each pin a buffer of its own, driven from the net that feeds the
# nearest leaf buffer, so that the pin sees the same buffer depth as the
# registers around it. A leaf buffer drives no other clock buffer. An SRAM
# clock pin loads 25 fF, so its buffer is larger than the leaves.
proc attach_to_leaves {pins root_name master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || ![string match clkbuf* [[$driver getInst] getName]]} {
      continue
    }
    set leaf 1
    foreach iterm [$net getITerms] {
      if {$iterm != $driver && [string match clkbuf* [[$iterm getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {$leaf} {
      lappend leaves [list [$driver getInst] {*}[[$driver getInst] getLocation]]
    }
  }
  if {[llength $leaves] == 0} {
    utl::error FLW 10 "no leaf clock buffers below $root_name"
  }

  set count 0
  foreach iterm $pins {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best {}
    set best_distance 0
    foreach leaf $leaves {
      lassign $leaf inst leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best == {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
        set best_location [list $leaf_x $leaf_y]
      }
    }

    set feed [[$best findITerm A] getNet]
    set name clkbuf_macro_$count
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block ${name}_$root_name]

    # The SRAM pins are 24 nm squares on M4 under the macro's M1 to M4
    # obstruction and between the M4 tracks. The router reaches them only
    # through an M3 jog, which clock nets held to M4 and above can't take,
    # so this last hop is routed as a signal.
    $net setSigType SIGNAL
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    # At the leaf's place: beside the SRAM pin, the legaliser put one into a
    # short row by the macro whose supply reads 0.83% of drop
    # (signoff-slice-6).
    $buffer setLocation {*}$best_location
    $buffer setPlacementStatus PLACED
    incr count
    puts [format "%s/%s on %s beside %s, %.1f um away" [[$iterm getInst] getName] \
      [[$iterm getMTerm] getName] $name [$best getName] [expr {double($best_distance) / $dbu}]]
  }
  global_connect
}

# Spread of the clock arrival over the registers, at each corner loaded
proc report_sink_spread {clock} {
  set times {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    dict for {corner time} $corners {
      dict lappend times $corner [sta::time_sta_ui $time]
    }
  }
  dict for {corner values} $times {
    set values [lsort -real $values]
    set count [llength $values]
    set line "$clock $corner: $count registers, arrival"
    foreach percent {0 1 10 50 90 99 100} {
      set index [expr {min($count - 1, $percent * $count / 100)}]
      append line [format " p%d %.1f" $percent [lindex $values $index]]
    }
    puts "$line ps"
  }
}

# Insertion and skew, at every corner loaded. This OpenSTA's report_clock_skew
# fails on -clocks, so it reports every clock.
proc report_clock_tree {} {
  report_clock_skew -digits 1
  report_clock_latency -digits 1
}

# Mean SS arrival of the sinks below each leaf buffer, in ps
proc leaf_arrivals {clock} {
  sta::worst_slack_cmd max
  set sums {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$driver == "NULL"} {
      continue
    }
    dict lappend sums [[$driver getInst] getName] [sta::time_sta_ui [dict get $corners ss]]
  }
  set means {}
  dict for {name values} $sums {
    dict set means $name [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# Steps clock buffers along a ladder of drive strengths to bring the
# earliest and the latest leaves into a window of the given width (ps)
# around the median. Each round looks from the root down for the highest
# buffer whose leaves all lie on one side of the window's middle and reach
# past its edge: it steps down if they are early and up if they are late,
# and nothing below it steps in that round. A leaf buffer only steps down:
# a stronger leaf loads its branch and makes its siblings later. Only
# masters change, so the tree keeps its shape and its wires.
proc balance_tree {clock width ladder {rounds 8}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set stepped {}
  for {set round 0} {$round < $rounds} {incr round} {
    set means [leaf_arrivals $clock]
    set values [lsort -real [dict values $means]]
    set median [lindex $values [expr {[llength $values] / 2}]]
    set low [expr {$median - $width / 2.0}]
    set high [expr {$median + $width / 2.0}]

    # every buffer above each leaf, root first
    set below {}
    set paths {}
    dict for {name mean} $means {
      set inst [$block findInst $name]
      set path {}
      while {$inst != "NULL" && [lsearch -exact $ladder [[$inst getMaster] getName]] >= 0} {
        set path [linsert $path 0 [$inst getName]]
        dict lappend below [$inst getName] $mean
        set feed [[$inst findITerm A] getNet]
        if {$feed == "NULL" || [$feed getFirstOutput] == "NULL"} {
          break
        }
        set inst [[$feed getFirstOutput] getInst]
      }
      lappend paths $path
    }

    set steps {}
    foreach path $paths {
      foreach name $path {
        if {[dict exists $steps $name]} {
          break
        }
        set sorted [lsort -real [dict get $below $name]]
        set first [lindex $sorted 0]
        set last [lindex $sorted end]
        set step 0
        if {$last < $median && $first < $low} {
          set step -1
        } elseif {$first > $median && $last > $high && $name != [lindex $path end]} {
          set step 1
        }
        # a buffer never steps back, or two rounds undo each other, and one
        # at the end of the ladder leaves the step to the buffers below it
        set index [lsearch -exact $ladder [[[$block findInst $name] getMaster] getName]]
        set next [expr {$index + $step}]
        if {$step != 0 && $next >= 0 && $next < [llength $ladder]
            && (![dict exists $stepped $name] || [dict get $stepped $name] == $step)} {
          dict set steps $name $step
          dict set stepped $name $step
          break
        }
      }
    }

    set count 0
    dict for {name step} $steps {
      set inst [$block findInst $name]
      set index [lsearch -exact $ladder [[$inst getMaster] getName]]
      set next [expr {$index + $step}]
      if {$next < 0 || $next >= [llength $ladder]} {
        continue
      }
      $inst swapMaster [$db findMaster [lindex $ladder $next]]
      incr count
    }
    puts [format "balance_tree %d: %d leaves, median %.1f ps, spread %.1f ps, %d buffers stepped" \
      $round [llength $values] $median [expr {[lindex $values end] - [lindex $values 0]}] $count]
    if {$count == 0} {
      break
    }
    detailed_placement
    estimate_parasitics -placement
  }
}
