# Slice partition constraints, sourced by slice_func, slice_bist, slice_shift and
# slice_flow with mode set to func, bist, shift or flow. Units are ps and fF.
#
# Partition budgets. Every functional slice port is registered on both sides, at
# the slice pin and in a transport register of the top, so the delays below give
# the top most of the cycle. At SS with 5% derate, the slice's own part is the pin
# register's clock-to-output (49) and a BUFx4 into 10 fF (47), or a BUFx4 (26) and
# the setup time (16), plus 30 of register skew from the mean clock arrival and
# about 60 of local route. That is under 200 of the 1111 - 850 - 33 = 228 left to
# the slice. The top's part is a transport register and buffer (100), the 30 um
# band and up to 330 um of M7 with a repeater (150), the input buffer and setup of
# the far register (45), skew (30) and uncertainty (33), about 360 of the 850.
# The synchronous reset is not registered in the slice and fans out to every
# flop, so it gets 300 outside (a top register placed at the slice) and leaves
# 778 for the slice's reset tree. The scan ports follow the tile's 4 ns scan
# budget plus 1 ns of route across the tile, at the 10 ns shift clock.
set pin_budget 850
set reset_budget 300
set scan_budget 5000

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1111
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# test controls
if {$mode eq "shift"} {
  # Shift mode: scan_en selects the SI inputs and test_mode the SRAM bypass.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode ne "flow"} {
  # Functional and BIST modes: no shift and no SRAM bypass.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# BIST enable held for the whole test
if {$mode eq "bist"} {
  # The BIST mode times the collars with the enable at 1 throughout, as the
  # sequencer holds it for the whole March test.
  set_case_analysis 1 [get_ports bist_enable]
  # A constant does not pass through the pin register, so hold its output too
  # (QN low means bist_enable_q is 1).
  set_case_analysis 0 [get_pins bist_enable_q_reg/QN]
}

# port electrical
if {![info exists abstract_views] || !$abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set pin_inputs [get_ports {
  slice_id*
  mem_req_credit mem_rsp_valid mem_rsp_data*
  xbar_out_credit xbar_in_valid xbar_in_vertex* xbar_in_distance*
  bucket_cmd_valid bucket_cmd* bucket_index* bucket_source* bucket_delta_log2* bucket_row_base* bucket_edge_base*
  ring_in_*
  bist_enable bist_valid bist_write bist_addr* bist_invert bist_checker bist_clear
}]
set pin_outputs [get_ports {
  mem_req_valid mem_req_addr*
  xbar_out_valid xbar_out_vertex* xbar_out_distance* xbar_in_credit
  bucket_idle bucket_pending_valid bucket_pending* bucket_relax* bucket_error*
  ring_out_*
  bist_fail*
}]
set_input_delay {*}$outside -max $pin_budget $pin_inputs
set_input_delay {*}$outside -min 0 $pin_inputs
set_output_delay {*}$outside -max $pin_budget $pin_outputs
set_output_delay {*}$outside -min 0 $pin_outputs

set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $pin_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# exceptions
if {$mode in {func flow}} {
  # Two-cycle path from the BIST enable register to the SRAM wrappers. The BIST
  # sequencer keeps every chip enable low for two cycles on each side of a change
  # of the enable, so whatever the wrapper registers take in those cycles is never
  # written or read. The slice asserts this on every change of bist_enable_q.
  set_multicycle_path -setup 2 -from [get_cells bist_enable_q_reg]
  set_multicycle_path -hold 1 -from [get_cells bist_enable_q_reg]
}

if {$mode in {func bist}} {
  # With scan_en at 0 every flop ignores its SI input, so the chain ends carry
  # nothing in these modes. Shift mode times them.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

if {$mode eq "flow"} {
  # The scan ports and the test controls only change at the 10 ns tester clock,
  # so the flow gives them nine core cycles (9999 ps). Hold stays on the same edge.
  set_multicycle_path -setup 9 -from [get_ports {scan_in* scan_en test_mode}]
  set_multicycle_path -hold 8 -from [get_ports {scan_in* scan_en test_mode}]
  set_multicycle_path -setup 9 -to [get_ports scan_out*]
  set_multicycle_path -hold 8 -to [get_ports scan_out*]
}
