# Tile constraints for every mode (mode is func, bist, shift or flow)

# clk
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1111
}
create_clock -name clk -period $period [get_ports clk]

# ring_clk
# It runs at 10 ns in every mode. In shift mode the tester drives it from the
# same source as clk and in phase, so the two are timed as related clocks there.
# The flow uses 9999 ps (nine core cycles) so that the two clocks share a period
# and their hold checks are those of shift mode, with both edges at 0.
if {$mode eq "flow"} {
  set ring_period 9999
} else {
  set ring_period 10000
}
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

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
  # BIST mode times the slices and the sequencer with the enable at 1, where
  # the sequencer holds it for the whole March test. QN at 0 is an enable of 1
  # on each slice's copy.
  set_case_analysis 0 [get_pins {u_bist_seq.g_enable[*].enable_reg_reg/QN}]
}

# port drivers and loads
# The flow sets abstract_views when it writes the tile's timing views, which
# must not count the clock port's driver into every arc.
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 [all_outputs]

# port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# HBM controller, south edge
set_input_delay {*}$core_outside -max 450 [get_ports {mem_req*_ready mem_rsp_*}]
set_input_delay {*}$core_outside -min 0 [get_ports {mem_req*_ready mem_rsp_*}]
set_output_delay {*}$core_outside -max 500 [get_ports {mem_req*_valid mem_req*_addr* mem_req*_lane*}]
set_output_delay {*}$core_outside -min 0 [get_ports {mem_req*_valid mem_req*_addr* mem_req*_lane*}]

# chip controller status, north edge
set_output_delay {*}$core_outside -max 610 [get_ports term_*]
set_output_delay {*}$core_outside -min 0 [get_ports term_*]

# register ring, north edge
set_input_delay {*}$ring_outside -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan, north edge
set scan_budget 4000
set_input_delay {*}$core_outside -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$core_outside -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
if {$mode eq "flow"} {
  set_input_delay {*}$core_outside -max $scan_budget [get_ports {scan_en test_mode}]
  set_input_delay {*}$core_outside -min 0 [get_ports {scan_en test_mode}]
}

# asynchronous resets
# rst_n and ring_rst_n assert asynchronously and reach only the reset and
# handshake synchronizers, which release them two cycles later. We bound the
# pin-to-synchronizer delay to one core cycle, and hold has no meaning for an
# asynchronous pin.
set_max_delay -ignore_clock_latency 1111 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# ring_clk and clk crossings
if {$mode ne "shift"} {
  # The clocks are asynchronous outside shift. Every path between their
  # registers ends in a two-stage synchronizer (req, ack, the core reset state)
  # or in a request or response field that stays stable while the synchronized
  # handshake is pending, so one core cycle bounds the skew between those fields
  # and their strobe. Ports are left out, because the scan ports stay on their
  # own budgets in the flow.
  set_max_delay -ignore_clock_latency 1111 -from [all_registers -clock ring_clk] -to [all_registers -clock clk]
  set_max_delay -ignore_clock_latency 1111 -from [all_registers -clock clk] -to [all_registers -clock ring_clk]
}
if {$mode in {func bist}} {
  # Asynchronous clocks have no hold relation. The flow keeps these checks
  # (see ring_clk above), so hold between the clocks is repaired for shift mode.
  set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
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
  set_multicycle_path -setup 9 -from [get_ports {scan_in* scan_en test_mode}] -to [get_clocks clk]
  set_multicycle_path -hold 8 -from [get_ports {scan_in* scan_en test_mode}] -to [get_clocks clk]
  set_multicycle_path -setup 9 -to [get_ports scan_out*]
  set_multicycle_path -hold 8 -to [get_ports scan_out*]

  # The same nine core cycles into the ring_clk flops. Between the two
  # periods the timer would take a capture 1111 ps after the clk launch, and
  # it moves the capture edge by ring_clk periods even for a multicycle path
  # counted at the start, so a delay bound states the window: at most 9999
  # ps, and hold on the launch edge.
  set_max_delay 9999 -from [get_ports {scan_in* scan_en test_mode}] -to [get_clocks ring_clk]
  set_min_delay 0 -from [get_ports {scan_in* scan_en test_mode}] -to [get_clocks ring_clk]
}
