# Slack through each slice's port groups in flat timing, one mode at one corner (sta), read by scripts/budget_slack.py

set budget_script [file normalize [info script]]
set budget_out $::env(BUDGET_OUT)

# session
# The flat timing session as it stands (netlists, parasitics, tile SDC of the
# mode, the slice SDC's own additions, propagated clocks), with its own report.
source [file join [file dirname $budget_script] flat_timing.tcl]

# port groups
# Every slice port is in exactly one group, or in the list of ports that carry
# no data: clk, and slice_id, which the top ties to each slice's number.
set port_groups {
  memory {mem_req_* mem_rsp_*}
  crossbar {xbar_out_* xbar_in_*}
  bucket {bucket_*}
  ring_bist {ring_* bist_*}
  reset {rst_n}
  scan {scan_en test_mode scan_in* scan_out*}
}
set no_data_ports {clk slice_id*}

# The groups that the tile SDC leaves without a path in a mode. In func and
# bist scan_en and test_mode are held at 0 and the chain ends are false paths.
# Shift keeps the functional groups at 10 ns, because the scan flops' Liberty
# has setup and hold checks on D that no value of SE turns off.
set untimed {
  func {scan}
  bist {scan}
  shift {}
}

proc port_group {port} {
  foreach {group patterns} $::port_groups {
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        return $group
      }
    }
  }
  foreach pattern $::no_data_ports {
    if {[string match $pattern $port]} {
      return ""
    }
  }
  error "slice port $port is in no group"
}

proc inside {pin slice} {
  set instance [$pin instance]
  while {$instance ne "NULL" && [get_full_name $instance] ne ""} {
    if {$instance eq $slice} {
      return 1
    }
    set instance [$instance parent]
  }
  return 0
}

# A path through a slice input pin reaches a leaf load inside the slice, and
# one through an output pin a leaf load outside it. Each such load is reached
# only through the pin, so the least slack over those loads is the least
# slack of the paths through the pin.
proc far_loads {hpin slice} {
  set want_inside [expr {[sta::pin_direction $hpin] eq "input"}]
  set loads {}

  # A pin left open at the top has no net outside, and no path either.
  set net [$hpin net]
  if {$net eq "NULL"} {
    return {}
  }
  foreach pin [sta::net_connected_pins_sorted $net] {
    if {[$pin is_leaf] && [$pin is_load] && [inside $pin $slice] == $want_inside} {
      lappend loads $pin
    }
  }
  return $loads
}

proc slack_ps {pin side} {
  set slack [get_property $pin slack_$side]
  if {$slack eq "INF" || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# slack by slice, group and direction
set results [dict create]
foreach slice $slices {
  regexp {g_slice\[(\d)\]} [get_full_name $slice] -> index
  set iterator [$slice pin_iterator]
  while {[$iterator has_next]} {
    set hpin [$iterator next]
    set port [$hpin port_name]
    set group [port_group $port]
    if {$group eq ""} {
      continue
    }
    set direction [expr {[sta::pin_direction $hpin] eq "input" ? "in" : "out"}]
    set key [list $index $group $direction]
    if {![dict exists $results $key]} {
      dict set results $key {pins 0 timed 0 max {} max_pin - min {} min_pin - hpins {}}
    }
    dict with results $key {
      incr pins
      lappend hpins $hpin
      set pin_timed 0
      foreach load [far_loads $hpin $slice] {
        foreach side {max min} {
          set slack [slack_ps $load $side]
          if {$slack eq ""} {
            continue
          }
          set pin_timed 1
          if {[set $side] eq "" || $slack < [set $side]} {
            set $side $slack
            set ${side}_pin $port
          }
        }
      }
      incr timed $pin_timed
    }
  }
  $iterator finish
}
progress "pin slacks read"

# Cross-check: the least setup and hold entries again, as the timer's own
# worst path through the group's pins.
foreach side {max min} {
  set least ""
  dict for {key record} $results {
    set slack [dict get $record $side]
    if {$slack ne "" && ($least eq "" || $slack < [dict get $results $least $side])} {
      set least $key
    }
  }
  if {$least eq ""} {
    set cross($side) "-\t-"
    continue
  }
  set worst ""
  foreach path_end [find_timing_paths -through [dict get $results $least hpins] -path_delay $side] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "no path through [join $least /] in the timer's own search"
  }
  if {abs($worst - [dict get $results $least $side]) > 0.05} {
    error "[join $least /] $side: [format %.2f $worst] ps on the worst path, [format %.2f [dict get $results $least $side]] ps at the loads"
  }
  set cross($side) "[join $least /]\t[format %.2f $worst]"
}
progress "cross-checked"

# table
set missing {}
set file [open $budget_out w]
puts $file "# slice port groups in flat timing, mode $mode, corner $corner, written by scripts/budget_slack.tcl; slack in ps"
puts $file "session\t$mode\t$corner\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]\t[format %.2f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts $file "cross\tmax\t$cross(max)"
puts $file "cross\tmin\t$cross(min)"
foreach key [lsort [dict keys $results]] {
  lassign $key index group direction
  dict with results $key {
    set state timed
    if {$group in [dict get $untimed $mode]} {
      set state untimed
      if {$timed > 0} {
        error "slice $index $group $direction: $timed pins with a path where the SDC leaves the group untimed"
      }
    } elseif {$timed == 0} {
      lappend missing "slice $index $group $direction"
    }
    set setup [expr {$max eq "" ? "-" : [format %.2f $max]}]
    set hold [expr {$min eq "" ? "-" : [format %.2f $min]}]
    puts $file "group\t$index\t$group\t$direction\t$state\t$pins\t$timed\t$setup\t$max_pin\t$hold\t$min_pin"
  }
}
if {[llength $missing]} {
  close $file
  error "no path through [join $missing {, }]"
}
puts $file "end\t[dict size $results]"
close $file
progress "BUDGET_SLACK written"
