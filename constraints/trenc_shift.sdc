# trenc scan shift mode (ps, fF)

set scan_period 5000
set hold_uncertainty 8

# Scan clock
create_clock -name clk_scan -period $scan_period [get_ports clk_core]
set_clock_uncertainty -setup [expr {ceil(0.3 * $scan_period) / 10.0}] [get_clocks clk_scan]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_scan]

# Hold the block in shift. Test mode opens the test enable of every clock gate
# and selects clk_core at the timestamp clock mux, so every register takes the
# scan clock.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds every reset pin inactive through shift. The reset
# synchronizers' first stages would otherwise get a hold check from their pins
# at their D inputs, which shift never uses.
set_case_analysis 1 [get_ports {rst_core_n rst_trc_n rst_dbg_n}]

# A clock gate whose test enable is held at 1 passes no clock edge in OpenSTA,
# so each gate's output gets a copy of the scan clock. This covers the divider
# gates and every functional gate alike.
foreach gate [get_cells -filter "ref_name =~ ICG*"] {
  set name [get_full_name $gate]
  create_generated_clock -name clk_scan_[regsub -all {[^A-Za-z0-9]+} $name _] \
    -source [get_ports clk_core] -divide_by 1 [get_pins $name/GCLK]
}
set_clock_uncertainty -setup [expr {ceil(0.3 * $scan_period) / 10.0}] [get_clocks clk_scan_*]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk_scan_*]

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

# Limit fanout as in functional mode
set_max_fanout 32 [current_design]

source /opt/signoff/sdc.tcl

# Budget every port at half the scan period, the tester's ports and the
# functional ones alike
set scan_clock [at_mean_arrival clk_scan]
set inputs [all_inputs -no_clocks]
set_input_delay {*}$scan_clock -max [expr {$scan_period / 2.0}] $inputs
set_input_delay {*}$scan_clock -min 0 $inputs
set_output_delay {*}$scan_clock -max [expr {$scan_period / 2.0}] [all_outputs]
set_output_delay {*}$scan_clock -min 0 [all_outputs]
