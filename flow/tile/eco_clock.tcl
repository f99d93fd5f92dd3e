# Clock edits of the tile's timing ECO, on the routed database with extracted
# parasitics (flow/tile/eco.tcl)
#
# Ring clock
#
# The tree builder made one tree for ring_clk from its pin on the north edge.
# Its 147 registers stand in two groups: 81 in the north strip above the
# middle channel and 66 at the top of the band below it, 190 um apart across
# the north slices. The builder's upper buffers fell inside a slice and the
# legaliser moved every one of them to the band's top row, strung 160 um
# along it, so that six leaf nets each ran 190 um up the middle channel to a
# buffer beside the north registers. Those nets differ in length and layer:
# the leaves of two neighbouring registers of u_ring_head differed by 120 ps
# at FF (hold -84.9 ps, signoff-tile-2), and 26 clock pins had 89.9 ps of slew
# at TT against 60 ps.
#
# The ECO builds the ring tree again by hand: a root beside the pin, one branch
# buffer for each group, and leaf buffers over clusters of at most 12
# registers within 30 um. Only the band branch's net crosses the slices. The
# earlier branch then gets delay buffers until the two groups' mean arrivals
# agree (balance_points).

# Places a new clock buffer at x y (um) between in_net and a new net
proc eco_clock_buffer {name master in_net x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set out_net [odb::dbNet_create $block ${name}_clk]
  $out_net setSigType CLOCK
  [$inst findITerm A] connect $in_net
  [$inst findITerm Y] connect $out_net
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  return $out_net
}

# The buffers and inverters of the tree below net, and the clock pins that it
# reaches (every other input pin)
proc clock_tree_below {net} {
  set buffers {}
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV)} $master]} {
        lappend buffers $inst
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc iterm_location {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Splits the pins along the longer side of their box, at a gap wider than
# half of max_span or else at the median, until each group has at most
# max_count pins within max_span um (half perimeter).
proc cluster_pins {pins max_count max_span} {
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [iterm_location $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $max_count && $span_x + $span_y <= $max_span} {
    return [list $pins]
  }
  set index [expr {$span_x >= $span_y ? 0 : 1}]
  set keyed {}
  foreach iterm $pins {
    lappend keyed [list [lindex [iterm_location $iterm] $index] $iterm]
  }
  set keyed [lsort -real -index 0 $keyed]
  # A pin far from the rest goes off at the widest gap, so that it does
  # not leave small groups behind.
  set half [expr {[llength $keyed] / 2}]
  set widest 0.0
  for {set index 1} {$index < [llength $keyed]} {incr index} {
    set gap [expr {[lindex $keyed $index 0] - [lindex $keyed [expr {$index - 1}] 0]}]
    if {$gap > $widest} {
      set widest $gap
      set widest_index $index
    }
  }
  if {$widest > $max_span / 2} {
    set half $widest_index
  }
  set low {}
  set high {}
  foreach item [lrange $keyed 0 [expr {$half - 1}]] {
    lappend low [lindex $item 1]
  }
  foreach item [lrange $keyed $half end] {
    lappend high [lindex $item 1]
  }
  return [concat [cluster_pins $low $max_count $max_span] [cluster_pins $high $max_count $max_span]]
}

proc centroid {pins} {
  set total_x 0.0
  set total_y 0.0
  foreach iterm $pins {
    lassign [iterm_location $iterm] x y
    set total_x [expr {$total_x + $x}]
    set total_y [expr {$total_y + $y}]
  }
  return [list [expr {$total_x / [llength $pins]}] [expr {$total_y / [llength $pins]}]]
}

# Rebuilds the tree of the named clock from its port: returns the branch
# buffers, one for the registers north of split_y and one for the rest.
proc rebuild_ring_tree {clock split_y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_net [$block findNet $clock]
  lassign [clock_tree_below $port_net] buffers sinks
  puts "ring tree: [llength $buffers] buffers and [llength $sinks] clock pins before"
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach inst $buffers {
    set out_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$out_net != "NULL"} {
      odb::dbNet_destroy $out_net
    }
  }
  set groups {north {} band {}}
  foreach iterm $sinks {
    lassign [iterm_location $iterm] x y
    dict lappend groups [expr {$y > $split_y ? "north" : "band"}] $iterm
  }
  set pin_box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set root [eco_clock_buffer ${clock}_root BUFx16f_ASAP7_75t_L $port_net $pin_x [expr {$pin_y - 3.0}]]
  set branches {}
  dict for {group pins} $groups {
    if {![llength $pins]} {
      continue
    }
    lassign [centroid $pins] x y
    set branch [eco_clock_buffer ${clock}_$group BUFx16f_ASAP7_75t_L $root $x $y]
    set leaf_index 0
    foreach cluster [cluster_pins $pins 12 30.0] {
      lassign [centroid $cluster] leaf_x leaf_y
      set leaf [eco_clock_buffer ${clock}_${group}_leaf$leaf_index BUFx8_ASAP7_75t_L $branch $leaf_x $leaf_y]
      foreach iterm $cluster {
        $iterm connect $leaf
      }
      puts [format "ring tree: %s leaf %d, %d pins at %.1f %.1f" $group $leaf_index [llength $cluster] $leaf_x $leaf_y]
      incr leaf_index
    }
    lappend branches [$block findInst ${clock}_$group]
  }
  global_connect
  return $branches
}

# Balance
#
# Mean arrival at SS of the clock pins below each point: a buffer's registers,
# or a slice's clock pin plus the slice's own insertion from its views. Every
# point gets BUFx4 delay buffers after it until it is within half a buffer
# of the latest point. After each round the command reannotate gives
# the changed nets new parasitics.
proc point_arrival {inst clock slice_insertion} {
  set latencies [dict get [::clock_arrival::latencies] $clock]
  lassign [clock_tree_below [[$inst findITerm Y] getNet]] buffers sinks
  set total 0.0
  set count 0
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {[[[$iterm getInst] getMaster] isBlock]} {
      set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
      set time [expr {[sta::time_sta_ui [dict get $times $clock ss]] + $slice_insertion}]
    } elseif {[dict exists $latencies $pin]} {
      set time [sta::time_sta_ui [dict get $latencies $pin ss]]
    } else {
      continue
    }
    set total [expr {$total + $time}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 40 "no clock pin of $clock below [$inst getName]"
  }
  return [expr {$total / $count}]
}

# count BUFx4 delay buffers at the input of inst, placed 1 um apart beside it
proc add_delay {inst count tag} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  for {set index 0} {$index < $count} {incr index} {
    set input [$inst findITerm A]
    lassign [$inst getLocation] x y
    set net [$input getNet]
    $input disconnect
    $input connect [eco_clock_buffer [$inst getName]_${tag}_$index BUFx4_ASAP7_75t_L $net \
      [expr {double($x) / $dbu - 1.0 - $index}] [expr {double($y) / $dbu}]]
  }
}

# count BUFx4 delay buffers after inst, between it and the loads of its
# output net. The net into inst keeps its pins, and so its extracted
# parasitics: for a tap or a slice buffer that is the long net from its half
# buffer, whose placement estimate ran up to 36 ps early (trial eco-repair-2).
proc add_delay_after {inst count tag} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$inst getLocation] x y
  set output [$inst findITerm Y]
  set loads [$output getNet]
  $output disconnect
  set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_${tag}_in]
  $net setSigType CLOCK
  $output connect $net
  for {set index 0} {$index < $count} {incr index} {
    set name [$inst getName]_${tag}_$index
    set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] $name]
    [$buffer findITerm A] connect $net
    if {$index == $count - 1} {
      set net $loads
    } else {
      set net [odb::dbNet_create [ord::get_db_block] ${name}_clk]
      $net setSigType CLOCK
    }
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {round($x + (1.0 + $index) * $dbu)}] $y
    $buffer setPlacementStatus PLACED
  }
}

# Takes off the delay buffers that the clock-tree stage put ahead of inst
# (cts.tcl names them INST_delayROUND_INDEX) and returns their count.
#
# The tree stage balanced the taps and slice buffers on placement estimates,
# and the ECO's balance can only add delay. In eco-repair-4 the latest point
# was clk_band_tap2 at 543.2 ps, behind four such buffers (about 130 ps), so
# every other point was delayed to it. With the tree stage's delays gone,
# the balance starts again from the points' own arrivals.
proc remove_delays_before {inst} {
  set block [ord::get_db_block]
  set input [$inst findITerm A]
  set pattern "^[string map {. \\.} [$inst getName]]_delay\\d+_\\d+\$"
  set removed 0
  while {1} {
    set net [$input getNet]
    set driver [$net getFirstOutput]
    if {$driver == "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set buffer [$driver getInst]
    if {![regexp $pattern [$buffer getName]]} {
      break
    }
    set in_net [[$buffer findITerm A] getNet]
    $input disconnect
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
    $input connect $in_net
    incr removed
  }
  return $removed
}

set ::delay_step 24.0

# Delays each point until its mean arrival is within a buffer of the latest
# point's, as measured before any edit.
#
# The target stays where the first round finds it. A buffer adds more than
# the nominal step where its load is large (up to 37 ps for 24), and a
# target taken anew in each round followed every overshoot: in
# tile-eco-route-1's ECO the latest point rose from 516.3 to 555.6 ps over
# four rounds; flat insertion was 563.8 ps before that ECO (flat-4) and
# 642.7 ps after it (flat-5). Each round also adds only whole steps that fit
# below the target, so that no point passes it by more than a buffer's
# excess.
proc balance_points {points clock slice_insertion tag reannotate} {
  set step $::delay_step
  set target {}
  for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set arrivals {}
    foreach inst $points {
      dict set arrivals $inst [point_arrival $inst $clock $slice_insertion]
    }
    if {$target == {}} {
      set target [tcl::mathfunc::max {*}[dict values $arrivals]]
    }
    set added 0
    dict for {inst arrival} $arrivals {
      set count [expr {max(0, int(floor(($target - $arrival) / $step)))}]
      puts [format "balance %s %d: %-24s %.1f ps, target %.1f ps, %d more" $tag $round [$inst getName] $arrival $target $count]
      if {$count > 0} {
        add_delay_after $inst $count ${tag}${round}
      }
      incr added $count
    }
    if {$added == 0} {
      return
    }
    global_connect
    $reannotate
  }
}

# Delays inst until the mean arrival below it is within half a buffer of
# target (ps)
proc delay_to {inst clock target tag reannotate} {
  for {set round 0} {$round < 4} {incr round} {
    sta::worst_slack_cmd max
    set arrival [point_arrival $inst $clock 0.0]
    set count [expr {int(round(($target - $arrival) / $::delay_step))}]
    puts [format "delay %s %d: %-24s %.1f ps, target %.1f ps, %d more" $tag $round [$inst getName] $arrival $target $count]
    if {$count <= 0} {
      return
    }
    add_delay $inst $count ${tag}${round}
    global_connect
    $reannotate
  }
}

# Each net's pins, to find the nets that the edits changed
proc net_signatures {} {
  set signatures {}
  foreach net [[ord::get_db_block] getNets] {
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# Legalises the cells that are new since state (inst_state) or have another
# master, with every other cell held in place
proc legalize_changed {state} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] != "PLACED" || ![dict exists $state $name]} {
      continue
    }
    if {[lindex [dict get $state $name] 0] == [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_connect
}
