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
date-free stream of the same layout (40263e7). The top is signed off too:
its tenth pass (the eighth pass's routed top, after the four rounds of the
routed ECO stage of `flow/jtr_top/eco.tcl` at 0b65c66, through the
threshold-swap stage `flow/jtr_top/vt_swap.sh` of 93153da,
`runs/pass10_top_clock_swaps.rst`) ends SIGNOFF PASS (30 checks) in its whole sign-off run. The
sizes are those that 53% slice utilization gives (slice 147.912 x 127.752
um, top 670.872 x 335.424 um). Every own check passes on the tenth
layouts, flat timing over both levels included, so `signoff/pending` is
empty; `runs/index.rst` lists the run records (which stage ran on which
commit).

## Targets against results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per cycle | 32.000 | sign-off bench `test=workload`, 81b5dc5 |
| latency, `sym_in` to `sym_out` | at most 112 cycles | 111 | sign-off bench `test=workload`, 81b5dc5 |
| symbol clock, SS 0.63 V 100 C, 5% OCV | 909 ps, 27 ps uncertainty | slice: meets (0.0 ps, an entry latch that borrows); top (tenth pass): meets, +10.9 ps at SS (the datapath clock gate's enable from sym_reset), +123.9 ps at TT, +169.2 ps at FF, in func, idle and shift | slice: sign-off, fourth pass at 0091cfb (`runs/signoff.csv`); top: sign-off, tenth pass, 93153da |
| hold at FF | 8 ps uncertainty | slice +4.8 ps in func and shift; top (tenth pass) +4.5 ps at FF, +9.5 ps at SS, +11.3 ps at TT | as above |
| flat timing over both levels | no negative slack | tenth pass: meets; func and idle setup 0.0 ps at SS (slice 3's lock-up latch, which borrows; slice 3's row_q[66] from west_data[450] at +1.9 ps), +136.6 ps at FF; hold +9.5 ps at SS, +0.9 ps at FF; shift setup +3,377.3 ps, hold as in func, with the reset-bypass exemptions of dfae7d0 and c53b1e3 (ninth pass: -15.3 ps on 2 endpoints) | `make own-checks`, tenth pass, 93153da |
| SLVT share | at most 32% of cells | slice 13.7%, top 13.1%, block 13.7% | `make own-checks`, tenth pass, 93153da |
| slice utilization | 53% | 52.8% of the core (cells 9,042 um2, taps and register files), within the check's 1-point tolerance | `make check-utilization` on the fourth slice (0091cfb), again in the tenth pass, 93153da |
| plain channels between slices | at most 12 um | all six at 11.976 um; spine 30 um and side margins 21.648 um | `make check-channels`, tenth pass, 93153da |
| static IR drop at 1.25 times power-virus power | 3% per rail, split 1.9% top and 0.5% slice | slice 0.256% VDD, 0.250% VSS (map `runs/slice_ir_vdd_fourth.png`; the first map, before hot-spot repair, `runs/slice_ir_vdd.png` at 81b5dc5); top (tenth pass) 1.313% VDD (9.19 mV) at the centre of slice 4, 1.266% VSS (8.87 mV) at the wire buffer wire33260 in the middle column channel, both within 1.9% (the sixth pass's map `runs/top_ir_vdd_sixth.png` shows the same hot spots; the first top map, before hot-spot repair, `runs/top_ir_vdd.png`) | slice: sign-off, fourth pass at 0091cfb; top: sign-off ir, tenth pass, 93153da |
| power virus | SRAM power read back at 1.5 mW each | slice 33.007 mW with its two register files at 1.5 mW each; the top's power check (tenth pass) passes, 301.1 mW in all with each slice at 33.01 mW | sign-off power, slice fourth pass, top tenth pass at 93153da (`runs/signoff.csv`) |
| idle standard-cell power | at most 15% of full load | 1.2% (block); top 4.6% (5.2 mW against 111.6 mW) | `make own-checks`, tenth pass, 93153da |
| latency, own check | bench, RTL package and specification agree | 111 cycles in all three | `make check-latency`, tenth pass, 93153da |
| scan | every chain shifts | slice: 8 chains, 5,555 flops; top with its slices: 8 chains, 50,892 flops; all pass on the final netlists | `make scan-shift-slice` and `make scan-shift-top`, tenth pass, 93153da |
| clock-pin slew, own check | where the SDC limits clock-path transition | not applicable: no SDC sets such a limit; sign-off's own clock slew check stands | `make check-clock-slew`, tenth pass, 93153da |
| slice size | about 26,000 cells (estimate) | 66,718 cells after synthesis | slice sign-off, fourth pass |
| top size | about 15,000 cells (estimate) | 41,650 cells after synthesis; 39,637 at sign-off, buffers and ties aside | top sign-off, tenth pass, 93153da |

The tenth pass's sign-off and own checks ran in a build clone whose tracked files equal 93153da; its ECO rounds are the eighth pass's (0b65c66), whose stage inputs have not changed since.

What is closed: the whole sign-off of both levels (the slice's fourth
pass and the top's tenth pass, each SIGNOFF PASS), the bench runs at both
levels, coverage (100% of lines at both levels, 99.6% of branches at the
top and 100% at the slice), mutants (29 of 30 and 15 of 20 at the top, 27
of 30 and 16 of 20 at the slice), the model's tests, the four-state reset
run, and on the tenth pass every own check: flat timing over both levels,
SLVT, channels, idle power, latency, slice utilization, the shift
exemption, the reset bypass, the shift reset capture and scan shift at
both levels. The tenth top's whole sign-off run (recorded in
`runs/signoff.csv`) passes lock, size, design, structure, placement, grid,
macros, bench, coverage, crossings, equiv, power, parasitics, electrical,
corners, gatesim, rtl, mutants, lvs, ir, clocks, exceptions, constrained,
sdc, routing, drc, levels, goals, faults and slack. The threshold-swap
stage took flat timing from -33.9 ps on five endpoints to -15.3 ps on two
by swaps on the data paths (0dd4184), and to a met 0.0 ps by swaps on the
clock buffers of the two paths left (93153da), which also mended the
clock-gating check from sym_reset (-0.219 ps in the eighth pass).

What is open (`runs/pass10_top_clock_swaps.rst`, What was not done). The flat
margins are thin: +1.9 ps at slice 3's row_q[66] from west_data[450] at
SS, and +0.9 ps of hold at FF on a path inside slice 4 (whose own
sign-off reads +4.8 ps). Sign-off times the slices by their Liberty views,
whose input constraints are scalar and written at no input transition, so
the slew that the top brings to a slice pin does not reach them; the
lasting fix, a slew budget that both levels share (views written at a
stated input transition, and the top's SDC holding it at the slice pins),
is not built. The timing views of both levels are optimistic as a
parent times them (`make probe-views`; `runs/view_probe.rst`):
OpenSTA's `write_timing_model` leaves the 5% derate out, which a parent's
derate restores on delay arcs but not on input constraints, so inputs
read up to 26 ps (slice) and 53 ps (top) more setup and hold slack at SS
than the netlists give, and outputs up to 20 and 26 ps more hold at the
receiver. The top's sign-off reads the slices through those views; the
flat-timing own check, which passes, is what the block's timing rests
on. Chip integration should hold the top's figures as margins until the
views carry the derate.

`make signoff` has run end to end from a clean checkout: a fresh clone,
started at de13be2 and moved to c272542 once its ECO rounds were done
(93153da changed only the threshold-swap stage after them), built both
levels to GDS over more than one session with its stamps in between, and ended
SIGNOFF PASS jtr_slice (27 checks) and SIGNOFF PASS jtr_top (30 checks)
with every own check passing and `runs/signoff.csv` unchanged. The slice's
hand-off files and the top's final netlist and GDS have the same md5 as
the signed-off build's (`runs/clean_rebuild.rst`).
The same clone, moved to 464ee24, ran the threshold-swap stage again
(same database) and `make signoff` once more with every stage current:
SIGNOFF PASS at both levels, every own check passing, `runs/signoff.csv`
unchanged (`runs/make_signoff_464ee24.rst`).
The stages' own times in the clean run add up to about nine hours on this
machine (the slice 92 minutes; the top's global route 97, detailed route
67, the ECO rounds 180 on fifteen cores, the top's sign-off about 60),
so the run does not fit one session.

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
| `scripts/` | the project's own checks (floorplan and flow settings, four-state reset run, scan shift, SLVT, utilization, channels, clock slew, latency, idle power, flat timing, the shift-mode hold exemption), the view probe, the bump table writer, and the layout pictures and IR maps |
| `doc/` | specification, interface and design review |
| `runs/` | the run tables, a record of each run that decided something, the sign-off figures (`signoff.csv`), layout pictures and IR maps |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`, for the flat timing
of both levels in the own checks and the top's threshold-swap stage),
Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), Python 3 with numpy and pytest, and GNU make.

## Use

The test command, which CI runs, is

    make check

It runs the model's tests, the vector check, the four-state reset run,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
slice through global placement with its constraint, macro and supply checks,
`signoff run --early` on both levels, and the floorplan and scan check on the
legalized slice.

`make` builds both levels to GDS and the hand-off views of both levels
(`views-slice`, `views-top`: a LEF abstract and a Liberty view per corner,
each corner written in a session of its own from the level's
`views.sdc` without a driving cell; the netlist, SPEF and SDC come from
the finish stage). The top's layout ends with
the routed ECO rounds (`flow/jtr_top/eco.sh`) and a threshold-swap stage
(`flow/jtr_top/vt_swap.sh`), which chooses threshold swaps on the block's
flat timing and its own (LVT to SLVT on data paths, and either way on the
clock buffers of paths that still miss) and routes nothing. `make signoff` builds them and
then runs the whole sign-off of each level with `--record` and the project's
own checks (`make own-checks`: scan shift through every chain, SLVT share,
slice utilization, channel widths, clock-pin slew, latency, idle against
full-load power, flat timing over both levels, and the ground of the top's
shift-mode hold exemption). The slice's sign-off runs on cores 8 to 14
while the top is built, and `make top-bumps` writes the top's bump table
into `signoff/jtr_top.toml` before its sign-off. `make check-own-bad` and
`make scan-shift-bad` run each own check on its broken case, which must
fail. Build products go to `build/`.
