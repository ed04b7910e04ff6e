# Taranto-DSA sign-off limits of the 1.1 GHz grade, from the specification

kind = "block"
kit = "asap7"

# A faster grade of the same design: the compute clock at 1.1 GHz at SS,
# with the 1.0 GHz grade's OCV, uncertainty, port budgets in ps (the wires
# and logic outside the block do not get faster), outline and layers.

# planned size ceiling, twice the 48,000-cell estimate
cells = 96000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power added to the grid for static drop: 3 mW per feature bank and
# 2 mW per context macro at 1.0 GHz, scaled with the clock to 1.1 GHz
[power.macro_mw]
fakeram_256x64 = 3.3
fakeregfile_128x64 = 2.2

# the longest bound on a crossing or asynchronous input: one compute period
[timing]
max_delay_ns = 0.909

# clocks
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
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

# power recovery: no cycles of the workload given up, the whole workload run
# timed for power, and at least 20% less energy on it than the 1,062 nJ of
# layout G4 (run F14)
[[goal]]
figure = "bench_cycles"
max = 12251

# clock tree recovery: at least 8.6 nJ less than the 686.6 nJ of layout G5
# (run F20), about half of what a tree like the 1.0 GHz grade's would save
[[goal]]
figure = "workload_energy_nj"
max = 678

[[goal]]
figure = "workload_ns"
min = 13100
