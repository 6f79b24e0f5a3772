# Goppingen-AMC eight-lane derivative sign-off limits
kind = "block"
kit = "asap7"

# Ceiling, twice the specification's 58,000 cells at eight lanes, held at ratio 1
cells = 116000

[limits]
size_ratio = 1.0
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeregfile_128x64 = 1.5
fakeram_256x64 = 1.0

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# Functional clock, 1.41 GHz
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.709
uncertainty_ns = [0.008, 0.021]

# Scan shift clock, 200 MHz
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# West stream, channelizer adjacent
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.320]

# East stream, demodulator adjacent
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
output_ns = [0.0, 0.285]

# Retune port, loop controller farther away
[[timing.port]]
name = "retune_*"
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

# Retune load in every mode
[[timing.port]]
name = "retune_*"
load_ff = 10.0

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# Every other port and mode
[[timing.port]]
name = "*"
modes = ["func", "shift"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Sustained workload figures
[[goal]]
figure = "bench_symbols_per_cycle"
min = 1.0

[[goal]]
figure = "bench_latency_cycles"
max = 13
