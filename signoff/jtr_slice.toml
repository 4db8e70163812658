include = "signoff/jtr_slice.limits.toml"
design = "designs/jtr_slice.json"

[files]
synth = "build/jtr_slice/synth.v"
odb = "build/jtr_slice/final.odb"
gds = "build/jtr_slice/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/jtr_slice/func.sdc"]

[[mode]]
name = "idle"
sdc = ["flow/jtr_slice/idle.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/jtr_slice/shift.sdc"]

# PORT BUDGETS
# Every slice port meets a register inside the slice and a top register outside it. The top keeps
# 500 ps of the 909 ps period for its register and the wire across a channel, and the slice keeps
# the rest for a few microns from its pin to its port register.
[[timing.port]]
name = "*"
modes = ["func", "idle"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and their lock-up latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches at the entry of each scan chain"
