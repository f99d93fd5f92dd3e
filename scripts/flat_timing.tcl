# Flat timing of sssp_tile with its eight slices in one mode at one corner (sta)
#
# Each level is signed off alone against the other's Liberty view, so this
# session links both netlists into one design, reads every level's parasitics
# and times the tile SDC across the boundary. It also measures the insertion
# delay and skew of clk over every register and SRAM clock pin of the tile.

set root [file dirname [file dirname [file normalize [info script]]]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set started [clock seconds]

proc progress {step} {
  puts "[expr {[clock seconds] - $::started}] s: $step"
  flush stdout
}

# The platform file is written for openroad, so its two utility commands are
# mapped onto those of sta.
proc set_thread_count {count} { sta::set_thread_count $count }
proc suppress_message {tool id} { suppress_msg $id }
source $root/flow/common/platform.tcl
read_corner $corner

# netlists
read_verilog $::env(FLAT_SLICE_NETLIST)
read_verilog $::env(FLAT_TILE_NETLIST)
link_design sssp_tile
progress "linked"

set slices [get_cells {g_slice[*].u_slice}]
if {[llength $slices] != 8} {
  error "found [llength $slices] slice instances, not 8"
}
# Taps, fill and decap have no Liberty cell and no signal net, so they are
# left as empty boxes. Any other cell without a model would hide paths.
set physical 0
set unmapped 0
foreach inst [get_cells -hierarchical *] {
  if {![$inst is_leaf] || [$inst liberty_cell] ne "NULL"} {
    continue
  }
  set connected 0
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin net] ne "NULL"} {
      set connected 1
    }
  }
  if {!$connected} {
    incr physical
    continue
  }
  incr unmapped
  if {$unmapped <= 10} {
    puts "no Liberty cell for [get_full_name $inst] ([get_property $inst ref_name])"
  }
}
puts "$physical physical-only instances"
if {$unmapped > 0} {
  error "$unmapped connected instances have no Liberty cell"
}

# parasitics
# The tile's file holds the nets of the top, each slice file those inside the
# slice, so each slice file is read once per instance under its path.
#
# The divider stays / for every file, whatever its *DIVIDER line says. The
# Verilog reader keeps the slice's flat names with the slash escaped
# (u_fetch\/_18908_). Signoff's slice SPEF declares *DIVIDER | and writes the
# same cell as u_fetch/_18908_, which the reader finds only while / is the
# divider, by escaping each slash that leads to no instance. With | as divider
# no name inside a slice matches.

# A slice file whose names do not match the netlist leaves the slices with pin
# loads only, which looks like a fast, clean run. Every driver in a slice must
# therefore be annotated in full, and the session stops otherwise.
set unannotated_limit 0

proc check_annotation {} {
  global slices unannotated_limit
  set counts {}
  foreach slice $slices {
    dict set counts [get_full_name $slice] {none 0 partial 0}
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]

  # Drivers are listed one to a line after each count, and the unannotated
  # loads of a partly annotated driver follow it, indented further. A slice
  # pin is printed under the escaped instance name (g_slice\[0\].u_slice/...).
  set section ""
  foreach line [split $report \n] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
      set section [expr {$partial eq "" ? "none" : "partial"}]
      continue
    }
    if {$section eq "" || ![regexp {^ ((?:[^/\\ ]|\\.)+)/} $line -> owner]} {
      continue
    }
    regsub -all {\\(.)} $owner {\1} owner
    if {[dict exists $counts $owner]} {
      dict with counts $owner {
        incr $section
      }
    }
  }

  set failed 0
  dict for {name count} $counts {
    dict with count {
      puts "$name: $none drivers unannotated, $partial partly annotated"
      if {$none + $partial > $unannotated_limit} {
        set failed 1
      }
    }
  }
  if {$failed} {
    error "slice parasitics left more than $unannotated_limit drivers of a slice unannotated"
  }
}

# The tile file goes first. Read after it, each slice file joins its port
# nets to the tile's, and read before it they would be cut at the slice pins.
proc read_all_parasitics {} {
  global tile_spef slice_spef slices
  if {$tile_spef eq ""} {
    return
  }
  read_spef $tile_spef
  foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
  }
  progress "parasitics read"
  check_annotation
}

set tile_spef $::env(FLAT_TILE_SPEF)
set slice_spef $::env(FLAT_SLICE_SPEF)
read_all_parasitics

# constraints
# With the tree built, the SDC's port budgets count from the mean arrival.
# A netlist without a tree is timed with ideal clocks, as the flow does before
# clock tree synthesis.
set ideal $::env(FLAT_IDEAL)
set clock_tree_built [expr {!$ideal}]
source $root/constraints/tile_${mode}.sdc
progress "constraints read"

# The tile SDC sees each slice as a Liberty cell and leaves out what the slice
# SDC sets inside it: the 10% on the SRAM models, which exist at one corner
# only, and the two-cycle path from each slice's BIST enable register.
set sram_models [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_models
set_timing_derate -late -cell_delay 1.10 $sram_models
set enable_regs [get_cells {g_slice[*].u_slice/bist_enable_q_reg}]
if {[llength $enable_regs] != 8} {
  error "found [llength $enable_regs] slice BIST enable registers, not 8"
}
if {$mode eq "func"} {
  set_multicycle_path -setup 2 -from $enable_regs -to [all_registers]
  set_multicycle_path -hold 1 -from $enable_regs -to [all_registers]
}
if {$mode eq "bist"} {
  set_case_analysis 0 [get_pins -of_objects $enable_regs -filter "lib_pin_name == QN"]
}

if {!$ideal} {
  set_propagated_clock [all_clocks]
}
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The SDC asked for arrivals before its set_load, and the timer keeps the
# reduced load it saw then until the parasitics are read again.
read_all_parasitics
sta::worst_slack_cmd max
progress "timed"

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

# clock arrivals
# Every register and SRAM clock pin reached by the rising edge of clk, early
# and late, from the clk port. The signoff helper reads the same path tags for
# its mean arrival. Ideal clocks have no arrival to measure.
#
# The latest late and earliest early arrival of clk's rising edge at a
# vertex, or nothing where clk does not reach it
proc clk_times {vertex} {
  set times {max {} min {}}
  foreach side {max min} {
    foreach transition {rise fall} {
      dict for {key time} [::clock_arrival::edges $vertex $transition $side] {
        lassign $key clock path_corner source_edge
        if {$clock eq "clk" && $source_edge eq "rise"} {
          dict lappend times $side $time
        }
      }
    }
  }
  if {![llength [dict get $times max]] || ![llength [dict get $times min]]} {
    return {}
  }
  return [list [tcl::mathfunc::max {*}[dict get $times max]] [tcl::mathfunc::min {*}[dict get $times min]]]
}

# The clock tree behind the sinks, for the skew with the common path credited
# (scripts/clock_skew.py): each driver pin on clk's way to a sink, with the
# driver of its cell's clock input as parent. The graph's wire edge into a
# load comes from its net's driver; a driver's cell arcs come from its
# inputs, of which the one in the clock network that clk reaches is taken
# (the latest, should a cell have two).
proc wire_driver {vertex} {
  set found ""
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      set found [$edge from]
    }
  }
  $edges finish
  return $found
}

proc clock_input {vertex} {
  set found ""
  set found_late 0
  set edges [$vertex in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    set from [$edge from]
    if {[$edge role] in {wire width period} || $from == $vertex || ![sta::is_clock [$from pin]]} {
      continue
    }
    set times [clk_times $from]
    if {$times ne {} && ($found eq "" || [lindex $times 0] > $found_late)} {
      set found $from
      set found_late [lindex $times 0]
    }
  }
  $edges finish
  return $found
}

set tree_nodes [dict create]
proc tree_node {vertex} {
  set name [get_full_name [$vertex pin]]
  if {[dict exists $::tree_nodes $name]} {
    return $name
  }
  set times [clk_times $vertex]
  if {$times eq {}} {
    error "clock driver $name has no arrival of clk"
  }
  set parent -
  set input [clock_input $vertex]
  if {$input ne ""} {
    set driver [wire_driver $input]
    if {$driver eq ""} {
      error "clock input [get_full_name [$input pin]] has no driver"
    }
    set parent [tree_node $driver]
  }
  dict set ::tree_nodes $name [list $parent {*}$times]
  return $name
}

set sinks 0
set others 0
set late {}
set early {}
set tree_sinks {}
if {!$ideal} {
  foreach pin [all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    set times [clk_times $vertex]
    if {$times eq {}} {
      incr others
      continue
    }
    incr sinks
    set name [get_full_name $pin]
    lappend late [list [lindex $times 0] $name]
    lappend early [list [lindex $times 1] $name]
    set driver [wire_driver $vertex]
    if {$driver eq ""} {
      error "clock pin $name has no driver"
    }
    lappend tree_sinks [list $name [tree_node $driver] {*}$times]
  }
  if {$sinks == 0} {
    error "clk reaches no register clock pin"
  }
  set late [lsort -real -index 0 $late]
  set early [lsort -real -index 0 $early]
  lassign [lindex $late end] late_max late_max_pin
  lassign [lindex $late 0] late_min late_min_pin
  lassign [lindex $early end] early_max early_max_pin
  lassign [lindex $early 0] early_min early_min_pin
  progress "clock arrivals measured"
}

# Skew with the common path credited: the design review's R9 counts the
# derate on the clock path that two sinks do not share. The tree goes to a
# file beside the report, and scripts/clock_skew.py finds the worst pair.
if {!$ideal} {
  set tree_file [file rootname $::env(FLAT_REPORT)]_clock_tree.txt
  set file [open $tree_file w]
  puts $file "# clk tree of sssp_tile, mode $mode, corner $corner, written by scripts/flat_timing.tcl; times in ps"
  dict for {name record} $tree_nodes {
    lassign $record parent node_late node_early
    puts $file "node $name $parent [ps $node_late] [ps $node_early]"
  }
  foreach record $tree_sinks {
    lassign $record name node sink_late sink_early
    puts $file "sink $name $node [ps $sink_late] [ps $sink_early]"
  }
  close $file
  set skew_lines [split [string trim [exec python3 $root/scripts/clock_skew.py $tree_file]] \n]
  set skew_common ""
  set skew_pair ""
  foreach line $skew_lines {
    regexp {^figure skew_common (\S+)$} $line -> skew_common
    regexp {^pair (.*)$} $line -> skew_pair
  }
  if {![string is double -strict $skew_common]} {
    error "scripts/clock_skew.py gave no skew_common figure: $skew_lines"
  }
  progress "clock tree: [dict size $tree_nodes] driver pins, skew with common path credited $skew_common ps"
}

# report
sta::redirect_file_begin $::env(FLAT_REPORT)
sta::report_line "Flat timing of sssp_tile, mode $mode, corner $corner"
sta::report_line "tile netlist  $::env(FLAT_TILE_NETLIST)"
sta::report_line "slice netlist $::env(FLAT_SLICE_NETLIST) (8 instances)"
if {$tile_spef eq ""} {
  sta::report_line "parasitics    none (pin loads only)"
} else {
  sta::report_line "parasitics    $tile_spef, $slice_spef"
}
sta::report_line "clocks        [expr {$ideal ? "ideal" : "propagated"}]"
sta::report_line ""
if {$tile_spef ne ""} {
  report_parasitic_annotation
  sta::report_line ""
}

sta::report_line "== setup"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
sta::report_line "== hold"
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

sta::report_line "== clk arrival"
if {$ideal} {
  sta::report_line "not measured, clocks are ideal"
} else {
  sta::report_line "$sinks register and SRAM clock pins on clk, $others on other clocks or none"
  sta::report_line "latest late arrival     [ps $late_max] ps at $late_max_pin"
  sta::report_line "earliest late arrival   [ps $late_min] ps at $late_min_pin"
  sta::report_line "latest early arrival    [ps $early_max] ps at $early_max_pin"
  sta::report_line "earliest early arrival  [ps $early_min] ps at $early_min_pin"
  sta::report_line "skew, late to early     [ps [expr {$late_max - $early_min}]] ps"
  sta::report_line "skew, late arrivals     [ps [expr {$late_max - $late_min}]] ps"
  sta::report_line "skew, early arrivals    [ps [expr {$early_max - $early_min}]] ps"
  sta::report_line "skew, common path credited $skew_common ps: $skew_pair"
  sta::report_line "clock tree              [dict size $tree_nodes] driver pins, in $tree_file"
}
sta::report_line ""

# The summary takes these lines. Insertion is the latest late arrival. Skew
# runs from it to the earliest early arrival, so that the derate counts on
# the whole of both paths, shared part included; skew_common is the worst
# pair with the derate's spread on their common path taken back, as the
# design review's R9 budgets it (the derate on the path two sinks do not
# share).
sta::report_line "== figures (ps)"
sta::report_line "figure setup_wns [ps [sta::worst_slack_cmd max]]"
sta::report_line "figure setup_tns [ps [sta::total_negative_slack_cmd max]]"
sta::report_line "figure setup_violators [sta::endpoint_violation_count max]"
sta::report_line "figure hold_wns [ps [sta::worst_slack_cmd min]]"
sta::report_line "figure hold_violators [sta::endpoint_violation_count min]"
if {$ideal} {
  foreach figure {insertion_max insertion_min skew skew_common} {
    sta::report_line "figure $figure ideal"
  }
} else {
  sta::report_line "figure insertion_max [ps $late_max]"
  sta::report_line "figure insertion_min [ps $early_min]"
  sta::report_line "figure skew [ps [expr {$late_max - $early_min}]]"
  sta::report_line "figure skew_common $skew_common"
}
sta::report_line "figure seconds [expr {[clock seconds] - $started}]"
sta::redirect_file_end
progress "reported"
