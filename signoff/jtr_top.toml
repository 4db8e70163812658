include = "signoff/jtr_top.limits.toml"
design = "design.json"

[files]
synth = "build/jtr_top/synth.v"
odb = "build/jtr_top/final.odb"
gds = "build/jtr_top/final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["flow/jtr_top/func.sdc"]

[[mode]]
name = "idle"
sdc = ["flow/jtr_top/idle.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/jtr_top/shift.sdc"]

# MACROS
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

[[macro]]
name = "jtr_slice"
lef = "build/jtr_slice/jtr_slice.lef"
gds = "build/jtr_slice/final.gds"
lib = { slow = "build/jtr_slice/jtr_slice_slow.lib", typical = "build/jtr_slice/jtr_slice_typical.lib", fast = "build/jtr_slice/jtr_slice_fast.lib" }

# POWER
[power.macro_mw]
fakeregfile_128x64 = 1.5

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and their lock-up latches are stitched after global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lock-up latches where a chain changes clock and ahead of each slice"
