# Eppingen-JTR

Eppingen-JTR is the pilot-aided timing-jitter tracker of one subcarrier of a
1.6T coherent DSP. It takes 32 dual-polarization symbols per cycle at
1.1 GHz, estimates each 1,024-symbol block's timing offset and slope from its
32 QPSK pilots (a Mueller-Muller detector derotated by the pilot correlation,
and a least-squares fit), joins the block estimates by a Catmull-Rom spline,
and resamples every symbol with a cubic Farrow interpolator. It is built in
ASAP7 as eight hardened slices (`jtr_slice`, two 128x64 SRAMs each) and a top
(`jtr_top`) with the estimator, the ring exchange and an AHB-Lite register
port.

![Routed top: eight slices in a ring, the spine with the estimator between the rows](runs/top_final.png)

The design is not signed off. In a third pass both levels were built from
an empty build folder by `make signoff` in a fresh clone, at the sizes that
53% slice utilization gives (slice 147.912 x 127.752 um, top 670.872 x
335.424 um). The slice went to GDS and through its whole sign-off, which
ends SIGNOFF OPEN: 22 checks pass and five are open by small margins (rtl,
ir, slack, clocks, electrical). The top went through its clock tree and a
global route without overflow; its detailed route had not ended when this
pass was recorded, so its figures below are still those of its first
routed run (commit 5edb682). Every miss stands in `signoff/pending` with its
figure and cause, and `runs/layout.rst` holds the run records (which
stage ran on which commit, under Third pass).

## Targets against results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per cycle | 32.000 | sign-off bench `test=workload`, 81b5dc5 |
| latency, `sym_in` to `sym_out` | at most 112 cycles | 111 | sign-off bench `test=workload`, 81b5dc5 |
| symbol clock, SS 0.63 V 100 C, 5% OCV | 909 ps, 27 ps uncertainty | slice: meets (0.0 ps); top (second pass): -389 ps on 99 endpoints; the third top read -95.3 ps at global route, on the datapath clock gate's enable | slice sign-off, third pass at e93a92b; top sign-off 5edb682 (`runs/signoff.csv`) |
| hold at FF | 8 ps uncertainty | slice -1.9 ps on two scan-input endpoints after the ECO's reroute; top (second pass) -7 ps at FF and -9 ps at SS in func, and -377 ps in shift on the configuration crossing, which the constraints now exempt in shift with an own check of its ground | as above |
| flat timing over both levels | no negative slack | func and idle: setup -412.3 ps, hold -20.0 ps; shift: hold -376.7 ps on fabric-to-symbol paths that end at D pins | `make check-flat-timing`, 5edb682 |
| SLVT share | at most 32% of cells | slice 13.5%, top 11.9%, block 13.3% | `make check-slvt`, 5edb682 |
| slice utilization | 53% | 52.8% of the core (cells, taps and register files), within the check's 1-point tolerance | `make check-utilization` on the third slice (flow of d860948) |
| plain channels between slices | at most 12 um | all six at 11.976 um (second pass); spine 30 um and side margins 21.648 um in the third pass's floorplan | `make check-channels`, 5edb682 |
| static IR drop at 1.25 times power-virus power | 3% per rail, split 1.9% top and 0.5% slice | slice 0.502% VDD, 0.578% VSS beside the north-east register file, whose grid halo removes an M5 strap pair (maps: first `runs/slice_ir_vdd.png`, 81b5dc5, 0.56%; second `runs/slice_ir_vdd_second.png`, 0.76%; third `runs/slice_ir_vdd_third.png`); top (second pass) 21.1% VDD and 32.8% VSS in the rows along the slices' south edges, the worst VDD point on a rail that the grid's M5 straps did not reach, for which the third pass narrows the slices' grid halo (first map `runs/top_ir_vdd.png`) | slice sign-off, third pass; top sign-off 5edb682 |
| power virus | SRAM power read back at 1.5 mW each | slice 33.02 mW with its two register files at 1.5 mW each (third pass); top 302.5 mW with each slice at its second-pass power of 33.13 mW | sign-off power |
| idle standard-cell power | at most 15% of full load | 1.2% (block: 9.4 mW idle against 814.5 mW); top 4.0%, slices 0.6% | `make check-idle-power`, 5edb682 |
| latency, own check | bench, RTL package and specification agree | 111 cycles in all three | `make check-latency`, 5edb682 |
| scan | every chain shifts | slice: 8 chains, 5,555 flops (third pass); top with its slices (second pass): 8 chains, 50,898 flops, all pass on the final netlists | `make scan-shift-slice` on the third slice, `make scan-shift-top` on 5edb682 |
| clock-pin slew, own check | where the SDC limits clock-path transition | not applicable: no SDC sets such a limit; sign-off's own clock slew check stands | `make check-clock-slew`, 5edb682 |
| slice size | about 26,000 cells (estimate) | 66,623 cells after synthesis | slice sign-off, third pass |
| top size | about 15,000 cells (estimate) | 42,091 cells after synthesis | top sign-off 5edb682 |

What is closed: the bench runs at both levels, coverage (100% of lines at
both levels, 99.6% of branches at the top and 100% at the slice), mutants
(29 of 30 and 15 of 20 at the top, 27 of 30 and 16 of 20 at the slice), the
model's tests, the four-state reset run, and the own checks for scan shift,
SLVT, channels, idle power, latency and slice utilization. In the third
slice's sign-off every check passes but rtl, ir, slack, clocks and
electrical. At the top (second pass, reruns on its routed database since)
lock, size, design, structure, crossings, equiv, placement, grid, macros,
parasitics, corners, lvs, gatesim, coverage, bench, mutants, power, sdc,
constrained and exceptions pass; crossings and equiv after the
configuration named the bus reset's one synchronizer into the symbol side
and held the first slice's scan inputs in the functional comparison. The
top's drc passed on the 483 of 2,415 windows that the deck drew; 373,182
markers in 19 rules that stock blocks break too are not judged.

The open items have known causes (`runs/layout.rst`). In the slice, each by
a small margin: the ECO's full reroute leaves two scan-input endpoints
1.9 ps short of hold; the entry lock-up latches, now on a feed of their
own, sit 46.0 ps after the port registers' mean (limit 45.45 ps), since the
feed is tuned on placement estimates that read the tree 40 ps slow; 15 to
21 scan-enable pins reach 0.332 to 0.360 ns; the rows beside the north-east
register file drop 0.502% and 0.578% (limit 0.5%), as its grid halo removes
an M5 strap pair; and rtl pairs registers by name, which synthesis gives
the rows of an unpacked array by their place in one flattened vector (the
same synthesized netlist passed rtl in the second pass, and equiv proves
the final netlist equal to it). At the top (second pass): nets that the
last incremental global route detoured, which the third pass's last repair
round splits (-628 to -93 ps at global route in a scratch run); symbol bits
that cross the die in one cycle; clock leaves that routing makes late
(147 ps at the port registers; the third top's global route reads the
u_framing leaves 390 ps late at FF); the datapath clock gate's enable,
launched some 860 ps after the gate's clock; two M6 shorts at slice edges;
and rows along the slices' edges that the grid fed badly.

## RTL freeze

RTL freeze is declared at commit dafede9. From here on an RTL change needs a
reason from a report, a review finding or a failing test, written in its
commit message.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `jtr_pkg.sv` holds the sizes, formats and pipeline offsets |
| `tb/` | the self-checking top-level testbench, the SRAM model, the four-state reset bench, the scan shift bench, and vectors generated by the model |
| `model/` | the bit-exact Python reference model and the vector generator |
| `tests/` | the model's tests and the case descriptions |
| `flow/` | synthesis set-up, SDC by level and mode, and the Tcl stages from floorplan to GDS |
| `signoff/` | sign-off configurations of both levels, the locked limits and the pending list |
| `scripts/` | the project's own checks (floorplan and flow settings, four-state reset run, scan shift, SLVT, utilization, channels, clock slew, latency, idle power, flat timing, the shift-mode hold exemption), the bump table writer, and the layout pictures and IR maps |
| `doc/` | specification, interface and design review |
| `runs/` | the run tables, a record of each run that decided something, the sign-off figures (`signoff.csv`), layout pictures and IR maps |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout's Python module (`$PYTHON_EXE`), Python 3 with numpy
and pytest, and GNU make.

## Use

The test command, which CI runs, is

    make check

It runs the model's tests, the vector check, the four-state reset run,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
slice through global placement with its constraint, macro and supply checks,
`signoff run --early` on both levels, and the floorplan and scan check on the
legalized slice.

`make` builds both levels to GDS and the slice's hand-off views (LEF, a
Liberty view per corner, netlist, SPEF, SDC). `make signoff` builds them and
then runs the whole sign-off of each level with `--record` and the project's
own checks (`make own-checks`: scan shift through every chain, SLVT share,
slice utilization, channel widths, clock-pin slew, latency, idle against
full-load power, flat timing over both levels, and the ground of the top's
shift-mode hold exemption). The slice's sign-off runs on cores 8 to 14
while the top is built, and `make top-bumps` writes the top's bump table
into `signoff/jtr_top.toml` before its sign-off. `make check-own-bad` and
`make scan-shift-bad` run each own check on its broken case, which must
fail. Build products go to `build/`.
