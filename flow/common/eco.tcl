# ECO procedures shared by both routed levels

source $::env(ROOT)/flow/common/extract.tcl

proc inst_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $state
}

# Slew misses
#
# Each driver of a pin over its slew limit takes the SLVT cell of the same
# footprint, which needs no new placement or route. signoff-slice-3 found 9
# pins over by at most 1.3 ps on two nets that the resizer's own estimates had
# passed.
proc slew_swaps {out_dir} {
  set report $out_dir/reports/eco_slew.rpt
  report_check_types -max_slew -violators > $report
  set swaps [dict create]
  set text [open $report]
  while {[gets $text line] >= 0} {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set net [get_nets -of_objects [get_pins $name]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      set master [get_property $cell ref_name]
      if {![regsub {_ASAP7_75t_[LR]$} $master {_ASAP7_75t_SL} faster]} {
        continue
      }
      if {[[ord::get_db] findMaster $faster] != "NULL"} {
        dict set swaps [get_full_name $cell] $faster
      }
    }
  }
  close $text
  return $swaps
}

# The routed database is read again in a session of its own for the swap,
# since this session's copy lost the router's patches in extraction.
proc apply_swaps {in out swaps} {
  set script [file rootname $out]_swap.tcl
  set text [open $script w]
  puts $text "read_db $in"
  puts $text "set block \[ord::get_db_block\]"
  # the timer's names escape brackets differently from the database's
  dict for {name master} $swaps {
    set db_name [[sta::sta_to_db_inst [get_cells $name]] getName]
    puts $text "\[\$block findInst {$db_name}\] swapMaster \[\[ord::get_db\] findMaster $master\]"
  }
  puts $text "write_db $out"
  close $text
  exec openroad -exit -no_splash $script >@ stdout 2>@ stderr
  puts "ECO: [dict size $swaps] cells swapped"
}
