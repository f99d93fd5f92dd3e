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
