# trenc constraints for the flow (ps, fF)

set ::trenc_flow 1
source $::env(PROJECT_DIR)/constraints/trenc_func.sdc

# Bound the timestamp crossing and the scan paths by clock pair
# The functional constraints bound them at the synchronizer inputs, the
# capture registers' scan inputs and the lockup latches. The flow reads its
# constraints before it replaces every flop by a scan flop and before the
# lockups exist, and bounds on those pins would then bound nothing, or every
# path from the clock. The pairs hold the same paths and no functional one.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ts]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ts]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ts] -to [get_clocks clk_trc]
set_false_path -hold -from [get_clocks clk_ts] -to [get_clocks clk_trc]

# Free the scan enable for the flow
# Each signed-off mode holds scan_en by case analysis (0 in func, 1 in shift),
# so it never switches while timed. Freed and false here, its net is a normal
# net for repair, which buffers its fanout of about 7,100 SE pins.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Free test mode for the flow
# With test_mode free the timestamp capture registers also take clk_core
# through their clock mux, as in shift mode, so the flow repairs hold from
# them into the synchronizer, and repair buffers the test_mode net. The
# timestamp input is never captured on that clock, because in test mode the
# capture registers shift.
unset_case_analysis [get_ports test_mode]
set_false_path -from [get_ports test_mode]
set_false_path -from [get_ports {ts_gray[*]}] -to [get_clocks clk_core]
