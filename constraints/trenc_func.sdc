# trenc functional mode (ps, fF)

set core_period 1111
set trace_period [expr {2 * $core_period}]
set debug_period [expr {4 * $core_period}]
set timestamp_period 10000
set hold_uncertainty 8

# Core clock
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {ceil(0.3 * $core_period) / 10.0}] [get_clocks clk_core]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_core]

# The divided clocks are gated copies of clk_core, so they are created on the
# clock gates' outputs: a rising edge every second (fourth) core edge, high for
# one core high phase.
create_generated_clock -name clk_trc -source [get_ports clk_core] -edges {1 2 5} \
  [get_pins u_clock_reset.u_trc_gate.u_icg/GCLK]
set_clock_uncertainty -setup [expr {ceil(0.3 * $trace_period) / 10.0}] [get_clocks clk_trc]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_trc]

# The debug clock is made the same way, rising every fourth core edge.
create_generated_clock -name clk_dbg -source [get_ports clk_core] -edges {1 2 9} \
  [get_pins u_clock_reset.u_dbg_gate.u_icg/GCLK]
set_clock_uncertainty -setup [expr {ceil(0.3 * $debug_period) / 10.0}] [get_clocks clk_dbg]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_dbg]

# Timestamp clock
create_clock -name clk_ts -period $timestamp_period [get_ports clk_ts]
set_clock_uncertainty -setup [expr {ceil(0.3 * $timestamp_period) / 10.0}] [get_clocks clk_ts]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_ts]

# Hold scan off in functional mode. This also selects clk_ts at the timestamp
# clock mux and closes the test enables of every clock gate.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Set on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has a typical view only, so its cells carry twice the
# standard derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Set drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Limit fanout
# Far loads of wider nets read more slew from extracted wires than the flow
# estimates, so no net drives more than 32 pins, clock nets included.
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# Retire port
set core_clock [at_mean_arrival clk_core]
set retire_inputs [get_ports {rt_valid[*] rt_type[*] rt_taken[*] rt_target[*]}]
set_input_delay {*}$core_clock -max 722 $retire_inputs
set_input_delay {*}$core_clock -min 0 $retire_inputs
set_output_delay {*}$core_clock -max 722 [get_ports rt_stall_req]
set_output_delay {*}$core_clock -min 0 [get_ports rt_stall_req]

# Divider phase
set_input_delay {*}$core_clock -max [expr {$core_period / 2.0}] [get_ports div_phase]
set_input_delay {*}$core_clock -min 0 [get_ports div_phase]

# Test ports, static in this mode
set test_inputs [get_ports {test_mode scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max [expr {$core_period / 2.0}] $test_inputs
set_input_delay {*}$core_clock -min 0 $test_inputs
set_output_delay {*}$core_clock -max [expr {$core_period / 2.0}] [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]

# Trace bus
set trace_clock [at_mean_arrival clk_trc]
set_input_delay {*}$trace_clock -max 1000 [get_ports trc_ready]
set_input_delay {*}$trace_clock -min 0 [get_ports trc_ready]
set trace_outputs [get_ports {trc_valid trc_data[*]}]
set_output_delay {*}$trace_clock -max 1000 $trace_outputs
set_output_delay {*}$trace_clock -min 0 $trace_outputs

# Debug link
set debug_clock [at_mean_arrival clk_dbg]
set debug_inputs [get_ports {dbg_in_valid dbg_in_data[*] dbg_out_ready}]
set_input_delay {*}$debug_clock -max 1780 $debug_inputs
set_input_delay {*}$debug_clock -min 0 $debug_inputs
set debug_outputs [get_ports {dbg_in_ready dbg_out_valid dbg_out_data[*]}]
set_output_delay {*}$debug_clock -max 1780 $debug_outputs
set_output_delay {*}$debug_clock -min 0 $debug_outputs

# Timestamp
set timestamp_clock [at_mean_arrival clk_ts]
set_input_delay {*}$timestamp_clock -max 5000 [get_ports {ts_gray[*]}]
set_input_delay {*}$timestamp_clock -min 0 [get_ports {ts_gray[*]}]

# The Gray-coded timestamp crosses from clk_ts into clk_core through two-flop
# synchronizers, so no clock relation applies. The bound of one core period
# keeps the bits' skew below one synchronizer sample, and hold is meaningless
# across the unrelated clocks.
#
# One scan chain starts at the timestamp capture registers and leaves them for
# the trace tree through a lockup latch. This mode never shifts, so the scan
# input of the capture registers and the lockup's path into the trace tree are
# bounded like crossings, by one core period, and hold does not apply. The
# chain order puts the timestamp tree ahead of the trace tree, so the lockup
# paths into clk_trc are those from the timestamp tree.
#
# The flow reads this file before it replaces every flop by a scan flop, which
# would leave bounds on flop pins without pins, so it sets trenc_flow and
# bounds the same clock pairs whole (see the flow's constraints).
if {![info exists ::trenc_flow]} {
  # Bound the timestamp synchronizer inputs
  set timestamp_sync [get_pins u_timestamp.u_ts_sync.stage1_q*/D]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ts] -to $timestamp_sync
  set_false_path -hold -from [get_clocks clk_ts] -to $timestamp_sync

  # Bound the capture registers' scan input
  set capture_scan_in [get_pins u_timestamp.capture_q*/SI]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to $capture_scan_in
  set_false_path -hold -from [get_clocks clk_core] -to $capture_scan_in

  # Bound the lockups' paths into the trace tree
  set lockups [get_cells scan_lockup_*]
  set_max_delay $core_period -ignore_clock_latency -from $lockups -to [get_clocks clk_trc]
  set_false_path -hold -from $lockups -to [get_clocks clk_trc]
}

# The pin resets are asynchronous and reach only their domains' two-flop
# synchronizers. Each is bounded by one period of its own domain, and hold
# does not apply.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_max_delay $trace_period -ignore_clock_latency -from [get_ports rst_trc_n]
set_max_delay $debug_period -ignore_clock_latency -from [get_ports rst_dbg_n]
set_false_path -hold -from [get_ports {rst_core_n rst_trc_n rst_dbg_n}]
