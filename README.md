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

The slice is signed off: its whole sign-off run ends SIGNOFF PASS (27
checks) on the fourth pass's layout, commit 0091cfb, and again on the
date-free stream of the same layout (40263e7). The top is not. Its eighth
pass (the sixth pass's routed top through the four rounds of the routed ECO
stage of `flow/jtr_top/eco.tcl`, 0b65c66, `runs/layout.rst`, Eighth pass)
is routed with no violation, and its whole sign-off ends SIGNOFF OPEN: 29
checks pass, and slack is open on one clock-gating check that misses setup
by 0.219 ps at SS. The sizes are those
that 53% slice utilization gives (slice 147.912 x 127.752 um, top
670.872 x 335.424 um). Every miss of the top
stands in `signoff/pending` with its figure and cause, and
`runs/layout.rst` holds the run records (which stage ran on which commit).

## Targets against results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per cycle | 32.000 | sign-off bench `test=workload`, 81b5dc5 |
| latency, `sym_in` to `sym_out` | at most 112 cycles | 111 | sign-off bench `test=workload`, 81b5dc5 |
| symbol clock, SS 0.63 V 100 C, 5% OCV | 909 ps, 27 ps uncertainty | slice: meets (0.0 ps, an entry latch that borrows); top (eighth pass): -0.219 ps at SS on 1 of 15,574 endpoints, the clock-gating check from sym_reset to the datapath gate's enable; met at TT (+112.4 ps) and FF (+163.7 ps) | slice: sign-off, fourth pass at 0091cfb (`runs/signoff.csv`); top: sign-off, eighth pass (ECO of 0b65c66) |
| hold at FF | 8 ps uncertainty | slice +4.8 ps in func and shift; top (eighth pass) +4.5 ps at FF, +9.5 ps at SS, +11.3 ps at TT | as above |
| flat timing over both levels | no negative slack | eighth pass: func and idle setup -33.9 ps at SS on 5 slice inputs (west_data[485] to slice 3's row_q[101] the worst), which sign-off passes on the slices' Liberty views, +130.9 ps at FF; hold +9.5 ps at SS, +0.9 ps at FF; shift setup +3,377.3 ps, hold as in func, with the reset-bypass exemptions of dfae7d0 and c53b1e3 | `make own-checks`, eighth pass, 0b65c66 |
| SLVT share | at most 32% of cells | slice 13.7%, top 12.9%, block 13.6% | `make own-checks`, eighth pass, 0b65c66 |
| slice utilization | 53% | 52.8% of the core (cells 9,042 um2, taps and register files), within the check's 1-point tolerance | `make check-utilization` on the fourth slice (0091cfb), again in the eighth pass, 0b65c66 |
| plain channels between slices | at most 12 um | all six at 11.976 um; spine 30 um and side margins 21.648 um | `make check-channels`, eighth pass, 0b65c66 |
| static IR drop at 1.25 times power-virus power | 3% per rail, split 1.9% top and 0.5% slice | slice 0.256% VDD, 0.250% VSS (map `runs/slice_ir_vdd_fourth.png`; the first map, before hot-spot repair, `runs/slice_ir_vdd.png` at 81b5dc5); top (eighth pass) 1.313% VDD (9.19 mV) at the centre of slice 4, 1.266% VSS (8.86 mV) at the wire buffer wire33260 in the middle column channel, both within 1.9% (the sixth pass's map `runs/top_ir_vdd_sixth.png` shows the same hot spots; the first top map, before hot-spot repair, `runs/top_ir_vdd.png`) | slice: sign-off, fourth pass at 0091cfb; top: sign-off ir, eighth pass, 0b65c66 |
| power virus | SRAM power read back at 1.5 mW each | slice 33.007 mW with its two register files at 1.5 mW each; the top's power check (eighth pass) passes, 301.1 mW in all with each slice at 33.01 mW | sign-off power, slice fourth pass, top eighth pass at 0b65c66 (`runs/signoff.csv`) |
| idle standard-cell power | at most 15% of full load | 1.2% (block); top 4.6% (5.2 mW against 111.6 mW) | `make own-checks`, eighth pass, 0b65c66 |
| latency, own check | bench, RTL package and specification agree | 111 cycles in all three | `make check-latency`, eighth pass, 0b65c66 |
| scan | every chain shifts | slice: 8 chains, 5,555 flops; top with its slices: 8 chains, 50,892 flops; all pass on the final netlists | `make scan-shift-slice` and `make scan-shift-top`, eighth pass, 0b65c66 |
| clock-pin slew, own check | where the SDC limits clock-path transition | not applicable: no SDC sets such a limit; sign-off's own clock slew check stands | `make check-clock-slew`, eighth pass, 0b65c66 |
| slice size | about 26,000 cells (estimate) | 66,718 cells after synthesis | slice sign-off, fourth pass |
| top size | about 15,000 cells (estimate) | 41,650 cells after synthesis; 39,637 at sign-off, buffers and ties aside | top sign-off, eighth pass, 0b65c66 |

The eighth pass's sign-off and own checks ran in a build clone whose flow files equal 0b65c66, with the pending slack row of af5710d.

What is closed: the slice's whole sign-off (fourth pass), the bench runs at
both levels, coverage (100% of lines at both levels, 99.6% of branches at
the top and 100% at the slice), mutants (29 of 30 and 15 of 20 at the top,
27 of 30 and 16 of 20 at the slice), the model's tests, the four-state
reset run, and on the eighth pass the own checks for SLVT, channels, idle
power, latency, slice utilization and scan shift at both levels. The
eighth top's whole sign-off run (recorded in `runs/signoff.csv`) passes
lock, size, design, structure, placement, grid, macros, bench, coverage,
crossings, equiv, power, parasitics, electrical, corners, gatesim, rtl,
mutants, lvs, ir, clocks, exceptions, constrained, sdc, routing, drc,
levels, goals and faults. The ECO's third and fourth rounds (0b65c66)
closed u_fit's setup misses, the clock-pin slew of the nine lifted gain
registers, the 17 slow lane wires and the seventh pass's hold misses.

The top's open items have known causes (`runs/layout.rst`, Eighth pass).
Setup misses by 0.219 ps at SS on one clock-gating check, from sym_reset,
on the register bank's tree, to the datapath gate's enable; that tree came
about 9 ps later than in the seventh pass, most likely from the load of
the early clock branch on its root net. Flat timing over both levels
misses by 33.9 ps at SS on five slice inputs that sign-off passes on the
slices' Liberty views: on the worst, the lane reaches slice 3 through four
BUFx3 hops of 62 to 122 ps and an INVx2; the floorplan-level fixes are
listed in the record.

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
