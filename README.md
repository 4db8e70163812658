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

The design is not signed off. Both levels are routed to GDS on the flow of
commit 5edb682 and each has had its whole sign-off run on committed files
(`runs/signoff.csv`). The slice's run has 22 checks passing and four open
(slack, clocks, electrical, ir). The top's first run is open on crossings,
equiv, rtl, slack, clocks, electrical, routing and ir. Every miss stands in
`signoff/pending` with its figure and cause, and `runs/layout.rst` holds the
run records.

## Targets against results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per cycle | 32.000 | sign-off bench `test=workload`, 81b5dc5 |
| latency, `sym_in` to `sym_out` | at most 112 cycles | 111 | sign-off bench `test=workload`, 81b5dc5 |
| symbol clock, SS 0.63 V 100 C, 5% OCV | 909 ps, 27 ps uncertainty | slice: -9.9 ps on three endpoints from a constant index register; top: -389 ps on 99 endpoints, on nets that the global route's last incremental pass detoured and on the symbol paths from the west port registers to the east slices | sign-off of both levels, 5edb682 (`runs/signoff.csv`) |
| hold at FF | 8 ps uncertainty | slice +0.2 ps; top -7 ps at FF and -9 ps at SS on 12 and 4 endpoints in func, and -377 ps in shift on 231 fabric-to-symbol crossing endpoints, which the constraints exempt from hold only outside shift | as above |
| flat timing over both levels | no negative slack | func and idle: setup -412.3 ps, hold -20.0 ps; shift: hold -376.7 ps on fabric-to-symbol paths that end at D pins | `make check-flat-timing`, 5edb682 |
| SLVT share | at most 32% of cells | slice 13.5%, top 11.9%, block 13.3% | `make check-slvt`, 5edb682 |
| slice utilization | 53% | 49.3% of the core (cells, taps and register files), 3.7 points under the target: the die can shrink to 147.912 x 127.752 um (specification, Slice size) | `make check-utilization` on the slice of 5edb682 |
| plain channels between slices | at most 12 um | all six at 11.976 um; spine 30 um and side margins 19.92 um since 5edb682 | `make check-channels`, 5edb682 |
| static IR drop at 1.25 times power-virus power | 3% per rail, split 1.9% top and 0.5% slice | slice 0.76% VDD, 0.63% VSS at a register file's clock buffer on the north edge (first map `runs/slice_ir_vdd.png`, 81b5dc5: 0.56%; second `runs/slice_ir_vdd_second.png`); top 21.1% VDD and 32.8% VSS in the cell rows along the slices' south edges, mean 2.3 mV (first map `runs/top_ir_vdd.png`) | sign-off of both levels, 5edb682 |
| power virus | SRAM power read back at 1.5 mW each | slice 33.13 mW with its two register files at 1.5 mW each; top 302.5 mW with each slice at its own run's 33.13 mW | sign-off power, 5edb682 |
| idle standard-cell power | at most 15% of full load | 1.2% (block: 9.4 mW idle against 814.5 mW); top 4.0%, slices 0.6% | `make check-idle-power`, 5edb682 |
| latency, own check | bench, RTL package and specification agree | 111 cycles in all three | `make check-latency`, 5edb682 |
| scan | every chain shifts | slice: 8 chains, 5,555 flops; top with its slices: 8 chains, 50,898 flops, all pass on the final netlists | `make scan-shift-slice scan-shift-top`, 5edb682 |
| clock-pin slew, own check | where the SDC limits clock-path transition | not applicable: no SDC sets such a limit; sign-off's own clock slew check stands | `make check-clock-slew`, 5edb682 |
| slice size | about 26,000 cells (estimate) | 66,623 cells after synthesis | slice sign-off 5edb682 |
| top size | about 15,000 cells (estimate) | 42,091 cells after synthesis | top sign-off 5edb682 |

What is closed: the bench runs at both levels, coverage (100% of lines at
both levels, 99.6% of branches at the top and 100% at the slice), mutants
(29 of 30 and 15 of 20 at the top, 27 of 30 and 16 of 20 at the slice), the
model's tests, the four-state reset run, the own checks for scan shift,
SLVT, channels, idle power and latency, every sign-off check of the slice
but slack, clocks, electrical and ir, and at the top lock, size, design,
structure, placement, grid, macros, parasitics, corners, lvs, gatesim,
coverage, bench, mutants, power, sdc, constrained and exceptions (structure
and power in reruns of those checks alone, after the configuration named
the unread AHB inputs and dropped the register files from the top's power
table). The top's drc passes on the 483 of 2,415 windows that the deck
drew; 373,182 markers in 19 rules that stock blocks break too are not
judged. Both whole runs end SIGNOFF FAIL as well as open, because pending
rows that only said "not yet routed" (top) or that an item failed (the
slice's rtl) no longer had a miss under them; those rows are gone. What is
open stands in
`signoff/pending` and in the table above.

The open items have known causes (`runs/layout.rst`). In the slice: the
spline's first Horner step starts from the constant slice-index register,
and the routed ECO's full reroute cost 9.9 ps there; the entry lock-up
latches share one ungated leaf, 76 ps after the port registers' mean; the
scan enable tree, repaired at global route, still reaches 0.37 ns once
routed; and a register file's own clock buffer at the north edge, above
the last M6 supply pin, drops 0.76%. At the top: a few nets that the last
incremental global route detoured carry up to 1.2 ns of slew and 562 ps of
delay; the symbol bits cross some 500 um from the west port registers to
the east slices in one cycle; the clock balance leaves registers that share
a leaf with a late one early (147 ps at the port registers); two M6 shorts
at slice edges; and the cell rows along the slices' south edges are fed
badly by the grid.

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
