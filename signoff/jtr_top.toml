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
# Each slice counts the power of its own sign-off run, which holds its two register files at 1.5 mW
# each; the top has no register file of its own. Each bump feeds the grid at three points on every
# M9 strap of its net under its 16 um pad. The source tables are generated: make top-bumps
# (flow/jtr_top/bumps.tcl) writes them from the top's grid to build/jtr_top/bump_sources.toml.
[power]
sources.VDD = [
    ["M9", 5.880, 12.379], ["M9", 5.880, 17.712], ["M9", 5.880, 23.045], ["M9", 12.280, 12.379], ["M9", 12.280, 17.712], ["M9", 12.280, 23.045],
    ["M9", 5.880, 112.379], ["M9", 5.880, 117.712], ["M9", 5.880, 123.045], ["M9", 12.280, 112.379], ["M9", 12.280, 117.712], ["M9", 12.280, 123.045],
    ["M9", 5.880, 212.379], ["M9", 5.880, 217.712], ["M9", 5.880, 223.045], ["M9", 12.280, 212.379], ["M9", 12.280, 217.712], ["M9", 12.280, 223.045],
    ["M9", 5.880, 312.379], ["M9", 5.880, 317.712], ["M9", 5.880, 323.045], ["M9", 12.280, 312.379], ["M9", 12.280, 317.712], ["M9", 12.280, 323.045],
    ["M9", 57.080, 62.379], ["M9", 57.080, 67.712], ["M9", 57.080, 73.045], ["M9", 63.480, 62.379], ["M9", 63.480, 67.712], ["M9", 63.480, 73.045],
    ["M9", 57.080, 162.379], ["M9", 57.080, 167.712], ["M9", 57.080, 173.045], ["M9", 63.480, 162.379], ["M9", 63.480, 167.712], ["M9", 63.480, 173.045],
    ["M9", 57.080, 262.379], ["M9", 57.080, 267.712], ["M9", 57.080, 273.045], ["M9", 63.480, 262.379], ["M9", 63.480, 267.712], ["M9", 63.480, 273.045],
    ["M9", 108.280, 12.379], ["M9", 108.280, 17.712], ["M9", 108.280, 23.045], ["M9", 114.680, 12.379], ["M9", 114.680, 17.712], ["M9", 114.680, 23.045],
    ["M9", 108.280, 112.379], ["M9", 108.280, 117.712], ["M9", 108.280, 123.045], ["M9", 114.680, 112.379], ["M9", 114.680, 117.712], ["M9", 114.680, 123.045],
    ["M9", 108.280, 212.379], ["M9", 108.280, 217.712], ["M9", 108.280, 223.045], ["M9", 114.680, 212.379], ["M9", 114.680, 217.712], ["M9", 114.680, 223.045],
    ["M9", 108.280, 312.379], ["M9", 108.280, 317.712], ["M9", 108.280, 323.045], ["M9", 114.680, 312.379], ["M9", 114.680, 317.712], ["M9", 114.680, 323.045],
    ["M9", 153.080, 62.379], ["M9", 153.080, 67.712], ["M9", 153.080, 73.045], ["M9", 159.480, 62.379], ["M9", 159.480, 67.712], ["M9", 159.480, 73.045], ["M9", 165.880, 62.379], ["M9", 165.880, 67.712], ["M9", 165.880, 73.045],
    ["M9", 153.080, 162.379], ["M9", 153.080, 167.712], ["M9", 153.080, 173.045], ["M9", 159.480, 162.379], ["M9", 159.480, 167.712], ["M9", 159.480, 173.045], ["M9", 165.880, 162.379], ["M9", 165.880, 167.712], ["M9", 165.880, 173.045],
    ["M9", 153.080, 262.379], ["M9", 153.080, 267.712], ["M9", 153.080, 273.045], ["M9", 159.480, 262.379], ["M9", 159.480, 267.712], ["M9", 159.480, 273.045], ["M9", 165.880, 262.379], ["M9", 165.880, 267.712], ["M9", 165.880, 273.045],
    ["M9", 204.280, 12.379], ["M9", 204.280, 17.712], ["M9", 204.280, 23.045], ["M9", 210.680, 12.379], ["M9", 210.680, 17.712], ["M9", 210.680, 23.045], ["M9", 217.080, 12.379], ["M9", 217.080, 17.712], ["M9", 217.080, 23.045],
    ["M9", 204.280, 112.379], ["M9", 204.280, 117.712], ["M9", 204.280, 123.045], ["M9", 210.680, 112.379], ["M9", 210.680, 117.712], ["M9", 210.680, 123.045], ["M9", 217.080, 112.379], ["M9", 217.080, 117.712], ["M9", 217.080, 123.045],
    ["M9", 204.280, 212.379], ["M9", 204.280, 217.712], ["M9", 204.280, 223.045], ["M9", 210.680, 212.379], ["M9", 210.680, 217.712], ["M9", 210.680, 223.045], ["M9", 217.080, 212.379], ["M9", 217.080, 217.712], ["M9", 217.080, 223.045],
    ["M9", 204.280, 312.379], ["M9", 204.280, 317.712], ["M9", 204.280, 323.045], ["M9", 210.680, 312.379], ["M9", 210.680, 317.712], ["M9", 210.680, 323.045], ["M9", 217.080, 312.379], ["M9", 217.080, 317.712], ["M9", 217.080, 323.045],
    ["M9", 255.480, 62.379], ["M9", 255.480, 67.712], ["M9", 255.480, 73.045], ["M9", 261.880, 62.379], ["M9", 261.880, 67.712], ["M9", 261.880, 73.045], ["M9", 268.280, 62.379], ["M9", 268.280, 67.712], ["M9", 268.280, 73.045],
    ["M9", 255.480, 162.379], ["M9", 255.480, 167.712], ["M9", 255.480, 173.045], ["M9", 261.880, 162.379], ["M9", 261.880, 167.712], ["M9", 261.880, 173.045], ["M9", 268.280, 162.379], ["M9", 268.280, 167.712], ["M9", 268.280, 173.045],
    ["M9", 255.480, 262.379], ["M9", 255.480, 267.712], ["M9", 255.480, 273.045], ["M9", 261.880, 262.379], ["M9", 261.880, 267.712], ["M9", 261.880, 273.045], ["M9", 268.280, 262.379], ["M9", 268.280, 267.712], ["M9", 268.280, 273.045],
    ["M9", 306.680, 12.379], ["M9", 306.680, 17.712], ["M9", 306.680, 23.045], ["M9", 313.080, 12.379], ["M9", 313.080, 17.712], ["M9", 313.080, 23.045],
    ["M9", 306.680, 112.379], ["M9", 306.680, 117.712], ["M9", 306.680, 123.045], ["M9", 313.080, 112.379], ["M9", 313.080, 117.712], ["M9", 313.080, 123.045],
    ["M9", 306.680, 212.379], ["M9", 306.680, 217.712], ["M9", 306.680, 223.045], ["M9", 313.080, 212.379], ["M9", 313.080, 217.712], ["M9", 313.080, 223.045],
    ["M9", 306.680, 312.379], ["M9", 306.680, 317.712], ["M9", 306.680, 323.045], ["M9", 313.080, 312.379], ["M9", 313.080, 317.712], ["M9", 313.080, 323.045],
    ["M9", 357.880, 62.379], ["M9", 357.880, 67.712], ["M9", 357.880, 73.045], ["M9", 364.280, 62.379], ["M9", 364.280, 67.712], ["M9", 364.280, 73.045],
    ["M9", 357.880, 162.379], ["M9", 357.880, 167.712], ["M9", 357.880, 173.045], ["M9", 364.280, 162.379], ["M9", 364.280, 167.712], ["M9", 364.280, 173.045],
    ["M9", 357.880, 262.379], ["M9", 357.880, 267.712], ["M9", 357.880, 273.045], ["M9", 364.280, 262.379], ["M9", 364.280, 267.712], ["M9", 364.280, 273.045],
    ["M9", 402.680, 12.379], ["M9", 402.680, 17.712], ["M9", 402.680, 23.045], ["M9", 409.080, 12.379], ["M9", 409.080, 17.712], ["M9", 409.080, 23.045], ["M9", 415.480, 12.379], ["M9", 415.480, 17.712], ["M9", 415.480, 23.045],
    ["M9", 402.680, 112.379], ["M9", 402.680, 117.712], ["M9", 402.680, 123.045], ["M9", 409.080, 112.379], ["M9", 409.080, 117.712], ["M9", 409.080, 123.045], ["M9", 415.480, 112.379], ["M9", 415.480, 117.712], ["M9", 415.480, 123.045],
    ["M9", 402.680, 212.379], ["M9", 402.680, 217.712], ["M9", 402.680, 223.045], ["M9", 409.080, 212.379], ["M9", 409.080, 217.712], ["M9", 409.080, 223.045], ["M9", 415.480, 212.379], ["M9", 415.480, 217.712], ["M9", 415.480, 223.045],
    ["M9", 402.680, 312.379], ["M9", 402.680, 317.712], ["M9", 402.680, 323.045], ["M9", 409.080, 312.379], ["M9", 409.080, 317.712], ["M9", 409.080, 323.045], ["M9", 415.480, 312.379], ["M9", 415.480, 317.712], ["M9", 415.480, 323.045],
    ["M9", 453.880, 62.379], ["M9", 453.880, 67.712], ["M9", 453.880, 73.045], ["M9", 460.280, 62.379], ["M9", 460.280, 67.712], ["M9", 460.280, 73.045], ["M9", 466.680, 62.379], ["M9", 466.680, 67.712], ["M9", 466.680, 73.045],
    ["M9", 453.880, 162.379], ["M9", 453.880, 167.712], ["M9", 453.880, 173.045], ["M9", 460.280, 162.379], ["M9", 460.280, 167.712], ["M9", 460.280, 173.045], ["M9", 466.680, 162.379], ["M9", 466.680, 167.712], ["M9", 466.680, 173.045],
    ["M9", 453.880, 262.379], ["M9", 453.880, 267.712], ["M9", 453.880, 273.045], ["M9", 460.280, 262.379], ["M9", 460.280, 267.712], ["M9", 460.280, 273.045], ["M9", 466.680, 262.379], ["M9", 466.680, 267.712], ["M9", 466.680, 273.045],
    ["M9", 505.080, 12.379], ["M9", 505.080, 17.712], ["M9", 505.080, 23.045], ["M9", 511.480, 12.379], ["M9", 511.480, 17.712], ["M9", 511.480, 23.045], ["M9", 517.880, 12.379], ["M9", 517.880, 17.712], ["M9", 517.880, 23.045],
    ["M9", 505.080, 112.379], ["M9", 505.080, 117.712], ["M9", 505.080, 123.045], ["M9", 511.480, 112.379], ["M9", 511.480, 117.712], ["M9", 511.480, 123.045], ["M9", 517.880, 112.379], ["M9", 517.880, 117.712], ["M9", 517.880, 123.045],
    ["M9", 505.080, 212.379], ["M9", 505.080, 217.712], ["M9", 505.080, 223.045], ["M9", 511.480, 212.379], ["M9", 511.480, 217.712], ["M9", 511.480, 223.045], ["M9", 517.880, 212.379], ["M9", 517.880, 217.712], ["M9", 517.880, 223.045],
    ["M9", 505.080, 312.379], ["M9", 505.080, 317.712], ["M9", 505.080, 323.045], ["M9", 511.480, 312.379], ["M9", 511.480, 317.712], ["M9", 511.480, 323.045], ["M9", 517.880, 312.379], ["M9", 517.880, 317.712], ["M9", 517.880, 323.045],
    ["M9", 556.280, 62.379], ["M9", 556.280, 67.712], ["M9", 556.280, 73.045], ["M9", 562.680, 62.379], ["M9", 562.680, 67.712], ["M9", 562.680, 73.045],
    ["M9", 556.280, 162.379], ["M9", 556.280, 167.712], ["M9", 556.280, 173.045], ["M9", 562.680, 162.379], ["M9", 562.680, 167.712], ["M9", 562.680, 173.045],
    ["M9", 556.280, 262.379], ["M9", 556.280, 267.712], ["M9", 556.280, 273.045], ["M9", 562.680, 262.379], ["M9", 562.680, 267.712], ["M9", 562.680, 273.045],
    ["M9", 607.480, 12.379], ["M9", 607.480, 17.712], ["M9", 607.480, 23.045], ["M9", 613.880, 12.379], ["M9", 613.880, 17.712], ["M9", 613.880, 23.045],
    ["M9", 607.480, 112.379], ["M9", 607.480, 117.712], ["M9", 607.480, 123.045], ["M9", 613.880, 112.379], ["M9", 613.880, 117.712], ["M9", 613.880, 123.045],
    ["M9", 607.480, 212.379], ["M9", 607.480, 217.712], ["M9", 607.480, 223.045], ["M9", 613.880, 212.379], ["M9", 613.880, 217.712], ["M9", 613.880, 223.045],
    ["M9", 607.480, 312.379], ["M9", 607.480, 317.712], ["M9", 607.480, 323.045], ["M9", 613.880, 312.379], ["M9", 613.880, 317.712], ["M9", 613.880, 323.045],
    ["M9", 658.680, 62.379], ["M9", 658.680, 67.712], ["M9", 658.680, 73.045], ["M9", 665.080, 62.379], ["M9", 665.080, 67.712], ["M9", 665.080, 73.045],
    ["M9", 658.680, 162.379], ["M9", 658.680, 167.712], ["M9", 658.680, 173.045], ["M9", 665.080, 162.379], ["M9", 665.080, 167.712], ["M9", 665.080, 173.045],
    ["M9", 658.680, 262.379], ["M9", 658.680, 267.712], ["M9", 658.680, 273.045], ["M9", 665.080, 262.379], ["M9", 665.080, 267.712], ["M9", 665.080, 273.045],
]
sources.VSS = [
    ["M9", 2.680, 62.379], ["M9", 2.680, 67.712], ["M9", 2.680, 73.045], ["M9", 9.080, 62.379], ["M9", 9.080, 67.712], ["M9", 9.080, 73.045], ["M9", 15.480, 62.379], ["M9", 15.480, 67.712], ["M9", 15.480, 73.045],
    ["M9", 2.680, 162.379], ["M9", 2.680, 167.712], ["M9", 2.680, 173.045], ["M9", 9.080, 162.379], ["M9", 9.080, 167.712], ["M9", 9.080, 173.045], ["M9", 15.480, 162.379], ["M9", 15.480, 167.712], ["M9", 15.480, 173.045],
    ["M9", 2.680, 262.379], ["M9", 2.680, 267.712], ["M9", 2.680, 273.045], ["M9", 9.080, 262.379], ["M9", 9.080, 267.712], ["M9", 9.080, 273.045], ["M9", 15.480, 262.379], ["M9", 15.480, 267.712], ["M9", 15.480, 273.045],
    ["M9", 53.880, 12.379], ["M9", 53.880, 17.712], ["M9", 53.880, 23.045], ["M9", 60.280, 12.379], ["M9", 60.280, 17.712], ["M9", 60.280, 23.045], ["M9", 66.680, 12.379], ["M9", 66.680, 17.712], ["M9", 66.680, 23.045],
    ["M9", 53.880, 112.379], ["M9", 53.880, 117.712], ["M9", 53.880, 123.045], ["M9", 60.280, 112.379], ["M9", 60.280, 117.712], ["M9", 60.280, 123.045], ["M9", 66.680, 112.379], ["M9", 66.680, 117.712], ["M9", 66.680, 123.045],
    ["M9", 53.880, 212.379], ["M9", 53.880, 217.712], ["M9", 53.880, 223.045], ["M9", 60.280, 212.379], ["M9", 60.280, 217.712], ["M9", 60.280, 223.045], ["M9", 66.680, 212.379], ["M9", 66.680, 217.712], ["M9", 66.680, 223.045],
    ["M9", 53.880, 312.379], ["M9", 53.880, 317.712], ["M9", 53.880, 323.045], ["M9", 60.280, 312.379], ["M9", 60.280, 317.712], ["M9", 60.280, 323.045], ["M9", 66.680, 312.379], ["M9", 66.680, 317.712], ["M9", 66.680, 323.045],
    ["M9", 105.080, 62.379], ["M9", 105.080, 67.712], ["M9", 105.080, 73.045], ["M9", 111.480, 62.379], ["M9", 111.480, 67.712], ["M9", 111.480, 73.045], ["M9", 117.880, 62.379], ["M9", 117.880, 67.712], ["M9", 117.880, 73.045],
    ["M9", 105.080, 162.379], ["M9", 105.080, 167.712], ["M9", 105.080, 173.045], ["M9", 111.480, 162.379], ["M9", 111.480, 167.712], ["M9", 111.480, 173.045], ["M9", 117.880, 162.379], ["M9", 117.880, 167.712], ["M9", 117.880, 173.045],
    ["M9", 105.080, 262.379], ["M9", 105.080, 267.712], ["M9", 105.080, 273.045], ["M9", 111.480, 262.379], ["M9", 111.480, 267.712], ["M9", 111.480, 273.045], ["M9", 117.880, 262.379], ["M9", 117.880, 267.712], ["M9", 117.880, 273.045],
    ["M9", 156.280, 12.379], ["M9", 156.280, 17.712], ["M9", 156.280, 23.045], ["M9", 162.680, 12.379], ["M9", 162.680, 17.712], ["M9", 162.680, 23.045],
    ["M9", 156.280, 112.379], ["M9", 156.280, 117.712], ["M9", 156.280, 123.045], ["M9", 162.680, 112.379], ["M9", 162.680, 117.712], ["M9", 162.680, 123.045],
    ["M9", 156.280, 212.379], ["M9", 156.280, 217.712], ["M9", 156.280, 223.045], ["M9", 162.680, 212.379], ["M9", 162.680, 217.712], ["M9", 162.680, 223.045],
    ["M9", 156.280, 312.379], ["M9", 156.280, 317.712], ["M9", 156.280, 323.045], ["M9", 162.680, 312.379], ["M9", 162.680, 317.712], ["M9", 162.680, 323.045],
    ["M9", 207.480, 62.379], ["M9", 207.480, 67.712], ["M9", 207.480, 73.045], ["M9", 213.880, 62.379], ["M9", 213.880, 67.712], ["M9", 213.880, 73.045],
    ["M9", 207.480, 162.379], ["M9", 207.480, 167.712], ["M9", 207.480, 173.045], ["M9", 213.880, 162.379], ["M9", 213.880, 167.712], ["M9", 213.880, 173.045],
    ["M9", 207.480, 262.379], ["M9", 207.480, 267.712], ["M9", 207.480, 273.045], ["M9", 213.880, 262.379], ["M9", 213.880, 267.712], ["M9", 213.880, 273.045],
    ["M9", 258.680, 12.379], ["M9", 258.680, 17.712], ["M9", 258.680, 23.045], ["M9", 265.080, 12.379], ["M9", 265.080, 17.712], ["M9", 265.080, 23.045],
    ["M9", 258.680, 112.379], ["M9", 258.680, 117.712], ["M9", 258.680, 123.045], ["M9", 265.080, 112.379], ["M9", 265.080, 117.712], ["M9", 265.080, 123.045],
    ["M9", 258.680, 212.379], ["M9", 258.680, 217.712], ["M9", 258.680, 223.045], ["M9", 265.080, 212.379], ["M9", 265.080, 217.712], ["M9", 265.080, 223.045],
    ["M9", 258.680, 312.379], ["M9", 258.680, 317.712], ["M9", 258.680, 323.045], ["M9", 265.080, 312.379], ["M9", 265.080, 317.712], ["M9", 265.080, 323.045],
    ["M9", 303.480, 62.379], ["M9", 303.480, 67.712], ["M9", 303.480, 73.045], ["M9", 309.880, 62.379], ["M9", 309.880, 67.712], ["M9", 309.880, 73.045], ["M9", 316.280, 62.379], ["M9", 316.280, 67.712], ["M9", 316.280, 73.045],
    ["M9", 303.480, 162.379], ["M9", 303.480, 167.712], ["M9", 303.480, 173.045], ["M9", 309.880, 162.379], ["M9", 309.880, 167.712], ["M9", 309.880, 173.045], ["M9", 316.280, 162.379], ["M9", 316.280, 167.712], ["M9", 316.280, 173.045],
    ["M9", 303.480, 262.379], ["M9", 303.480, 267.712], ["M9", 303.480, 273.045], ["M9", 309.880, 262.379], ["M9", 309.880, 267.712], ["M9", 309.880, 273.045], ["M9", 316.280, 262.379], ["M9", 316.280, 267.712], ["M9", 316.280, 273.045],
    ["M9", 354.680, 12.379], ["M9", 354.680, 17.712], ["M9", 354.680, 23.045], ["M9", 361.080, 12.379], ["M9", 361.080, 17.712], ["M9", 361.080, 23.045], ["M9", 367.480, 12.379], ["M9", 367.480, 17.712], ["M9", 367.480, 23.045],
    ["M9", 354.680, 112.379], ["M9", 354.680, 117.712], ["M9", 354.680, 123.045], ["M9", 361.080, 112.379], ["M9", 361.080, 117.712], ["M9", 361.080, 123.045], ["M9", 367.480, 112.379], ["M9", 367.480, 117.712], ["M9", 367.480, 123.045],
    ["M9", 354.680, 212.379], ["M9", 354.680, 217.712], ["M9", 354.680, 223.045], ["M9", 361.080, 212.379], ["M9", 361.080, 217.712], ["M9", 361.080, 223.045], ["M9", 367.480, 212.379], ["M9", 367.480, 217.712], ["M9", 367.480, 223.045],
    ["M9", 354.680, 312.379], ["M9", 354.680, 317.712], ["M9", 354.680, 323.045], ["M9", 361.080, 312.379], ["M9", 361.080, 317.712], ["M9", 361.080, 323.045], ["M9", 367.480, 312.379], ["M9", 367.480, 317.712], ["M9", 367.480, 323.045],
    ["M9", 405.880, 62.379], ["M9", 405.880, 67.712], ["M9", 405.880, 73.045], ["M9", 412.280, 62.379], ["M9", 412.280, 67.712], ["M9", 412.280, 73.045],
    ["M9", 405.880, 162.379], ["M9", 405.880, 167.712], ["M9", 405.880, 173.045], ["M9", 412.280, 162.379], ["M9", 412.280, 167.712], ["M9", 412.280, 173.045],
    ["M9", 405.880, 262.379], ["M9", 405.880, 267.712], ["M9", 405.880, 273.045], ["M9", 412.280, 262.379], ["M9", 412.280, 267.712], ["M9", 412.280, 273.045],
    ["M9", 457.080, 12.379], ["M9", 457.080, 17.712], ["M9", 457.080, 23.045], ["M9", 463.480, 12.379], ["M9", 463.480, 17.712], ["M9", 463.480, 23.045],
    ["M9", 457.080, 112.379], ["M9", 457.080, 117.712], ["M9", 457.080, 123.045], ["M9", 463.480, 112.379], ["M9", 463.480, 117.712], ["M9", 463.480, 123.045],
    ["M9", 457.080, 212.379], ["M9", 457.080, 217.712], ["M9", 457.080, 223.045], ["M9", 463.480, 212.379], ["M9", 463.480, 217.712], ["M9", 463.480, 223.045],
    ["M9", 457.080, 312.379], ["M9", 457.080, 317.712], ["M9", 457.080, 323.045], ["M9", 463.480, 312.379], ["M9", 463.480, 317.712], ["M9", 463.480, 323.045],
    ["M9", 508.280, 62.379], ["M9", 508.280, 67.712], ["M9", 508.280, 73.045], ["M9", 514.680, 62.379], ["M9", 514.680, 67.712], ["M9", 514.680, 73.045],
    ["M9", 508.280, 162.379], ["M9", 508.280, 167.712], ["M9", 508.280, 173.045], ["M9", 514.680, 162.379], ["M9", 514.680, 167.712], ["M9", 514.680, 173.045],
    ["M9", 508.280, 262.379], ["M9", 508.280, 267.712], ["M9", 508.280, 273.045], ["M9", 514.680, 262.379], ["M9", 514.680, 267.712], ["M9", 514.680, 273.045],
    ["M9", 553.080, 12.379], ["M9", 553.080, 17.712], ["M9", 553.080, 23.045], ["M9", 559.480, 12.379], ["M9", 559.480, 17.712], ["M9", 559.480, 23.045], ["M9", 565.880, 12.379], ["M9", 565.880, 17.712], ["M9", 565.880, 23.045],
    ["M9", 553.080, 112.379], ["M9", 553.080, 117.712], ["M9", 553.080, 123.045], ["M9", 559.480, 112.379], ["M9", 559.480, 117.712], ["M9", 559.480, 123.045], ["M9", 565.880, 112.379], ["M9", 565.880, 117.712], ["M9", 565.880, 123.045],
    ["M9", 553.080, 212.379], ["M9", 553.080, 217.712], ["M9", 553.080, 223.045], ["M9", 559.480, 212.379], ["M9", 559.480, 217.712], ["M9", 559.480, 223.045], ["M9", 565.880, 212.379], ["M9", 565.880, 217.712], ["M9", 565.880, 223.045],
    ["M9", 553.080, 312.379], ["M9", 553.080, 317.712], ["M9", 553.080, 323.045], ["M9", 559.480, 312.379], ["M9", 559.480, 317.712], ["M9", 559.480, 323.045], ["M9", 565.880, 312.379], ["M9", 565.880, 317.712], ["M9", 565.880, 323.045],
    ["M9", 604.280, 62.379], ["M9", 604.280, 67.712], ["M9", 604.280, 73.045], ["M9", 610.680, 62.379], ["M9", 610.680, 67.712], ["M9", 610.680, 73.045], ["M9", 617.080, 62.379], ["M9", 617.080, 67.712], ["M9", 617.080, 73.045],
    ["M9", 604.280, 162.379], ["M9", 604.280, 167.712], ["M9", 604.280, 173.045], ["M9", 610.680, 162.379], ["M9", 610.680, 167.712], ["M9", 610.680, 173.045], ["M9", 617.080, 162.379], ["M9", 617.080, 167.712], ["M9", 617.080, 173.045],
    ["M9", 604.280, 262.379], ["M9", 604.280, 267.712], ["M9", 604.280, 273.045], ["M9", 610.680, 262.379], ["M9", 610.680, 267.712], ["M9", 610.680, 273.045], ["M9", 617.080, 262.379], ["M9", 617.080, 267.712], ["M9", 617.080, 273.045],
    ["M9", 655.480, 12.379], ["M9", 655.480, 17.712], ["M9", 655.480, 23.045], ["M9", 661.880, 12.379], ["M9", 661.880, 17.712], ["M9", 661.880, 23.045], ["M9", 668.280, 12.379], ["M9", 668.280, 17.712], ["M9", 668.280, 23.045],
    ["M9", 655.480, 112.379], ["M9", 655.480, 117.712], ["M9", 655.480, 123.045], ["M9", 661.880, 112.379], ["M9", 661.880, 117.712], ["M9", 661.880, 123.045], ["M9", 668.280, 112.379], ["M9", 668.280, 117.712], ["M9", 668.280, 123.045],
    ["M9", 655.480, 212.379], ["M9", 655.480, 217.712], ["M9", 655.480, 223.045], ["M9", 661.880, 212.379], ["M9", 661.880, 217.712], ["M9", 661.880, 223.045], ["M9", 668.280, 212.379], ["M9", 668.280, 217.712], ["M9", 668.280, 223.045],
    ["M9", 655.480, 312.379], ["M9", 655.480, 317.712], ["M9", 655.480, 323.045], ["M9", 661.880, 312.379], ["M9", 661.880, 317.712], ["M9", 661.880, 323.045], ["M9", 668.280, 312.379], ["M9", 668.280, 317.712], ["M9", 668.280, 323.045],
]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_sym_n"]
modes = ["func", "idle"]
reason = "asynchronous reset of the symbol side, released through a two-stage synchronizer in each domain it clears"

[[crossing]]
scheme = "reset"
from = ["rst_fab_n"]
to = ["u_fab_reset_sym_sync/*"]
modes = ["func", "idle"]
reason = "the bus reset is released synchronously to the fabric clock (interface, Resets: rst_fab_n is released synchronously to clk_fab, as AHB-Lite's HRESETn, within its 360 ps input budget), so the register port takes it as a synchronous input; to the symbol clock it is asynchronous, and its release reaches the symbol side through a two-stage synchronizer"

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
hold = { scan_en = 0, "gen_slice[0].u_slice/scan_in" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains and their lock-up latches are stitched after global placement, which gives the first slice's scan inputs the top segments' last scan outputs in place of the scan input ports; with scan_en at 0 a slice's scan inputs reach only its chains' scan inputs, which then go unread"

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_hmastlock", "ahb_htrans[0]"]
reason = "the register port accepts and ignores burst, protection and lock (interface, AHB-Lite port); HTRANS[0] only tells SEQ from NONSEQ and BUSY from IDLE, which the port treats alike, so HTRANS[1] alone marks a transfer"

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
