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
checks) on the fourth pass's layout, commit 0091cfb. The top is not. In
the third pass both levels were built from an empty build folder by `make
signoff` in a fresh clone; in the fourth the slice was built again with the
fixes that its third run called for, and the top with the fixes for its
shorts, supply drop and constant nets. The sizes are those that 53% slice
utilization gives (slice 147.912 x 127.752 um, top 670.872 x 335.424 um).
Every miss of the top stands in `signoff/pending` with its figure and cause,
and `runs/layout.rst` holds the run records (which stage ran on which
commit, under Third pass and Fourth pass).

## Targets against results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per cycle | 32.000 | sign-off bench `test=workload`, 81b5dc5 |
| latency, `sym_in` to `sym_out` | at most 112 cycles | 111 | sign-off bench `test=workload`, 81b5dc5 |
| symbol clock, SS 0.63 V 100 C, 5% OCV | 909 ps, 27 ps uncertainty | slice: meets (0.0 ps, an entry latch that borrows); top (third pass): -96.7 ps on 107 endpoints (-1.54 ns in all), gen_slice[5]'s ctl_clamp to u_regs_sym/clamp_any the worst; recovery -17.4 ps from rst_sym_n | slice: sign-off, fourth pass at 0091cfb (`runs/signoff.csv`); top: sign-off, third pass at e93a92b (its run ended without writing figures) |
| hold at FF | 8 ps uncertainty | slice +4.8 ps in func and shift; top (third pass) -50.4 ps at FF on 39 endpoints (sym_reset to u_framing/pilot, whose clock leaf is late), -31.6 ps at SS; shift passes with the configuration crossing's exemption, whose ground `make check-shift-exemption` proves on the third top (224 and 230 D pins) | as above |
| flat timing over both levels | no negative slack | fourth pass: func and idle setup -415.9 ps at SS, hold -85.8 ps at SS and -240.9 ps at FF; shift hold -322.4 ps at SS from rst_fab_n into a reset synchronizer's second stage; with that removal check exempt in shift (dfae7d0), the same netlists read shift hold -177.6 ps at SS (rst_fab_n to config_clear's D pin) and -258.4 ps at FF (rst_sym_n to sym_reset's D pin) | `make check-flat-timing`, fourth pass; shift figures under the exemption from its shift sessions at dfae7d0 |
| SLVT share | at most 32% of cells | slice 13.7%, top 10.7%, block 13.4% | `make check-slvt`, fourth pass |
| slice utilization | 53% | 52.8% of the core (cells 9,042 um2, taps and register files), within the check's 1-point tolerance | `make check-utilization` on the fourth slice (0091cfb) |
| plain channels between slices | at most 12 um | all six at 11.976 um; spine 30 um and side margins 21.648 um | `make check-channels`, fourth pass |
| static IR drop at 1.25 times power-virus power | 3% per rail, split 1.9% top and 0.5% slice | slice 0.256% VDD, 0.250% VSS (map `runs/slice_ir_vdd_fourth.png`; the first map, before hot-spot repair, `runs/slice_ir_vdd.png` at 81b5dc5); top (third pass) 1.96% VDD at the west slices, VSS within 1.9% (first map `runs/top_ir_vdd.png`; third `runs/top_ir_vdd_third.png`) | slice: sign-off, fourth pass at 0091cfb; top: third pass |
| power virus | SRAM power read back at 1.5 mW each | slice 33.007 mW with its two register files at 1.5 mW each; the top's power check (third pass) passes with each slice at 33.02 mW | sign-off power, slice fourth pass, top third pass |
| idle standard-cell power | at most 15% of full load | 1.2% (block: 9.4 mW idle against 777.5 mW); top 4.8%, slices 0.6% | `make check-idle-power`, fourth pass |
| latency, own check | bench, RTL package and specification agree | 111 cycles in all three | `make check-latency`, fourth pass |
| scan | every chain shifts | slice: 8 chains, 5,555 flops (fourth pass); top with its slices: 8 chains, 50,898 flops (third pass); all pass on the final netlists | `make scan-shift-slice` on the fourth slice, `make scan-shift-top`, third pass |
| clock-pin slew, own check | where the SDC limits clock-path transition | not applicable: no SDC sets such a limit; sign-off's own clock slew check stands | `make check-clock-slew`, fourth pass |
| slice size | about 26,000 cells (estimate) | 66,718 cells after synthesis | slice sign-off, fourth pass |
| top size | about 15,000 cells (estimate) | 42,091 cells after synthesis | top sign-off, third pass |

What is closed: the slice's whole sign-off (fourth pass), the bench runs at
both levels, coverage (100% of lines at both levels, 99.6% of branches at
the top and 100% at the slice), mutants (29 of 30 and 15 of 20 at the top,
27 of 30 and 16 of 20 at the slice), the model's tests, the four-state
reset run, and the own checks for SLVT, channels, idle power, latency,
slice utilization, scan shift at both levels and the shift exemption's
ground (third pass), and the fabric reset's bypass in shift (fourth top's
netlist, dfae7d0). In the third top's sign-off, lock, size, structure,
placement, crossings, design, grid, equiv, macros, parasitics, corners,
coverage, power, gatesim, bench, lvs, constrained, sdc, exceptions and
mutants pass; its drc had not ended when the session that ran it ended.

The top's open items have known causes (`runs/layout.rst`, Fourth pass).
Its clock leaves come out of global routing several hundred ps later than
the clock-tree stage estimated them: the global router lays long clock nets
on M2 and M3 although their layers are set to M4 to M8, while the tree
stage estimates every clock wire on M5. Hold repair then fills the paths
into the early leaves with delay cells, which breaks their setup: the
fourth top's sign-off reads setup -412.3 ps and hold -215.0 ps at FF
(-96.7 ps and -50.4 ps in the third). A scratch route in the router's
resistance-aware mode kept the clock sinks within 448 to 824 ps (1,328 ps
at u_framing without it), and the flow routes the top so since 544df69.
The fourth top also has one register whose clock pin the tree builder left
on no net, which fails structure, equiv, constrained and gatesim, and with
them power and ir, whose workload fails on the final netlist; the flow has
joined such pins to a leaf since 6d7c1ee. Its other fixes worked: detailed
routing ended with no violation (six M6 shorts in the third pass), and the
constant nets no longer break the slew limit. Its sign-off did not end (drc
was still running). rtl fails on the unclocked register and on two AHB
response registers, which differ only in name: synthesis re-encoded the
port's state machine, and since 4eccd7e keeps its RTL encoding (not yet
built). Flat timing fails as the table says.

The fifth pass built the top again with both fixes. The resistance-aware
route did what the scratch route showed (2,052 of 2,053 port registers
within the window, clk_sym sinks 435.5 to 786.7 ps, no pin left unclocked),
but the global-route stage stopped in an incremental route after timing
repair with `GRT-0232` (routing congestion too high), on 15 gcells at slice
1's east edge where the top has no horizontal layer, so the fifth top has
no detailed route and no sign-off (`runs/layout.rst`, Fifth pass). In
shift, the removal check from rst_fab_n into the symbol side's fabric-reset
synchronizer is dropped since dfae7d0, on the ground that
`make check-shift-exemption` proves on the final netlist.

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
