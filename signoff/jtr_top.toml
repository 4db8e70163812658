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
# Each register file counts 1.5 mW. Each bump feeds the grid at three points on every M9 strap of
# its net under its 16 um pad.
[power]
macro_mw.fakeregfile_128x64 = 1.5
sources.VDD = [
    ["M9", 5.880, 11.947], ["M9", 5.880, 17.280], ["M9", 5.880, 22.613], ["M9", 12.280, 11.947], ["M9", 12.280, 17.280], ["M9", 12.280, 22.613],
    ["M9", 5.880, 111.947], ["M9", 5.880, 117.280], ["M9", 5.880, 122.613], ["M9", 12.280, 111.947], ["M9", 12.280, 117.280], ["M9", 12.280, 122.613],
    ["M9", 5.880, 211.947], ["M9", 5.880, 217.280], ["M9", 5.880, 222.613], ["M9", 12.280, 211.947], ["M9", 12.280, 217.280], ["M9", 12.280, 222.613],
    ["M9", 5.880, 311.947], ["M9", 5.880, 317.280], ["M9", 5.880, 322.613], ["M9", 12.280, 311.947], ["M9", 12.280, 317.280], ["M9", 12.280, 322.613],
    ["M9", 57.080, 61.947], ["M9", 57.080, 67.280], ["M9", 57.080, 72.613], ["M9", 63.480, 61.947], ["M9", 63.480, 67.280], ["M9", 63.480, 72.613],
    ["M9", 57.080, 161.947], ["M9", 57.080, 167.280], ["M9", 57.080, 172.613], ["M9", 63.480, 161.947], ["M9", 63.480, 167.280], ["M9", 63.480, 172.613],
    ["M9", 57.080, 261.947], ["M9", 57.080, 267.280], ["M9", 57.080, 272.613], ["M9", 63.480, 261.947], ["M9", 63.480, 267.280], ["M9", 63.480, 272.613],
    ["M9", 101.880, 11.947], ["M9", 101.880, 17.280], ["M9", 101.880, 22.613], ["M9", 108.280, 11.947], ["M9", 108.280, 17.280], ["M9", 108.280, 22.613], ["M9", 114.680, 11.947], ["M9", 114.680, 17.280], ["M9", 114.680, 22.613],
    ["M9", 101.880, 111.947], ["M9", 101.880, 117.280], ["M9", 101.880, 122.613], ["M9", 108.280, 111.947], ["M9", 108.280, 117.280], ["M9", 108.280, 122.613], ["M9", 114.680, 111.947], ["M9", 114.680, 117.280], ["M9", 114.680, 122.613],
    ["M9", 101.880, 211.947], ["M9", 101.880, 217.280], ["M9", 101.880, 222.613], ["M9", 108.280, 211.947], ["M9", 108.280, 217.280], ["M9", 108.280, 222.613], ["M9", 114.680, 211.947], ["M9", 114.680, 217.280], ["M9", 114.680, 222.613],
    ["M9", 101.880, 311.947], ["M9", 101.880, 317.280], ["M9", 101.880, 322.613], ["M9", 108.280, 311.947], ["M9", 108.280, 317.280], ["M9", 108.280, 322.613], ["M9", 114.680, 311.947], ["M9", 114.680, 317.280], ["M9", 114.680, 322.613],
    ["M9", 153.080, 61.947], ["M9", 153.080, 67.280], ["M9", 153.080, 72.613], ["M9", 159.480, 61.947], ["M9", 159.480, 67.280], ["M9", 159.480, 72.613], ["M9", 165.880, 61.947], ["M9", 165.880, 67.280], ["M9", 165.880, 72.613],
    ["M9", 153.080, 161.947], ["M9", 153.080, 167.280], ["M9", 153.080, 172.613], ["M9", 159.480, 161.947], ["M9", 159.480, 167.280], ["M9", 159.480, 172.613], ["M9", 165.880, 161.947], ["M9", 165.880, 167.280], ["M9", 165.880, 172.613],
    ["M9", 153.080, 261.947], ["M9", 153.080, 267.280], ["M9", 153.080, 272.613], ["M9", 159.480, 261.947], ["M9", 159.480, 267.280], ["M9", 159.480, 272.613], ["M9", 165.880, 261.947], ["M9", 165.880, 267.280], ["M9", 165.880, 272.613],
    ["M9", 204.280, 11.947], ["M9", 204.280, 17.280], ["M9", 204.280, 22.613], ["M9", 210.680, 11.947], ["M9", 210.680, 17.280], ["M9", 210.680, 22.613], ["M9", 217.080, 11.947], ["M9", 217.080, 17.280], ["M9", 217.080, 22.613],
    ["M9", 204.280, 111.947], ["M9", 204.280, 117.280], ["M9", 204.280, 122.613], ["M9", 210.680, 111.947], ["M9", 210.680, 117.280], ["M9", 210.680, 122.613], ["M9", 217.080, 111.947], ["M9", 217.080, 117.280], ["M9", 217.080, 122.613],
    ["M9", 204.280, 211.947], ["M9", 204.280, 217.280], ["M9", 204.280, 222.613], ["M9", 210.680, 211.947], ["M9", 210.680, 217.280], ["M9", 210.680, 222.613], ["M9", 217.080, 211.947], ["M9", 217.080, 217.280], ["M9", 217.080, 222.613],
    ["M9", 204.280, 311.947], ["M9", 204.280, 317.280], ["M9", 204.280, 322.613], ["M9", 210.680, 311.947], ["M9", 210.680, 317.280], ["M9", 210.680, 322.613], ["M9", 217.080, 311.947], ["M9", 217.080, 317.280], ["M9", 217.080, 322.613],
    ["M9", 255.480, 61.947], ["M9", 255.480, 67.280], ["M9", 255.480, 72.613], ["M9", 261.880, 61.947], ["M9", 261.880, 67.280], ["M9", 261.880, 72.613],
    ["M9", 255.480, 161.947], ["M9", 255.480, 167.280], ["M9", 255.480, 172.613], ["M9", 261.880, 161.947], ["M9", 261.880, 167.280], ["M9", 261.880, 172.613],
    ["M9", 255.480, 261.947], ["M9", 255.480, 267.280], ["M9", 255.480, 272.613], ["M9", 261.880, 261.947], ["M9", 261.880, 267.280], ["M9", 261.880, 272.613],
    ["M9", 306.680, 11.947], ["M9", 306.680, 17.280], ["M9", 306.680, 22.613], ["M9", 313.080, 11.947], ["M9", 313.080, 17.280], ["M9", 313.080, 22.613],
    ["M9", 306.680, 111.947], ["M9", 306.680, 117.280], ["M9", 306.680, 122.613], ["M9", 313.080, 111.947], ["M9", 313.080, 117.280], ["M9", 313.080, 122.613],
    ["M9", 306.680, 211.947], ["M9", 306.680, 217.280], ["M9", 306.680, 222.613], ["M9", 313.080, 211.947], ["M9", 313.080, 217.280], ["M9", 313.080, 222.613],
    ["M9", 306.680, 311.947], ["M9", 306.680, 317.280], ["M9", 306.680, 322.613], ["M9", 313.080, 311.947], ["M9", 313.080, 317.280], ["M9", 313.080, 322.613],
    ["M9", 357.880, 61.947], ["M9", 357.880, 67.280], ["M9", 357.880, 72.613], ["M9", 364.280, 61.947], ["M9", 364.280, 67.280], ["M9", 364.280, 72.613],
    ["M9", 357.880, 161.947], ["M9", 357.880, 167.280], ["M9", 357.880, 172.613], ["M9", 364.280, 161.947], ["M9", 364.280, 167.280], ["M9", 364.280, 172.613],
    ["M9", 357.880, 261.947], ["M9", 357.880, 267.280], ["M9", 357.880, 272.613], ["M9", 364.280, 261.947], ["M9", 364.280, 267.280], ["M9", 364.280, 272.613],
    ["M9", 402.680, 11.947], ["M9", 402.680, 17.280], ["M9", 402.680, 22.613], ["M9", 409.080, 11.947], ["M9", 409.080, 17.280], ["M9", 409.080, 22.613], ["M9", 415.480, 11.947], ["M9", 415.480, 17.280], ["M9", 415.480, 22.613],
    ["M9", 402.680, 111.947], ["M9", 402.680, 117.280], ["M9", 402.680, 122.613], ["M9", 409.080, 111.947], ["M9", 409.080, 117.280], ["M9", 409.080, 122.613], ["M9", 415.480, 111.947], ["M9", 415.480, 117.280], ["M9", 415.480, 122.613],
    ["M9", 402.680, 211.947], ["M9", 402.680, 217.280], ["M9", 402.680, 222.613], ["M9", 409.080, 211.947], ["M9", 409.080, 217.280], ["M9", 409.080, 222.613], ["M9", 415.480, 211.947], ["M9", 415.480, 217.280], ["M9", 415.480, 222.613],
    ["M9", 402.680, 311.947], ["M9", 402.680, 317.280], ["M9", 402.680, 322.613], ["M9", 409.080, 311.947], ["M9", 409.080, 317.280], ["M9", 409.080, 322.613], ["M9", 415.480, 311.947], ["M9", 415.480, 317.280], ["M9", 415.480, 322.613],
    ["M9", 453.880, 61.947], ["M9", 453.880, 67.280], ["M9", 453.880, 72.613], ["M9", 460.280, 61.947], ["M9", 460.280, 67.280], ["M9", 460.280, 72.613], ["M9", 466.680, 61.947], ["M9", 466.680, 67.280], ["M9", 466.680, 72.613],
    ["M9", 453.880, 161.947], ["M9", 453.880, 167.280], ["M9", 453.880, 172.613], ["M9", 460.280, 161.947], ["M9", 460.280, 167.280], ["M9", 460.280, 172.613], ["M9", 466.680, 161.947], ["M9", 466.680, 167.280], ["M9", 466.680, 172.613],
    ["M9", 453.880, 261.947], ["M9", 453.880, 267.280], ["M9", 453.880, 272.613], ["M9", 460.280, 261.947], ["M9", 460.280, 267.280], ["M9", 460.280, 272.613], ["M9", 466.680, 261.947], ["M9", 466.680, 267.280], ["M9", 466.680, 272.613],
    ["M9", 505.080, 11.947], ["M9", 505.080, 17.280], ["M9", 505.080, 22.613], ["M9", 511.480, 11.947], ["M9", 511.480, 17.280], ["M9", 511.480, 22.613],
    ["M9", 505.080, 111.947], ["M9", 505.080, 117.280], ["M9", 505.080, 122.613], ["M9", 511.480, 111.947], ["M9", 511.480, 117.280], ["M9", 511.480, 122.613],
    ["M9", 505.080, 211.947], ["M9", 505.080, 217.280], ["M9", 505.080, 222.613], ["M9", 511.480, 211.947], ["M9", 511.480, 217.280], ["M9", 511.480, 222.613],
    ["M9", 505.080, 311.947], ["M9", 505.080, 317.280], ["M9", 505.080, 322.613], ["M9", 511.480, 311.947], ["M9", 511.480, 317.280], ["M9", 511.480, 322.613],
    ["M9", 556.280, 61.947], ["M9", 556.280, 67.280], ["M9", 556.280, 72.613], ["M9", 562.680, 61.947], ["M9", 562.680, 67.280], ["M9", 562.680, 72.613],
    ["M9", 556.280, 161.947], ["M9", 556.280, 167.280], ["M9", 556.280, 172.613], ["M9", 562.680, 161.947], ["M9", 562.680, 167.280], ["M9", 562.680, 172.613],
    ["M9", 556.280, 261.947], ["M9", 556.280, 267.280], ["M9", 556.280, 272.613], ["M9", 562.680, 261.947], ["M9", 562.680, 267.280], ["M9", 562.680, 272.613],
    ["M9", 607.480, 11.947], ["M9", 607.480, 17.280], ["M9", 607.480, 22.613], ["M9", 613.880, 11.947], ["M9", 613.880, 17.280], ["M9", 613.880, 22.613],
    ["M9", 607.480, 111.947], ["M9", 607.480, 117.280], ["M9", 607.480, 122.613], ["M9", 613.880, 111.947], ["M9", 613.880, 117.280], ["M9", 613.880, 122.613],
    ["M9", 607.480, 211.947], ["M9", 607.480, 217.280], ["M9", 607.480, 222.613], ["M9", 613.880, 211.947], ["M9", 613.880, 217.280], ["M9", 613.880, 222.613],
    ["M9", 607.480, 311.947], ["M9", 607.480, 317.280], ["M9", 607.480, 322.613], ["M9", 613.880, 311.947], ["M9", 613.880, 317.280], ["M9", 613.880, 322.613],
    ["M9", 652.280, 61.947], ["M9", 652.280, 67.280], ["M9", 652.280, 72.613], ["M9", 658.680, 61.947], ["M9", 658.680, 67.280], ["M9", 658.680, 72.613], ["M9", 665.080, 61.947], ["M9", 665.080, 67.280], ["M9", 665.080, 72.613],
    ["M9", 652.280, 161.947], ["M9", 652.280, 167.280], ["M9", 652.280, 172.613], ["M9", 658.680, 161.947], ["M9", 658.680, 167.280], ["M9", 658.680, 172.613], ["M9", 665.080, 161.947], ["M9", 665.080, 167.280], ["M9", 665.080, 172.613],
    ["M9", 652.280, 261.947], ["M9", 652.280, 267.280], ["M9", 652.280, 272.613], ["M9", 658.680, 261.947], ["M9", 658.680, 267.280], ["M9", 658.680, 272.613], ["M9", 665.080, 261.947], ["M9", 665.080, 267.280], ["M9", 665.080, 272.613],
]
sources.VSS = [
    ["M9", 2.680, 61.947], ["M9", 2.680, 67.280], ["M9", 2.680, 72.613], ["M9", 9.080, 61.947], ["M9", 9.080, 67.280], ["M9", 9.080, 72.613], ["M9", 15.480, 61.947], ["M9", 15.480, 67.280], ["M9", 15.480, 72.613],
    ["M9", 2.680, 161.947], ["M9", 2.680, 167.280], ["M9", 2.680, 172.613], ["M9", 9.080, 161.947], ["M9", 9.080, 167.280], ["M9", 9.080, 172.613], ["M9", 15.480, 161.947], ["M9", 15.480, 167.280], ["M9", 15.480, 172.613],
    ["M9", 2.680, 261.947], ["M9", 2.680, 267.280], ["M9", 2.680, 272.613], ["M9", 9.080, 261.947], ["M9", 9.080, 267.280], ["M9", 9.080, 272.613], ["M9", 15.480, 261.947], ["M9", 15.480, 267.280], ["M9", 15.480, 272.613],
    ["M9", 53.880, 11.947], ["M9", 53.880, 17.280], ["M9", 53.880, 22.613], ["M9", 60.280, 11.947], ["M9", 60.280, 17.280], ["M9", 60.280, 22.613], ["M9", 66.680, 11.947], ["M9", 66.680, 17.280], ["M9", 66.680, 22.613],
    ["M9", 53.880, 111.947], ["M9", 53.880, 117.280], ["M9", 53.880, 122.613], ["M9", 60.280, 111.947], ["M9", 60.280, 117.280], ["M9", 60.280, 122.613], ["M9", 66.680, 111.947], ["M9", 66.680, 117.280], ["M9", 66.680, 122.613],
    ["M9", 53.880, 211.947], ["M9", 53.880, 217.280], ["M9", 53.880, 222.613], ["M9", 60.280, 211.947], ["M9", 60.280, 217.280], ["M9", 60.280, 222.613], ["M9", 66.680, 211.947], ["M9", 66.680, 217.280], ["M9", 66.680, 222.613],
    ["M9", 53.880, 311.947], ["M9", 53.880, 317.280], ["M9", 53.880, 322.613], ["M9", 60.280, 311.947], ["M9", 60.280, 317.280], ["M9", 60.280, 322.613], ["M9", 66.680, 311.947], ["M9", 66.680, 317.280], ["M9", 66.680, 322.613],
    ["M9", 105.080, 61.947], ["M9", 105.080, 67.280], ["M9", 105.080, 72.613], ["M9", 111.480, 61.947], ["M9", 111.480, 67.280], ["M9", 111.480, 72.613],
    ["M9", 105.080, 161.947], ["M9", 105.080, 167.280], ["M9", 105.080, 172.613], ["M9", 111.480, 161.947], ["M9", 111.480, 167.280], ["M9", 111.480, 172.613],
    ["M9", 105.080, 261.947], ["M9", 105.080, 267.280], ["M9", 105.080, 272.613], ["M9", 111.480, 261.947], ["M9", 111.480, 267.280], ["M9", 111.480, 272.613],
    ["M9", 156.280, 11.947], ["M9", 156.280, 17.280], ["M9", 156.280, 22.613], ["M9", 162.680, 11.947], ["M9", 162.680, 17.280], ["M9", 162.680, 22.613],
    ["M9", 156.280, 111.947], ["M9", 156.280, 117.280], ["M9", 156.280, 122.613], ["M9", 162.680, 111.947], ["M9", 162.680, 117.280], ["M9", 162.680, 122.613],
    ["M9", 156.280, 211.947], ["M9", 156.280, 217.280], ["M9", 156.280, 222.613], ["M9", 162.680, 211.947], ["M9", 162.680, 217.280], ["M9", 162.680, 222.613],
    ["M9", 156.280, 311.947], ["M9", 156.280, 317.280], ["M9", 156.280, 322.613], ["M9", 162.680, 311.947], ["M9", 162.680, 317.280], ["M9", 162.680, 322.613],
    ["M9", 207.480, 61.947], ["M9", 207.480, 67.280], ["M9", 207.480, 72.613], ["M9", 213.880, 61.947], ["M9", 213.880, 67.280], ["M9", 213.880, 72.613],
    ["M9", 207.480, 161.947], ["M9", 207.480, 167.280], ["M9", 207.480, 172.613], ["M9", 213.880, 161.947], ["M9", 213.880, 167.280], ["M9", 213.880, 172.613],
    ["M9", 207.480, 261.947], ["M9", 207.480, 267.280], ["M9", 207.480, 272.613], ["M9", 213.880, 261.947], ["M9", 213.880, 267.280], ["M9", 213.880, 272.613],
    ["M9", 252.280, 11.947], ["M9", 252.280, 17.280], ["M9", 252.280, 22.613], ["M9", 258.680, 11.947], ["M9", 258.680, 17.280], ["M9", 258.680, 22.613], ["M9", 265.080, 11.947], ["M9", 265.080, 17.280], ["M9", 265.080, 22.613],
    ["M9", 252.280, 111.947], ["M9", 252.280, 117.280], ["M9", 252.280, 122.613], ["M9", 258.680, 111.947], ["M9", 258.680, 117.280], ["M9", 258.680, 122.613], ["M9", 265.080, 111.947], ["M9", 265.080, 117.280], ["M9", 265.080, 122.613],
    ["M9", 252.280, 211.947], ["M9", 252.280, 217.280], ["M9", 252.280, 222.613], ["M9", 258.680, 211.947], ["M9", 258.680, 217.280], ["M9", 258.680, 222.613], ["M9", 265.080, 211.947], ["M9", 265.080, 217.280], ["M9", 265.080, 222.613],
    ["M9", 252.280, 311.947], ["M9", 252.280, 317.280], ["M9", 252.280, 322.613], ["M9", 258.680, 311.947], ["M9", 258.680, 317.280], ["M9", 258.680, 322.613], ["M9", 265.080, 311.947], ["M9", 265.080, 317.280], ["M9", 265.080, 322.613],
    ["M9", 303.480, 61.947], ["M9", 303.480, 67.280], ["M9", 303.480, 72.613], ["M9", 309.880, 61.947], ["M9", 309.880, 67.280], ["M9", 309.880, 72.613], ["M9", 316.280, 61.947], ["M9", 316.280, 67.280], ["M9", 316.280, 72.613],
    ["M9", 303.480, 161.947], ["M9", 303.480, 167.280], ["M9", 303.480, 172.613], ["M9", 309.880, 161.947], ["M9", 309.880, 167.280], ["M9", 309.880, 172.613], ["M9", 316.280, 161.947], ["M9", 316.280, 167.280], ["M9", 316.280, 172.613],
    ["M9", 303.480, 261.947], ["M9", 303.480, 267.280], ["M9", 303.480, 272.613], ["M9", 309.880, 261.947], ["M9", 309.880, 267.280], ["M9", 309.880, 272.613], ["M9", 316.280, 261.947], ["M9", 316.280, 267.280], ["M9", 316.280, 272.613],
    ["M9", 354.680, 11.947], ["M9", 354.680, 17.280], ["M9", 354.680, 22.613], ["M9", 361.080, 11.947], ["M9", 361.080, 17.280], ["M9", 361.080, 22.613], ["M9", 367.480, 11.947], ["M9", 367.480, 17.280], ["M9", 367.480, 22.613],
    ["M9", 354.680, 111.947], ["M9", 354.680, 117.280], ["M9", 354.680, 122.613], ["M9", 361.080, 111.947], ["M9", 361.080, 117.280], ["M9", 361.080, 122.613], ["M9", 367.480, 111.947], ["M9", 367.480, 117.280], ["M9", 367.480, 122.613],
    ["M9", 354.680, 211.947], ["M9", 354.680, 217.280], ["M9", 354.680, 222.613], ["M9", 361.080, 211.947], ["M9", 361.080, 217.280], ["M9", 361.080, 222.613], ["M9", 367.480, 211.947], ["M9", 367.480, 217.280], ["M9", 367.480, 222.613],
    ["M9", 354.680, 311.947], ["M9", 354.680, 317.280], ["M9", 354.680, 322.613], ["M9", 361.080, 311.947], ["M9", 361.080, 317.280], ["M9", 361.080, 322.613], ["M9", 367.480, 311.947], ["M9", 367.480, 317.280], ["M9", 367.480, 322.613],
    ["M9", 405.880, 61.947], ["M9", 405.880, 67.280], ["M9", 405.880, 72.613], ["M9", 412.280, 61.947], ["M9", 412.280, 67.280], ["M9", 412.280, 72.613],
    ["M9", 405.880, 161.947], ["M9", 405.880, 167.280], ["M9", 405.880, 172.613], ["M9", 412.280, 161.947], ["M9", 412.280, 167.280], ["M9", 412.280, 172.613],
    ["M9", 405.880, 261.947], ["M9", 405.880, 267.280], ["M9", 405.880, 272.613], ["M9", 412.280, 261.947], ["M9", 412.280, 267.280], ["M9", 412.280, 272.613],
    ["M9", 457.080, 11.947], ["M9", 457.080, 17.280], ["M9", 457.080, 22.613], ["M9", 463.480, 11.947], ["M9", 463.480, 17.280], ["M9", 463.480, 22.613],
    ["M9", 457.080, 111.947], ["M9", 457.080, 117.280], ["M9", 457.080, 122.613], ["M9", 463.480, 111.947], ["M9", 463.480, 117.280], ["M9", 463.480, 122.613],
    ["M9", 457.080, 211.947], ["M9", 457.080, 217.280], ["M9", 457.080, 222.613], ["M9", 463.480, 211.947], ["M9", 463.480, 217.280], ["M9", 463.480, 222.613],
    ["M9", 457.080, 311.947], ["M9", 457.080, 317.280], ["M9", 457.080, 322.613], ["M9", 463.480, 311.947], ["M9", 463.480, 317.280], ["M9", 463.480, 322.613],
    ["M9", 501.880, 61.947], ["M9", 501.880, 67.280], ["M9", 501.880, 72.613], ["M9", 508.280, 61.947], ["M9", 508.280, 67.280], ["M9", 508.280, 72.613], ["M9", 514.680, 61.947], ["M9", 514.680, 67.280], ["M9", 514.680, 72.613],
    ["M9", 501.880, 161.947], ["M9", 501.880, 167.280], ["M9", 501.880, 172.613], ["M9", 508.280, 161.947], ["M9", 508.280, 167.280], ["M9", 508.280, 172.613], ["M9", 514.680, 161.947], ["M9", 514.680, 167.280], ["M9", 514.680, 172.613],
    ["M9", 501.880, 261.947], ["M9", 501.880, 267.280], ["M9", 501.880, 272.613], ["M9", 508.280, 261.947], ["M9", 508.280, 267.280], ["M9", 508.280, 272.613], ["M9", 514.680, 261.947], ["M9", 514.680, 267.280], ["M9", 514.680, 272.613],
    ["M9", 553.080, 11.947], ["M9", 553.080, 17.280], ["M9", 553.080, 22.613], ["M9", 559.480, 11.947], ["M9", 559.480, 17.280], ["M9", 559.480, 22.613], ["M9", 565.880, 11.947], ["M9", 565.880, 17.280], ["M9", 565.880, 22.613],
    ["M9", 553.080, 111.947], ["M9", 553.080, 117.280], ["M9", 553.080, 122.613], ["M9", 559.480, 111.947], ["M9", 559.480, 117.280], ["M9", 559.480, 122.613], ["M9", 565.880, 111.947], ["M9", 565.880, 117.280], ["M9", 565.880, 122.613],
    ["M9", 553.080, 211.947], ["M9", 553.080, 217.280], ["M9", 553.080, 222.613], ["M9", 559.480, 211.947], ["M9", 559.480, 217.280], ["M9", 559.480, 222.613], ["M9", 565.880, 211.947], ["M9", 565.880, 217.280], ["M9", 565.880, 222.613],
    ["M9", 553.080, 311.947], ["M9", 553.080, 317.280], ["M9", 553.080, 322.613], ["M9", 559.480, 311.947], ["M9", 559.480, 317.280], ["M9", 559.480, 322.613], ["M9", 565.880, 311.947], ["M9", 565.880, 317.280], ["M9", 565.880, 322.613],
    ["M9", 604.280, 61.947], ["M9", 604.280, 67.280], ["M9", 604.280, 72.613], ["M9", 610.680, 61.947], ["M9", 610.680, 67.280], ["M9", 610.680, 72.613], ["M9", 617.080, 61.947], ["M9", 617.080, 67.280], ["M9", 617.080, 72.613],
    ["M9", 604.280, 161.947], ["M9", 604.280, 167.280], ["M9", 604.280, 172.613], ["M9", 610.680, 161.947], ["M9", 610.680, 167.280], ["M9", 610.680, 172.613], ["M9", 617.080, 161.947], ["M9", 617.080, 167.280], ["M9", 617.080, 172.613],
    ["M9", 604.280, 261.947], ["M9", 604.280, 267.280], ["M9", 604.280, 272.613], ["M9", 610.680, 261.947], ["M9", 610.680, 267.280], ["M9", 610.680, 272.613], ["M9", 617.080, 261.947], ["M9", 617.080, 267.280], ["M9", 617.080, 272.613],
    ["M9", 655.480, 11.947], ["M9", 655.480, 17.280], ["M9", 655.480, 22.613], ["M9", 661.880, 11.947], ["M9", 661.880, 17.280], ["M9", 661.880, 22.613],
    ["M9", 655.480, 111.947], ["M9", 655.480, 117.280], ["M9", 655.480, 122.613], ["M9", 661.880, 111.947], ["M9", 661.880, 117.280], ["M9", 661.880, 122.613],
    ["M9", 655.480, 211.947], ["M9", 655.480, 217.280], ["M9", 655.480, 222.613], ["M9", 661.880, 211.947], ["M9", 661.880, 217.280], ["M9", 661.880, 222.613],
    ["M9", 655.480, 311.947], ["M9", 655.480, 317.280], ["M9", 655.480, 322.613], ["M9", 661.880, 311.947], ["M9", 661.880, 317.280], ["M9", 661.880, 322.613],
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_sym_n", "rst_fab_n"]
modes = ["func", "idle"]
reason = "asynchronous resets, released through a two-stage synchronizer in each domain they clear"

[[crossing]]
scheme = "other"
from = ["rst_sym_n", "rst_fab_n"]
modes = ["shift"]
reason = "test mode passes both resets straight from their ports"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs_fab/u_config_initiator/request*", "u_regs_fab/u_status_initiator/request*", "u_regs_sym/u_config_responder/acknowledge*", "u_regs_sym/u_status_responder/acknowledge*", "slice_reset_n"]
reason = "four-phase request and acknowledge of each handshake, and the symbol side's ready flag, which synthesis merges with the equal slice reset register"

[[crossing]]
scheme = "qualified"
from = ["u_regs_fab/config_index*", "u_regs_fab/config_data*", "u_regs_sym/status_*", "u_regs_sym/config_refused*"]
reason = "held data, taken only under the synchronized request or acknowledge of its handshake"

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

# OWN CHECKS
# The four-state reset run must catch a valid line that keeps its power-up state through reset.
[[fault]]
name = "valid_without_reset"
patch = "tests/cases/valid_without_reset.patch"
command = "scripts/fourstate.sh"
says = "FOURSTATE FAIL"
