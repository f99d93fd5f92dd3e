# Hand-off views of a routed level, into $VIEWS (build/<level>/views), from
# $OUT/6_final.odb. The Makefile's views target runs one session for each of:
#
# CORNER=ss|tt|ff: the func timing model (Liberty) at that corner. One corner
#   a session: with several corners loaded the fast view gets the slow delays.
#   The SS session runs first and also writes the LEF abstract, the netlist
#   with scan and the extracted SPEF (extract_ss.spef). The kit's extraction
#   rules have one RC corner, so the SPEF would be the same at TT and FF; their
#   sessions extract for their own timing and drop the file.
# LIBERTY=shift with CORNER: the shift timing model at that corner
#   (<top>_shift_<corner>.lib), from constraints/<level>_shift.sdc in $SDC and
#   the SS session's SPEF. For the tile, $SLICE_VIEWS must hold the slice's
#   shift models.
# MODE=func|shift|bist with CORNER: the SDC of that mode as sign-off reads
#   it at that corner (constraints/<level>_<mode>.sdc in $SDC), written out
#   resolved. It is read after the SS session's SPEF, with the clock tree
#   built and the ports' driving cell, as signoff's timing runs read it, so
#   the port budgets name the register that sign-off takes for the mean
#   clock arrival at that corner (which differs between corners).
#
# No output carries a date: write_sdc runs with -no_timestamp, and the
# Makefile blanks the SPEF's *DATE line before it compresses the file.

source $::env(ROOT)/flow/common/platform.tcl
source $::env(ROOT)/flow/common/extract.tcl
set out_dir $::env(OUT)
set views $::env(VIEWS)
set corner $::env(CORNER)
set top $::env(TOP)
file mkdir $views

set model $corner
if {[info exists ::env(LIBERTY)]} {
  if {$::env(LIBERTY) ne "shift"} {
    utl::error FLW 21 "LIBERTY is $::env(LIBERTY): it must be shift, or unset for the func model"
  }
  set model shift_$corner
}

read_db $out_dir/6_final.odb
read_corner $corner
if {[info exists ::env(SLICE_VIEWS)]} {
  read_liberty $::env(SLICE_VIEWS)/sssp_slice_$model.lib
}

if {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
  if {![file exists $views/extract_ss.spef]} {
    utl::error FLW 20 "$views/extract_ss.spef is missing: the SS session must run first"
  }
  read_spef $views/extract_ss.spef
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  write_sdc -no_timestamp $views/${top}_${mode}_$corner.sdc
  exit
}

# One corner a session and no driving cell, as for the slice's views
set ::abstract_views 1
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
if {$model eq $corner} {
  extract_for_timing $views/extract_$corner.spef $corner
} else {
  if {![file exists $views/extract_ss.spef]} {
    utl::error FLW 22 "$views/extract_ss.spef is missing: the SS session must run first"
  }
  read_spef $views/extract_ss.spef

  # The shift SDC holds scan_en and test_mode at 1, and a constant port gets
  # no arcs in the model. We free both so that the chip can time them, and a
  # chip that holds them at 1 still sees no check on them.
  unset_case_analysis [get_ports {scan_en test_mode}]
}

# write_timing_model may order a pin's timing groups differently from one
# run to the next (the tile's ring_rst_n has a setup arc from each clock), so
# every run of sibling groups of one kind without a name, such as timing(),
# is put in the order of its text.
proc liberty_sorted {lines} {
  set out {}
  set runs {}
  set kind ""
  set at 0
  set count [llength $lines]
  while {$at < $count} {
    set line [lindex $lines $at]
    if {![regexp {^\s*(\w+)\s*\((.*)\)\s*\{\s*$} $line -> name argument]} {
      liberty_flush out runs
      set kind ""
      lappend out $line
      incr at
      continue
    }
    # the group to its closing brace, sorted inside
    set depth 0
    for {set end $at} {$end < $count} {incr end} {
      set text [lindex $lines $end]
      if {[regexp {\{\s*$} $text]} { incr depth }
      if {[regexp {^\s*\}\s*$} $text]} { incr depth -1 }
      if {$depth == 0} break
    }
    if {$end >= $count} {
      error "unbalanced Liberty group at: $line"
    }
    set group [concat [list $line] [liberty_sorted [lrange $lines $at+1 $end-1]] [list [lindex $lines $end]]]
    set at [expr {$end + 1}]
    if {[string trim $argument] ne "" || $name ne $kind} {
      liberty_flush out runs
    }
    if {[string trim $argument] eq ""} {
      set kind $name
      lappend runs $group
    } else {
      set kind ""
      lappend out {*}$group
    }
  }
  liberty_flush out runs
  return $out
}

# Appends the collected groups to out in the order of their text.
proc liberty_flush {out_name runs_name} {
  upvar $out_name out $runs_name runs
  foreach entry [lsort -index 0 [lmap group $runs {list [join $group \n] $group}]] {
    lappend out {*}[lindex $entry 1]
  }
  set runs {}
}

proc write_liberty_sorted {path} {
  set file [open $path]
  set lines [split [read -nonewline $file] \n]
  close $file
  set file [open $path w]
  puts $file [join [liberty_sorted $lines] \n]
  close $file
}

unset_timing_derate
write_timing_model -library_name ${top}_$model -cell_name $top $views/${top}_$model.lib
write_liberty_sorted $views/${top}_$model.lib

if {$model == "ss"} {
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  write_verilog $views/$top.v
} elseif {$model == $corner} {
  file delete $views/extract_$corner.spef
}
