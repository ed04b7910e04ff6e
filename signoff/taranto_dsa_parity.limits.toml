# Taranto-DSA bank parity derivative: sign-off limits, from the specification

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power added to the grid for static drop: a feature bank is two
# 256x34 macros, 3 mW a bank scaled by 68 over 64 bits
[power.macro_mw]
fakeram7_256x34 = 1.6
fakeregfile_128x64 = 2.0

[timing]
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

# query stream
[[timing.port]]
name = "q_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# fill stream
[[timing.port]]
name = "fill_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# output stream
[[timing.port]]
name = "out_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# pass-through bus, west in and east out
[[timing.port]]
name = "act_w_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "act_e_*"
modes = ["func"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# ring data
[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# sustained rate on the recorded workload, percent of the conflict-free figure
[[goal]]
figure = "bench_sustained_pct"
min = 80

# outline fixed at RTL freeze: 2:1 die of 232.2 x 116.1 um at 52% starting utilization
[[goal]]
figure = "die_area_um2"
min = 26950
max = 26960

# same cycles as the 1.0 GHz grade and the whole workload run timed for power
[[goal]]
figure = "bench_cycles"
max = 12252

# clock tree recovery: at least 2.8 nJ less than the 783.8 nJ of layout B1
# (run F33), about half of what its deeper clk tree costs
[[goal]]
figure = "workload_energy_nj"
max = 781

[[goal]]
figure = "workload_ns"
min = 14230

# every planted parity error reported, and nothing more
[[goal]]
figure = "bench_parity_detected_pct"
min = 100
max = 100

# 2:1 shape of the grade's outline
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.98
max = 2.02
