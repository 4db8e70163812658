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
    ["M9", 12.280, 16.939], ["M9", 12.280, 22.272], ["M9", 12.280, 27.605], ["M9", 18.680, 16.939], ["M9", 18.680, 22.272], ["M9", 18.680, 27.605], ["M9", 25.080, 16.939], ["M9", 25.080, 22.272], ["M9", 25.080, 27.605],
    ["M9", 12.280, 116.939], ["M9", 12.280, 122.272], ["M9", 12.280, 127.605], ["M9", 18.680, 116.939], ["M9", 18.680, 122.272], ["M9", 18.680, 127.605], ["M9", 25.080, 116.939], ["M9", 25.080, 122.272], ["M9", 25.080, 127.605],
    ["M9", 12.280, 216.939], ["M9", 12.280, 222.272], ["M9", 12.280, 227.605], ["M9", 18.680, 216.939], ["M9", 18.680, 222.272], ["M9", 18.680, 227.605], ["M9", 25.080, 216.939], ["M9", 25.080, 222.272], ["M9", 25.080, 227.605],
    ["M9", 12.280, 316.939], ["M9", 12.280, 322.272], ["M9", 12.280, 327.605], ["M9", 18.680, 316.939], ["M9", 18.680, 322.272], ["M9", 18.680, 327.605], ["M9", 25.080, 316.939], ["M9", 25.080, 322.272], ["M9", 25.080, 327.605],
    ["M9", 63.480, 66.939], ["M9", 63.480, 72.272], ["M9", 63.480, 77.605], ["M9", 69.880, 66.939], ["M9", 69.880, 72.272], ["M9", 69.880, 77.605], ["M9", 76.280, 66.939], ["M9", 76.280, 72.272], ["M9", 76.280, 77.605],
    ["M9", 63.480, 166.939], ["M9", 63.480, 172.272], ["M9", 63.480, 177.605], ["M9", 69.880, 166.939], ["M9", 69.880, 172.272], ["M9", 69.880, 177.605], ["M9", 76.280, 166.939], ["M9", 76.280, 172.272], ["M9", 76.280, 177.605],
    ["M9", 63.480, 266.939], ["M9", 63.480, 272.272], ["M9", 63.480, 277.605], ["M9", 69.880, 266.939], ["M9", 69.880, 272.272], ["M9", 69.880, 277.605], ["M9", 76.280, 266.939], ["M9", 76.280, 272.272], ["M9", 76.280, 277.605],
    ["M9", 114.680, 16.939], ["M9", 114.680, 22.272], ["M9", 114.680, 27.605], ["M9", 121.080, 16.939], ["M9", 121.080, 22.272], ["M9", 121.080, 27.605], ["M9", 127.480, 16.939], ["M9", 127.480, 22.272], ["M9", 127.480, 27.605],
    ["M9", 114.680, 116.939], ["M9", 114.680, 122.272], ["M9", 114.680, 127.605], ["M9", 121.080, 116.939], ["M9", 121.080, 122.272], ["M9", 121.080, 127.605], ["M9", 127.480, 116.939], ["M9", 127.480, 122.272], ["M9", 127.480, 127.605],
    ["M9", 114.680, 216.939], ["M9", 114.680, 222.272], ["M9", 114.680, 227.605], ["M9", 121.080, 216.939], ["M9", 121.080, 222.272], ["M9", 121.080, 227.605], ["M9", 127.480, 216.939], ["M9", 127.480, 222.272], ["M9", 127.480, 227.605],
    ["M9", 114.680, 316.939], ["M9", 114.680, 322.272], ["M9", 114.680, 327.605], ["M9", 121.080, 316.939], ["M9", 121.080, 322.272], ["M9", 121.080, 327.605], ["M9", 127.480, 316.939], ["M9", 127.480, 322.272], ["M9", 127.480, 327.605],
    ["M9", 165.880, 66.939], ["M9", 165.880, 72.272], ["M9", 165.880, 77.605], ["M9", 172.280, 66.939], ["M9", 172.280, 72.272], ["M9", 172.280, 77.605],
    ["M9", 165.880, 166.939], ["M9", 165.880, 172.272], ["M9", 165.880, 177.605], ["M9", 172.280, 166.939], ["M9", 172.280, 172.272], ["M9", 172.280, 177.605],
    ["M9", 165.880, 266.939], ["M9", 165.880, 272.272], ["M9", 165.880, 277.605], ["M9", 172.280, 266.939], ["M9", 172.280, 272.272], ["M9", 172.280, 277.605],
    ["M9", 217.080, 16.939], ["M9", 217.080, 22.272], ["M9", 217.080, 27.605], ["M9", 223.480, 16.939], ["M9", 223.480, 22.272], ["M9", 223.480, 27.605],
    ["M9", 217.080, 116.939], ["M9", 217.080, 122.272], ["M9", 217.080, 127.605], ["M9", 223.480, 116.939], ["M9", 223.480, 122.272], ["M9", 223.480, 127.605],
    ["M9", 217.080, 216.939], ["M9", 217.080, 222.272], ["M9", 217.080, 227.605], ["M9", 223.480, 216.939], ["M9", 223.480, 222.272], ["M9", 223.480, 227.605],
    ["M9", 217.080, 316.939], ["M9", 217.080, 322.272], ["M9", 217.080, 327.605], ["M9", 223.480, 316.939], ["M9", 223.480, 322.272], ["M9", 223.480, 327.605],
    ["M9", 261.880, 66.939], ["M9", 261.880, 72.272], ["M9", 261.880, 77.605], ["M9", 268.280, 66.939], ["M9", 268.280, 72.272], ["M9", 268.280, 77.605], ["M9", 274.680, 66.939], ["M9", 274.680, 72.272], ["M9", 274.680, 77.605],
    ["M9", 261.880, 166.939], ["M9", 261.880, 172.272], ["M9", 261.880, 177.605], ["M9", 268.280, 166.939], ["M9", 268.280, 172.272], ["M9", 268.280, 177.605], ["M9", 274.680, 166.939], ["M9", 274.680, 172.272], ["M9", 274.680, 177.605],
    ["M9", 261.880, 266.939], ["M9", 261.880, 272.272], ["M9", 261.880, 277.605], ["M9", 268.280, 266.939], ["M9", 268.280, 272.272], ["M9", 268.280, 277.605], ["M9", 274.680, 266.939], ["M9", 274.680, 272.272], ["M9", 274.680, 277.605],
    ["M9", 313.080, 16.939], ["M9", 313.080, 22.272], ["M9", 313.080, 27.605], ["M9", 319.480, 16.939], ["M9", 319.480, 22.272], ["M9", 319.480, 27.605], ["M9", 325.880, 16.939], ["M9", 325.880, 22.272], ["M9", 325.880, 27.605],
    ["M9", 313.080, 116.939], ["M9", 313.080, 122.272], ["M9", 313.080, 127.605], ["M9", 319.480, 116.939], ["M9", 319.480, 122.272], ["M9", 319.480, 127.605], ["M9", 325.880, 116.939], ["M9", 325.880, 122.272], ["M9", 325.880, 127.605],
    ["M9", 313.080, 216.939], ["M9", 313.080, 222.272], ["M9", 313.080, 227.605], ["M9", 319.480, 216.939], ["M9", 319.480, 222.272], ["M9", 319.480, 227.605], ["M9", 325.880, 216.939], ["M9", 325.880, 222.272], ["M9", 325.880, 227.605],
    ["M9", 313.080, 316.939], ["M9", 313.080, 322.272], ["M9", 313.080, 327.605], ["M9", 319.480, 316.939], ["M9", 319.480, 322.272], ["M9", 319.480, 327.605], ["M9", 325.880, 316.939], ["M9", 325.880, 322.272], ["M9", 325.880, 327.605],
    ["M9", 364.280, 66.939], ["M9", 364.280, 72.272], ["M9", 364.280, 77.605], ["M9", 370.680, 66.939], ["M9", 370.680, 72.272], ["M9", 370.680, 77.605], ["M9", 377.080, 66.939], ["M9", 377.080, 72.272], ["M9", 377.080, 77.605],
    ["M9", 364.280, 166.939], ["M9", 364.280, 172.272], ["M9", 364.280, 177.605], ["M9", 370.680, 166.939], ["M9", 370.680, 172.272], ["M9", 370.680, 177.605], ["M9", 377.080, 166.939], ["M9", 377.080, 172.272], ["M9", 377.080, 177.605],
    ["M9", 364.280, 266.939], ["M9", 364.280, 272.272], ["M9", 364.280, 277.605], ["M9", 370.680, 266.939], ["M9", 370.680, 272.272], ["M9", 370.680, 277.605], ["M9", 377.080, 266.939], ["M9", 377.080, 272.272], ["M9", 377.080, 277.605],
    ["M9", 415.480, 16.939], ["M9", 415.480, 22.272], ["M9", 415.480, 27.605], ["M9", 421.880, 16.939], ["M9", 421.880, 22.272], ["M9", 421.880, 27.605],
    ["M9", 415.480, 116.939], ["M9", 415.480, 122.272], ["M9", 415.480, 127.605], ["M9", 421.880, 116.939], ["M9", 421.880, 122.272], ["M9", 421.880, 127.605],
    ["M9", 415.480, 216.939], ["M9", 415.480, 222.272], ["M9", 415.480, 227.605], ["M9", 421.880, 216.939], ["M9", 421.880, 222.272], ["M9", 421.880, 227.605],
    ["M9", 415.480, 316.939], ["M9", 415.480, 322.272], ["M9", 415.480, 327.605], ["M9", 421.880, 316.939], ["M9", 421.880, 322.272], ["M9", 421.880, 327.605],
    ["M9", 466.680, 66.939], ["M9", 466.680, 72.272], ["M9", 466.680, 77.605], ["M9", 473.080, 66.939], ["M9", 473.080, 72.272], ["M9", 473.080, 77.605],
    ["M9", 466.680, 166.939], ["M9", 466.680, 172.272], ["M9", 466.680, 177.605], ["M9", 473.080, 166.939], ["M9", 473.080, 172.272], ["M9", 473.080, 177.605],
    ["M9", 466.680, 266.939], ["M9", 466.680, 272.272], ["M9", 466.680, 277.605], ["M9", 473.080, 266.939], ["M9", 473.080, 272.272], ["M9", 473.080, 277.605],
    ["M9", 517.880, 16.939], ["M9", 517.880, 22.272], ["M9", 517.880, 27.605], ["M9", 524.280, 16.939], ["M9", 524.280, 22.272], ["M9", 524.280, 27.605],
    ["M9", 517.880, 116.939], ["M9", 517.880, 122.272], ["M9", 517.880, 127.605], ["M9", 524.280, 116.939], ["M9", 524.280, 122.272], ["M9", 524.280, 127.605],
    ["M9", 517.880, 216.939], ["M9", 517.880, 222.272], ["M9", 517.880, 227.605], ["M9", 524.280, 216.939], ["M9", 524.280, 222.272], ["M9", 524.280, 227.605],
    ["M9", 517.880, 316.939], ["M9", 517.880, 322.272], ["M9", 517.880, 327.605], ["M9", 524.280, 316.939], ["M9", 524.280, 322.272], ["M9", 524.280, 327.605],
    ["M9", 562.680, 66.939], ["M9", 562.680, 72.272], ["M9", 562.680, 77.605], ["M9", 569.080, 66.939], ["M9", 569.080, 72.272], ["M9", 569.080, 77.605], ["M9", 575.480, 66.939], ["M9", 575.480, 72.272], ["M9", 575.480, 77.605],
    ["M9", 562.680, 166.939], ["M9", 562.680, 172.272], ["M9", 562.680, 177.605], ["M9", 569.080, 166.939], ["M9", 569.080, 172.272], ["M9", 569.080, 177.605], ["M9", 575.480, 166.939], ["M9", 575.480, 172.272], ["M9", 575.480, 177.605],
    ["M9", 562.680, 266.939], ["M9", 562.680, 272.272], ["M9", 562.680, 277.605], ["M9", 569.080, 266.939], ["M9", 569.080, 272.272], ["M9", 569.080, 277.605], ["M9", 575.480, 266.939], ["M9", 575.480, 272.272], ["M9", 575.480, 277.605],
    ["M9", 613.880, 16.939], ["M9", 613.880, 22.272], ["M9", 613.880, 27.605], ["M9", 620.280, 16.939], ["M9", 620.280, 22.272], ["M9", 620.280, 27.605], ["M9", 626.680, 16.939], ["M9", 626.680, 22.272], ["M9", 626.680, 27.605],
    ["M9", 613.880, 116.939], ["M9", 613.880, 122.272], ["M9", 613.880, 127.605], ["M9", 620.280, 116.939], ["M9", 620.280, 122.272], ["M9", 620.280, 127.605], ["M9", 626.680, 116.939], ["M9", 626.680, 122.272], ["M9", 626.680, 127.605],
    ["M9", 613.880, 216.939], ["M9", 613.880, 222.272], ["M9", 613.880, 227.605], ["M9", 620.280, 216.939], ["M9", 620.280, 222.272], ["M9", 620.280, 227.605], ["M9", 626.680, 216.939], ["M9", 626.680, 222.272], ["M9", 626.680, 227.605],
    ["M9", 613.880, 316.939], ["M9", 613.880, 322.272], ["M9", 613.880, 327.605], ["M9", 620.280, 316.939], ["M9", 620.280, 322.272], ["M9", 620.280, 327.605], ["M9", 626.680, 316.939], ["M9", 626.680, 322.272], ["M9", 626.680, 327.605],
    ["M9", 665.080, 66.939], ["M9", 665.080, 72.272], ["M9", 665.080, 77.605], ["M9", 671.480, 66.939], ["M9", 671.480, 72.272], ["M9", 671.480, 77.605],
    ["M9", 665.080, 166.939], ["M9", 665.080, 172.272], ["M9", 665.080, 177.605], ["M9", 671.480, 166.939], ["M9", 671.480, 172.272], ["M9", 671.480, 177.605],
    ["M9", 665.080, 266.939], ["M9", 665.080, 272.272], ["M9", 665.080, 277.605], ["M9", 671.480, 266.939], ["M9", 671.480, 272.272], ["M9", 671.480, 277.605],
]
sources.VSS = [
    ["M9", 15.480, 66.939], ["M9", 15.480, 72.272], ["M9", 15.480, 77.605], ["M9", 21.880, 66.939], ["M9", 21.880, 72.272], ["M9", 21.880, 77.605],
    ["M9", 15.480, 166.939], ["M9", 15.480, 172.272], ["M9", 15.480, 177.605], ["M9", 21.880, 166.939], ["M9", 21.880, 172.272], ["M9", 21.880, 177.605],
    ["M9", 15.480, 266.939], ["M9", 15.480, 272.272], ["M9", 15.480, 277.605], ["M9", 21.880, 266.939], ["M9", 21.880, 272.272], ["M9", 21.880, 277.605],
    ["M9", 66.680, 16.939], ["M9", 66.680, 22.272], ["M9", 66.680, 27.605], ["M9", 73.080, 16.939], ["M9", 73.080, 22.272], ["M9", 73.080, 27.605],
    ["M9", 66.680, 116.939], ["M9", 66.680, 122.272], ["M9", 66.680, 127.605], ["M9", 73.080, 116.939], ["M9", 73.080, 122.272], ["M9", 73.080, 127.605],
    ["M9", 66.680, 216.939], ["M9", 66.680, 222.272], ["M9", 66.680, 227.605], ["M9", 73.080, 216.939], ["M9", 73.080, 222.272], ["M9", 73.080, 227.605],
    ["M9", 66.680, 316.939], ["M9", 66.680, 322.272], ["M9", 66.680, 327.605], ["M9", 73.080, 316.939], ["M9", 73.080, 322.272], ["M9", 73.080, 327.605],
    ["M9", 117.880, 66.939], ["M9", 117.880, 72.272], ["M9", 117.880, 77.605], ["M9", 124.280, 66.939], ["M9", 124.280, 72.272], ["M9", 124.280, 77.605],
    ["M9", 117.880, 166.939], ["M9", 117.880, 172.272], ["M9", 117.880, 177.605], ["M9", 124.280, 166.939], ["M9", 124.280, 172.272], ["M9", 124.280, 177.605],
    ["M9", 117.880, 266.939], ["M9", 117.880, 272.272], ["M9", 117.880, 277.605], ["M9", 124.280, 266.939], ["M9", 124.280, 272.272], ["M9", 124.280, 277.605],
    ["M9", 162.680, 16.939], ["M9", 162.680, 22.272], ["M9", 162.680, 27.605], ["M9", 169.080, 16.939], ["M9", 169.080, 22.272], ["M9", 169.080, 27.605], ["M9", 175.480, 16.939], ["M9", 175.480, 22.272], ["M9", 175.480, 27.605],
    ["M9", 162.680, 116.939], ["M9", 162.680, 122.272], ["M9", 162.680, 127.605], ["M9", 169.080, 116.939], ["M9", 169.080, 122.272], ["M9", 169.080, 127.605], ["M9", 175.480, 116.939], ["M9", 175.480, 122.272], ["M9", 175.480, 127.605],
    ["M9", 162.680, 216.939], ["M9", 162.680, 222.272], ["M9", 162.680, 227.605], ["M9", 169.080, 216.939], ["M9", 169.080, 222.272], ["M9", 169.080, 227.605], ["M9", 175.480, 216.939], ["M9", 175.480, 222.272], ["M9", 175.480, 227.605],
    ["M9", 162.680, 316.939], ["M9", 162.680, 322.272], ["M9", 162.680, 327.605], ["M9", 169.080, 316.939], ["M9", 169.080, 322.272], ["M9", 169.080, 327.605], ["M9", 175.480, 316.939], ["M9", 175.480, 322.272], ["M9", 175.480, 327.605],
    ["M9", 213.880, 66.939], ["M9", 213.880, 72.272], ["M9", 213.880, 77.605], ["M9", 220.280, 66.939], ["M9", 220.280, 72.272], ["M9", 220.280, 77.605], ["M9", 226.680, 66.939], ["M9", 226.680, 72.272], ["M9", 226.680, 77.605],
    ["M9", 213.880, 166.939], ["M9", 213.880, 172.272], ["M9", 213.880, 177.605], ["M9", 220.280, 166.939], ["M9", 220.280, 172.272], ["M9", 220.280, 177.605], ["M9", 226.680, 166.939], ["M9", 226.680, 172.272], ["M9", 226.680, 177.605],
    ["M9", 213.880, 266.939], ["M9", 213.880, 272.272], ["M9", 213.880, 277.605], ["M9", 220.280, 266.939], ["M9", 220.280, 272.272], ["M9", 220.280, 277.605], ["M9", 226.680, 266.939], ["M9", 226.680, 272.272], ["M9", 226.680, 277.605],
    ["M9", 265.080, 16.939], ["M9", 265.080, 22.272], ["M9", 265.080, 27.605], ["M9", 271.480, 16.939], ["M9", 271.480, 22.272], ["M9", 271.480, 27.605],
    ["M9", 265.080, 116.939], ["M9", 265.080, 122.272], ["M9", 265.080, 127.605], ["M9", 271.480, 116.939], ["M9", 271.480, 122.272], ["M9", 271.480, 127.605],
    ["M9", 265.080, 216.939], ["M9", 265.080, 222.272], ["M9", 265.080, 227.605], ["M9", 271.480, 216.939], ["M9", 271.480, 222.272], ["M9", 271.480, 227.605],
    ["M9", 265.080, 316.939], ["M9", 265.080, 322.272], ["M9", 265.080, 327.605], ["M9", 271.480, 316.939], ["M9", 271.480, 322.272], ["M9", 271.480, 327.605],
    ["M9", 316.280, 66.939], ["M9", 316.280, 72.272], ["M9", 316.280, 77.605], ["M9", 322.680, 66.939], ["M9", 322.680, 72.272], ["M9", 322.680, 77.605],
    ["M9", 316.280, 166.939], ["M9", 316.280, 172.272], ["M9", 316.280, 177.605], ["M9", 322.680, 166.939], ["M9", 322.680, 172.272], ["M9", 322.680, 177.605],
    ["M9", 316.280, 266.939], ["M9", 316.280, 272.272], ["M9", 316.280, 277.605], ["M9", 322.680, 266.939], ["M9", 322.680, 272.272], ["M9", 322.680, 277.605],
    ["M9", 367.480, 16.939], ["M9", 367.480, 22.272], ["M9", 367.480, 27.605], ["M9", 373.880, 16.939], ["M9", 373.880, 22.272], ["M9", 373.880, 27.605],
    ["M9", 367.480, 116.939], ["M9", 367.480, 122.272], ["M9", 367.480, 127.605], ["M9", 373.880, 116.939], ["M9", 373.880, 122.272], ["M9", 373.880, 127.605],
    ["M9", 367.480, 216.939], ["M9", 367.480, 222.272], ["M9", 367.480, 227.605], ["M9", 373.880, 216.939], ["M9", 373.880, 222.272], ["M9", 373.880, 227.605],
    ["M9", 367.480, 316.939], ["M9", 367.480, 322.272], ["M9", 367.480, 327.605], ["M9", 373.880, 316.939], ["M9", 373.880, 322.272], ["M9", 373.880, 327.605],
    ["M9", 412.280, 66.939], ["M9", 412.280, 72.272], ["M9", 412.280, 77.605], ["M9", 418.680, 66.939], ["M9", 418.680, 72.272], ["M9", 418.680, 77.605], ["M9", 425.080, 66.939], ["M9", 425.080, 72.272], ["M9", 425.080, 77.605],
    ["M9", 412.280, 166.939], ["M9", 412.280, 172.272], ["M9", 412.280, 177.605], ["M9", 418.680, 166.939], ["M9", 418.680, 172.272], ["M9", 418.680, 177.605], ["M9", 425.080, 166.939], ["M9", 425.080, 172.272], ["M9", 425.080, 177.605],
    ["M9", 412.280, 266.939], ["M9", 412.280, 272.272], ["M9", 412.280, 277.605], ["M9", 418.680, 266.939], ["M9", 418.680, 272.272], ["M9", 418.680, 277.605], ["M9", 425.080, 266.939], ["M9", 425.080, 272.272], ["M9", 425.080, 277.605],
    ["M9", 463.480, 16.939], ["M9", 463.480, 22.272], ["M9", 463.480, 27.605], ["M9", 469.880, 16.939], ["M9", 469.880, 22.272], ["M9", 469.880, 27.605], ["M9", 476.280, 16.939], ["M9", 476.280, 22.272], ["M9", 476.280, 27.605],
    ["M9", 463.480, 116.939], ["M9", 463.480, 122.272], ["M9", 463.480, 127.605], ["M9", 469.880, 116.939], ["M9", 469.880, 122.272], ["M9", 469.880, 127.605], ["M9", 476.280, 116.939], ["M9", 476.280, 122.272], ["M9", 476.280, 127.605],
    ["M9", 463.480, 216.939], ["M9", 463.480, 222.272], ["M9", 463.480, 227.605], ["M9", 469.880, 216.939], ["M9", 469.880, 222.272], ["M9", 469.880, 227.605], ["M9", 476.280, 216.939], ["M9", 476.280, 222.272], ["M9", 476.280, 227.605],
    ["M9", 463.480, 316.939], ["M9", 463.480, 322.272], ["M9", 463.480, 327.605], ["M9", 469.880, 316.939], ["M9", 469.880, 322.272], ["M9", 469.880, 327.605], ["M9", 476.280, 316.939], ["M9", 476.280, 322.272], ["M9", 476.280, 327.605],
    ["M9", 514.680, 66.939], ["M9", 514.680, 72.272], ["M9", 514.680, 77.605], ["M9", 521.080, 66.939], ["M9", 521.080, 72.272], ["M9", 521.080, 77.605], ["M9", 527.480, 66.939], ["M9", 527.480, 72.272], ["M9", 527.480, 77.605],
    ["M9", 514.680, 166.939], ["M9", 514.680, 172.272], ["M9", 514.680, 177.605], ["M9", 521.080, 166.939], ["M9", 521.080, 172.272], ["M9", 521.080, 177.605], ["M9", 527.480, 166.939], ["M9", 527.480, 172.272], ["M9", 527.480, 177.605],
    ["M9", 514.680, 266.939], ["M9", 514.680, 272.272], ["M9", 514.680, 277.605], ["M9", 521.080, 266.939], ["M9", 521.080, 272.272], ["M9", 521.080, 277.605], ["M9", 527.480, 266.939], ["M9", 527.480, 272.272], ["M9", 527.480, 277.605],
    ["M9", 565.880, 16.939], ["M9", 565.880, 22.272], ["M9", 565.880, 27.605], ["M9", 572.280, 16.939], ["M9", 572.280, 22.272], ["M9", 572.280, 27.605],
    ["M9", 565.880, 116.939], ["M9", 565.880, 122.272], ["M9", 565.880, 127.605], ["M9", 572.280, 116.939], ["M9", 572.280, 122.272], ["M9", 572.280, 127.605],
    ["M9", 565.880, 216.939], ["M9", 565.880, 222.272], ["M9", 565.880, 227.605], ["M9", 572.280, 216.939], ["M9", 572.280, 222.272], ["M9", 572.280, 227.605],
    ["M9", 565.880, 316.939], ["M9", 565.880, 322.272], ["M9", 565.880, 327.605], ["M9", 572.280, 316.939], ["M9", 572.280, 322.272], ["M9", 572.280, 327.605],
    ["M9", 617.080, 66.939], ["M9", 617.080, 72.272], ["M9", 617.080, 77.605], ["M9", 623.480, 66.939], ["M9", 623.480, 72.272], ["M9", 623.480, 77.605],
    ["M9", 617.080, 166.939], ["M9", 617.080, 172.272], ["M9", 617.080, 177.605], ["M9", 623.480, 166.939], ["M9", 623.480, 172.272], ["M9", 623.480, 177.605],
    ["M9", 617.080, 266.939], ["M9", 617.080, 272.272], ["M9", 617.080, 277.605], ["M9", 623.480, 266.939], ["M9", 623.480, 272.272], ["M9", 623.480, 277.605],
    ["M9", 661.880, 16.939], ["M9", 661.880, 22.272], ["M9", 661.880, 27.605], ["M9", 668.280, 16.939], ["M9", 668.280, 22.272], ["M9", 668.280, 27.605], ["M9", 674.680, 16.939], ["M9", 674.680, 22.272], ["M9", 674.680, 27.605],
    ["M9", 661.880, 116.939], ["M9", 661.880, 122.272], ["M9", 661.880, 127.605], ["M9", 668.280, 116.939], ["M9", 668.280, 122.272], ["M9", 668.280, 127.605], ["M9", 674.680, 116.939], ["M9", 674.680, 122.272], ["M9", 674.680, 127.605],
    ["M9", 661.880, 216.939], ["M9", 661.880, 222.272], ["M9", 661.880, 227.605], ["M9", 668.280, 216.939], ["M9", 668.280, 222.272], ["M9", 668.280, 227.605], ["M9", 674.680, 216.939], ["M9", 674.680, 222.272], ["M9", 674.680, 227.605],
    ["M9", 661.880, 316.939], ["M9", 661.880, 322.272], ["M9", 661.880, 327.605], ["M9", 668.280, 316.939], ["M9", 668.280, 322.272], ["M9", 668.280, 327.605], ["M9", 674.680, 316.939], ["M9", 674.680, 322.272], ["M9", 674.680, 327.605],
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
reason = "the bus reset is released on a fabric clock edge (interface, register port), so the fabric registers take it as a synchronous input; to the symbol clock it is asynchronous, and its release reaches the symbol side through a two-stage synchronizer"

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
