# Taranto-DSA sign-off configuration
include = "signoff/taranto_dsa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/taranto_dsa.v"
def = "build/flow/place.def"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Ports that the locked limits leave out of a mode keep the budgets of the
# other mode: the scan ports in func at 40% of the period, as in shift, and
# the functional ports in shift at their func budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# Clocks and resets are driven like the data ports.
[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_clk"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "ring_rst_n"
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "q_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "fill_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "out_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "act_w_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "act_e_*"
modes = ["shift"]
output_ns = [0.0, 0.55]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.cfg_req", "u_prep.u_config.cfg_ack", "u_prep.u_config.cfg_ask", "u_prep.u_config.copy_valid"]
reason = "configuration request and acknowledge, each through a two-flop bit_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ring.window_base", "u_ring.g_level*", "u_ring.g_camera*"]
reason = "cfg_data is held while cfg_req is high, and the copy's clock gate opens on the synchronized request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets through reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset straight to its domain for the tester"
