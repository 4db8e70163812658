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

![Placed top: eight slices in a ring, the spine with the estimator between the rows](runs/top_placed.png)

The design is not signed off. The slice is routed to GDS and its whole
sign-off run on the flow of commit 5edb682 ends SIGNOFF FAIL, only because
its pending row for `rtl` no longer fails (removed since): 22 checks pass and
four stay open (slack, clocks, electrical, ir), each listed in
`signoff/pending`. The top has been built through its rebuilt clock tree and
global route (no overflow) on the second slice's views; its routed database,
GDS and sign-off are the next step (see `runs/layout.rst`).

## Targets against results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per cycle | 32.000 | sign-off bench `test=workload`, 81b5dc5 |
| latency, `sym_in` to `sym_out` | at most 112 cycles | 111 | sign-off bench `test=workload`, 81b5dc5 |
| symbol clock, SS 0.63 V 100 C, 5% OCV | 909 ps, 27 ps uncertainty | slice routed: -9.9 ps on three endpoints from a constant index register; top after the clock tree: -29.3 ps, after global route: -628.2 ps on a few detoured nets (-98.7 ps before the stage's last incremental route) | slice sign-off 5edb682 (`runs/signoff.csv`); top stages, 5edb682 (`runs/layout.rst`) |
| hold at FF | 8 ps uncertainty | slice routed: +0.2 ps; top after global route: +6.0 ps | as above |
| SLVT share | at most 32% of cells | slice 13.8%, top 10.0% on the placed levels (own check, before this pass) | `make check-slvt` on the final top is not run yet |
| slice utilization | 53% | 49.3% of the core (cells, taps and register files), 3.7 points under the target: the die can shrink to 147.912 x 127.752 um (specification, Slice size) | `make check-utilization` on the slice of 5edb682 |
| plain channels between slices | at most 12 um | 11.976 um (floorplan); spine 30 um and side margins 19.92 um since 5edb682 | `flow/jtr_top/floorplan.tcl` |
| static IR drop at 1.25 times power-virus power | 3% per rail, split 1.9% top and 0.5% slice | slice 0.76% VDD, 0.63% VSS at a register file's clock buffer on the north edge (first map `runs/slice_ir_vdd.png`, 81b5dc5: 0.56%; second `runs/slice_ir_vdd_second.png`, 5edb682); top not run | slice sign-off |
| idle standard-cell power | at most 15% of full load | not measured on a final layout | open |
| latency, own check | bench, RTL package and specification agree | 111 cycles in all three | `make check-latency`, a359248 |
| scan | every chain shifts | slice: 8 chains of 694 or 695 flops (5,555) pass on the final netlist | `make scan-shift-slice` on the slice of 5edb682 |
| slice size | about 26,000 cells (estimate) | 66,623 cells after synthesis | slice sign-off 5edb682 |
| top size | about 15,000 cells (estimate) | 41,736 cells (8dab328) | `runs/first_placement.rst` |

What is closed: the bench runs at both levels, coverage (100% of lines at
both levels, 99.6% of branches at the top and 100% at the slice), mutants
(29 of 30 and 15 of 20 at the top, 27 of 30 and 16 of 20 at the slice), the
model's tests, the four-state reset run, and every sign-off check of the
slice but slack, clocks, electrical and ir. What is open stands in
`signoff/pending` and in the table above.

The slice's open items have known causes (`runs/layout.rst`, Second slice):
the spline's first Horner step starts from the constant slice-index
register, and the routed ECO's full reroute cost 9.9 ps there; the entry
lock-up latches share one ungated leaf, 76 ps after the port registers'
mean, and slow it to 64 ps of slew; the scan enable tree, now repaired at
global route, still reaches 0.37 ns once routed; and the register file's
own clock buffer at the north edge, above the last M6 supply pin, drops
0.76%. The top's rebuilt clock tree holds its registers within 795 to
857 ps at SS; what remains at the top after global route are the long
nets from the west port registers to the east slices and a few nets that
the last incremental route detoured.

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
| `scripts/` | the project's own checks (floorplan and flow settings, four-state reset run, scan shift, SLVT, utilization, channels, clock slew, latency, idle power, flat timing) and the layout pictures and IR maps |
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
full-load power, flat timing over both levels). `make check-own-bad` and
`make scan-shift-bad` run each own check on its broken case, which must
fail. Build products go to `build/`.
