# Towanda-TRENC limits from the specification

kind = "block"
kit = "asap7"

# twice the planned 48,000 cells
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# each SRAM macro is assumed to draw 3 mW
[power]
macro_mw.fakeregfile_128x64 = 3.0

# functional clocks: setup uncertainty 3% of each period, hold 8 ps
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.0333]

[[timing.clock]]
name = ["clk_trc"]
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.0667]

[[timing.clock]]
name = ["clk_dbg"]
modes = ["func"]
period_ns = 4.444
uncertainty_ns = [0.008, 0.1333]

[[timing.clock]]
name = ["clk_ts"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift at 200 MHz, every clock taken from the scan clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

# retire port, 65% of the core period
[[timing.port]]
name = ["rt_*"]
modes = ["func"]
input_ns = [0.0, 0.722]
output_ns = [0.0, 0.722]

# trace bus
[[timing.port]]
name = ["trc_*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

# debug link
[[timing.port]]
name = ["dbg_*"]
modes = ["func"]
input_ns = [0.0, 1.78]
output_ns = [0.0, 1.78]

# timestamp, half the clk_ts period
[[timing.port]]
name = ["ts_*"]
modes = ["func"]
input_ns = [0.0, 5.0]

# any other functional port, half its clock's period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# scan shift, half the scan period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# drivers and loads in every mode
[[timing.port]]
name = ["*"]
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# sustained throughput from the workload run
[[goal]]
figure = "bench_retire_branches_per_cycle"
min = 4.0

[[goal]]
figure = "bench_trace_beats_per_cycle"
min = 1.0

# die outline at RTL freeze: 163.066 x 109.484 um from 54% utilization at about 1.5:1
[[goal]]
figure = "die_area_um2"
max = 17854
