# Slice constraints for every mode (mode is func, bist, shift or flow)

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

# The SRAM models come in one corner only, so their own delays get 10%.
set sram_models [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_models
set_timing_derate -late -cell_delay 1.10 $sram_models

# test controls
if {$mode eq "shift"} {
  # Shift mode: scan_en selects every SI input and test_mode the SRAM bypass.
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} elseif {$mode ne "flow"} {
  # Functional and BIST modes run with neither shift nor SRAM bypass.
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# BIST enable
if {$mode eq "bist"} {
  # BIST mode times the collars with the enable at 1, where the sequencer holds
  # it for the whole March test.
  set_case_analysis 1 [get_ports bist_enable]
  # A constant stops at the pin register, so we hold its output as well. QN at 0
  # is bist_enable_q at 1.
  set_case_analysis 0 [get_pins bist_enable_q_reg/QN]
}

# port drivers and loads
# The flow sets abstract_views when it writes the slice's timing views, which
# must not count the clock port's driver into every arc.
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# Partition budgets, the same in all eight placements. Every functional port is
# registered at the slice pin and again in a transport register of the top, so
# the budgets give the outside most of the cycle. The slice's own part at SS is
# the pin register (clock to QN 49 ps) and a BUFx4 into 10 fF (47 ps), or a
# BUFx4 (26 ps) and the setup time (16 ps). With 5% derate, 30 ps of register
# skew from the mean arrival and about 60 ps of route to the pin this stays below
# 200 ps of the 1111 - 850 - 33 = 228 ps left inside. Outside, the top's
# transport register and buffer (100 ps), the 30 um band and up to 330 um of M7
# with a repeater (150 ps), the far input buffer and setup (45 ps), skew (30 ps)
# and uncertainty (33 ps) take about 360 ps of the 850 ps.
set pin_budget 850

# The synchronous reset comes from a top register placed at the slice (about
# 150 ps with its band crossing) and is not registered here, because it reaches
# every flop. The slice keeps 778 ps for that tree.
set reset_budget 300

# Scan ports get the tile's 4 ns scan budget plus 1 ns of route across the tile,
# at the 10 ns shift clock.
set scan_budget 5000

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# memory, crossbar, bucket control, core ring and BIST pins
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

# reset
set_input_delay {*}$outside -max $reset_budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# scan
set_input_delay {*}$outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max $scan_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]
}

# BIST enable, two-cycle path
if {$mode in {func flow}} {
  # The sequencer keeps every chip enable low for two cycles on each side of a
  # change of the BIST enable, so the wrapper registers behind its select are
  # never used in the cycle after a change. The slice asserts this on every
  # change of bist_enable_q.
  set_multicycle_path -setup 2 -from [get_cells bist_enable_q_reg] -to [all_registers]
  set_multicycle_path -hold 1 -from [get_cells bist_enable_q_reg] -to [all_registers]
}

# scan ports outside shift
if {$mode in {func bist}} {
  # With scan_en at 0 no flop takes its SI input, so the chain ends carry
  # nothing in these modes. Shift mode times them.
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}
if {$mode eq "flow"} {
  # The scan ports and test controls change only at the 10 ns tester clock,
  # so the flow gives them nine core cycles (9999 ps). Hold stays on the
  # launch edge, so shift-mode hold is repaired at its real value.
  set_multicycle_path -setup 9 -from [get_ports {scan_in* scan_en test_mode}]
  set_multicycle_path -hold 8 -from [get_ports {scan_in* scan_en test_mode}]
  set_multicycle_path -setup 9 -to [get_ports scan_out*]
  set_multicycle_path -hold 8 -to [get_ports scan_out*]
}
