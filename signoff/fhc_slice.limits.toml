# Weyburn-FHC slice limits

kind = "block"
kit = "asap7"
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# SRAM power for IR analysis
# The fakeram Liberty counts 2.87 mW at 1.02 GHz (clock pin and leakage).
# This tops each SRAM up to the specification's 3 mW at one access per cycle.
[power]
macro_mw.fakeram_256x64 = 0.15
macro_mw.fakeram_256x128 = 0.15
macro_mw.fakeram7_64x256 = 0.15

# Core clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.980
uncertainty_ns = [0.010, 0.030]

# Scan shift clock
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

# West edge: input stream and slot strobe
[[timing.port]]
name = ["s_axis_*", "slot_start"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# East edge: output stream to the framer
[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# Drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# Throughput
[[goal]]
figure = "bench_cycles_per_vector"
max = 64.0

[[goal]]
figure = "bench_max_update_cycles"
max = 990
