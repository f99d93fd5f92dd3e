# Paths through the SRAM collars of the routed slice at SS in func (sta), read by scripts/collar_slack.py

set root [file dirname [file dirname [file normalize [info script]]]]
set out $::env(COLLAR_OUT)
file mkdir $out/paths

proc set_thread_count {count} { sta::set_thread_count $count }
proc suppress_message {tool id} { suppress_msg $id }
source $root/flow/common/platform.tcl
read_corner ss

read_verilog $::env(COLLAR_NETLIST)
link_design sssp_slice

# The SDC's port budgets count from the mean clock arrival of the routed tree,
# so the parasitics go in before it. The timer keeps the loads it saw before
# the SDC's set_load until the parasitics are read again.
read_spef $::env(COLLAR_SPEF)
set clock_tree_built 1
source $root/constraints/slice_func.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(COLLAR_SPEF)

set session [open $out/session.txt w]
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
puts $session [string trim $annotation]
puts $session "worst setup slack [format %.4f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
close $session

# macro pins by group
set macros {
  u_bank0 256x128 u_bank1 256x128 u_bank2 256x128 u_bank3 256x128
  u_list0 256x64 u_list1 256x64 u_list2 256x64 u_stage 128x64
}
set groups {
  256x128 {address {addr_in} write_data {wd_in} enables {ce_in we_in} read_data {rd_out}}
  256x64 {address {addr_in} write_data {wd_in} enables {ce_in we_in} read_data {rd_out}}
  128x64 {address {waddr_in raddr_in} write_data {wdata_in} enables {wen_in ren_in} read_data {rdata_out}}
}

proc report_to {file args} {
  sta::redirect_file_begin $file
  report_checks -path_delay max -group_path_count 1 -endpoint_path_count 1 \
    -fields {input_pins} -digits 4 -format full {*}$args
  sta::redirect_file_end
}

# Pins fed by the BIST enable and by test_mode, for the selects and bypasses,
# kept for the wrappers alone
set enable_pin [get_pins bist_enable_q_reg/QN]
foreach {name start} [list enable $enable_pin test_mode [get_ports test_mode]] {
  set cone($name) [get_fanout -from $start -flat -trace_arcs all]
  set file [open $out/${name}_cone.tsv w]
  foreach pin $cone($name) {
    if {[regexp {^u_(bank|list|stage)} [get_full_name $pin]]} {
      puts $file "[get_full_name $pin]\t[get_property $pin direction]"
    }
  }
  close $file
}

# Startpoints of the functional paths, apart from the reset registers and the
# BIST pin registers, whose paths reach the wrapper registers through the
# collars' reset and test legs.
set functional_starts [get_cells */u_macro]
set test_starts {}
foreach cell [all_registers -cells] {
  if {[regexp {^(\w+_rst_n|reset_pin_n)_reg$|^bist_\w+_q(\[\d+\])?_reg$} [get_full_name $cell]]} {
    lappend test_starts $cell
  } else {
    lappend functional_starts $cell
  }
}

set pin_counts [open $out/pins.tsv w]
puts $pin_counts "test starts\t[llength $test_starts]"
foreach {macro shape} $macros {
  set bypass_outputs {}
  foreach pin $cone(test_mode) {
    if {[string match $macro/* [get_full_name $pin]] && [get_property $pin direction] eq "output"} {
      lappend bypass_outputs $pin
    }
  }
  dict for {group buses} [dict get $groups $shape] {
    set pins {}
    foreach bus $buses {
      lappend pins {*}[get_pins $macro/u_macro/$bus*]
    }
    puts $pin_counts "$macro\t$group\t[llength $pins]"
    if {$group eq "read_data"} {
      report_to $out/paths/${macro}_${group}_read.rpt -through $pins -through $bypass_outputs
      report_to $out/paths/${macro}_${group}_compare.rpt -through $pins -to [get_pins $macro/u_collar.fail_reg/D]
      continue
    }

    # The wrapper registers that drive the pins, and their data inputs
    set registers {}
    foreach clock_pin [get_fanin -to $pins -startpoints_only -flat] {
      lappend registers [get_cells -of_objects $clock_pin]
    }
    set data_pins [get_pins -of_objects $registers -filter "lib_pin_name == D"]
    puts $pin_counts "$macro\t$group registers\t[llength $data_pins]"
    report_to $out/paths/${macro}_${group}_register.rpt -from $functional_starts -to $data_pins
    report_to $out/paths/${macro}_${group}_test.rpt -from $test_starts -to $data_pins
    report_to $out/paths/${macro}_${group}_pins.rpt -to $pins
  }
}
close $pin_counts

puts "COLLAR_SLACK reports written"
