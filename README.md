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

![Routed top: eight slices in two rows, the spine with the estimator between them](runs/top_final.png)

The picture is the routed top of the tenth pass, drawn by
`scripts/layout_picture.py` from the final database of the clean rebuild
(`runs/clean_rebuild.rst`). It is the same file as the one committed with the
seventh pass (950465d), because the later passes change nothing that shows
at this scale.

Two RTL faults at the register port and the estimator were mended in the
eleventh pass (e3e7e45, fc53115), with a bench test for each, and the slice
views now hold the test controls to the kit's 320 ps
(`runs/pass11_rtl_mends.rst`). The slice, whose RTL did not change, was
rebuilt from synthesis and is signed off again (SIGNOFF PASS, 28 checks, at
3a6cdc2's files, every figure as before). The top is not signed off on the
mended RTL. Its rebuild reached global route, where hold repair started at
-878 ps on a clock-skew fault that is not yet understood, and was stopped.
Its last whole sign-off (SIGNOFF PASS, 30 checks, tenth pass, 93153da)
predates the mends and read the slices through views that were up to 26 ps
optimistic at their inputs (`signoff/pending`). The run table and the
record of each run are in `runs/index.rst`.

## Targets against results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per cycle | 32.000 | sign-off bench `test=workload`, 81b5dc5 |
| latency, `sym_in` to `sym_out` | at most 112 cycles | 111 (bench, RTL package and specification agree) | sign-off bench, 81b5dc5; `make check-latency`, tenth pass, 93153da |
| symbol clock setup, SS 0.63 V 100 C, 5% OCV | 909 ps, 27 ps uncertainty | slice 0.0 ps (an entry latch that borrows); top +10.9 ps at SS, +123.9 ps at TT, +169.2 ps at FF on the old slice views; -26.8 ps at SS on the moved views (11 endpoints into slice 3) | slice sign-off, rebuilt slice, 47cd3a6; top sign-off, tenth pass, 93153da, and `--only slack,electrical` on the moved views at dda8489 |
| hold at FF | 8 ps uncertainty | slice +11.5 ps; top +4.5 ps (+9.5 ps at SS) | as above |
| flat timing over both levels | no negative slack | tenth pass: setup 0.0 ps at SS (a borrowing latch; +1.9 ps at the tightest flop), hold +0.9 ps at FF, in every mode; not run on the rebuilt slice, which waits for the rebuilt top | `make own-checks`, tenth pass, 93153da |
| SLVT share | at most 32% of cells | slice 13.7%, top 13.1%, block 13.7% | `make own-checks`, tenth pass, 93153da |
| slice utilization | 53% | 53.0% of the core (rebuilt slice) | `make check-utilization`, rebuilt slice, 47cd3a6 |
| plain channels between slices | at most 12 um | all six 11.976 um | `make check-channels`, tenth pass, 93153da |
| static IR drop at 1.25 times power-virus power | 3% per rail, 1.9% top and 0.5% slice at the power-virus power | slice 0.224% VDD, 0.251% VSS; top 1.313% VDD, 1.266% VSS; block (1.313 + 0.224) x 1.25 = 1.92% VDD, (1.266 + 0.251) x 1.25 = 1.90% VSS | slice sign-off, rebuilt slice, 47cd3a6; top sign-off, tenth pass, 93153da (`runs/ir_repair.rst`) |
| IR maps before and after hot-spot repair | one database, one scale | slice `runs/slice_ir_repair_{vdd,vss}_{before,after}.png`: the east-edge hot tiles 2.32 to 0.98 mV VDD at the stage's power; top `runs/top_ir_repair_*.png` on the tenth top: M8 straps move no hot spot by more than 0.17 mV (open) | repair stages, 4602c27 (slice, in `make`) and 2aa214a (top, `make top-ir-repair`, on the tenth top) |
| timing views never more than 1 ps optimistic | setup and hold at every data port, SS and FF | slice: within 0.0 ps (rebuilt slice); top: within 0.0 ps (tenth top) | `check-views`, 47cd3a6 and 999dc98 (`runs/views_calibration.rst`) |
| power virus | SRAMs at 1.5 mW each (estimate from an abstract model) | slice 33.042 mW (rebuilt); block 301.1 mW, each slice at 33.01 mW (tenth pass) | slice sign-off, 47cd3a6; top sign-off, 93153da |
| idle standard-cell power | at most 15% of full load | block 1.2%; top 4.6% | `make own-checks`, tenth pass, 93153da |
| scan | every chain shifts | slice 8 chains, 5,555 flops; top with its slices 8 chains, 50,892 flops | `make scan-shift-slice`, `make scan-shift-top`, tenth pass, 93153da |
| clock-pin slew, own check | where the SDC limits clock-path transition | not applicable, no SDC sets such a limit | `make check-clock-slew`, tenth pass, 93153da |
| slice size | about 26,000 cells (estimate) | 66,718 cells after synthesis | slice sign-off, 0091cfb |
| top size | about 15,000 cells (estimate) | 41,650 cells after synthesis, 39,637 at sign-off without buffers and ties | top sign-off, 93153da |

Every top and block figure from a layout is the tenth pass's, whose RTL
predates the mends of e3e7e45 and fc53115. Slice figures hold for the
eleventh pass too. Power and IR figures rest on the SRAMs' abstract power
model and are estimates. The tenth pass ran in a build clone whose tracked files equal
93153da. Its ECO rounds are the eighth pass's (0b65c66), whose inputs have
not changed since. The rebuilt slice ran in a build clone at the stage
inputs of 47cd3a6.

## Placed instances

The requirements expect about 223,000 placed instances. We counted the
final databases of the clean rebuild with OpenROAD (`read_db`, instances
grouped by master), the slice's eight times and the top's own once:

| instances | slice | top's own | block |
|---|---|---|---|
| standard cells with a function (logic, flops, latches, clock and delay buffers, ties) | 69,036 | 61,486 | 613,774 |
| SRAM macros | 2 | | 16 |
| tap cells | 2,099 | 13,698 | 30,490 |
| decap and filler cells | 97,995 | 232,817 | 1,016,777 |

The block holds 613,774 functional standard cells and 16 SRAMs, about 2.75
times the requirements' figure. The slice alone is 2.5 times its estimate,
since the 48 multipliers of its Farrow array, whose bit-exact function the
specification fixes, remain at one spline evaluation per slice
(`runs/slice_size.rst`). No cell was cut or added to move the count.

## What is closed and what is open

Closed: the two RTL faults of the eleventh pass, a row estimated with two
pilot patterns and a refused write answered OKAY in a symbol reset, each
with a bench test that fails on the RTL before the mend
(`runs/pass11_rtl_mends.rst`); the slice's whole sign-off on its rebuilt
layout, with its IR repair and a hold margin, again at 3a6cdc2's files
(`runs/slice_rebuild.rst`, `runs/pass11_rtl_mends.rst`); timing views of both
levels moved to their netlists at a shared slew budget, held by
`check-views` (`runs/views_calibration.rst`); the bench at both levels with
the request races of `doc/interface.rst` and a memory fault run; coverage
(100% of lines and branches at both levels); mutants (29 of 30 and 19 of 20
at the top, 28 of 30 and 17 of 20 at the slice, `runs/mutants.rst`); the memory test on the final netlists with a
fault in each register file on the tenth pass's netlists
(`runs/bist_final.rst`); the hand-off
collection and the integration notes (`make handoff`,
`doc/integration.rst`); the model's tests and the four-state reset run.

Open (`signoff/pending`):

- The top is not rebuilt on the mended RTL. The eleventh pass's top came
  through synthesis, placement and the clock tree (setup -69.1 ps at SS on
  65 endpoints, 5,147 hold buffers against 1,045 before), and its global
  route stage's hold repair started at -878.3 ps, at the scan input of
  `u_regs_fab/copy_enable` from another `clk_fab` register of its chain.
  The stage was stopped. The top's sign-off, the flat timing and the other
  own checks over the block, and the memory test on the final netlists
  wait for it. `make signoff` resumes from the stage stamps.
- The top's ECO rounds (`flow/jtr_top/eco.sh`, `eco.tcl`) and threshold
  swaps (`flow/jtr_top/vt_swap.sh`) were written for the tenth top, whose
  layout they ran on at 0b65c66 and 93153da. They remain in `make top`
  until the rebuilt top shows which of them it still needs.
- The top's hot-spot repair, M8 straps only, moves no hot spot by more than
  0.17 mV: the drop lies in the channels' M1 and M2 rails and, at the slice
  centres, in the solver's loading of a slice at one node a pin
  (`runs/ir_repair.rst`). Its stage runs alone (`make top-ir-repair`) and the
  finish does not read it. The top met its share at sign-off's power.
- The IR stages' own instance powers, from propagated RTL activity, read 40%
  (slice) and 56% (top's own cells) over sign-off's gate-level figures.
- Mutant survivors: slice 3, 17 and 90 and top 104 are proved equal, and
  top 15 has a proof that now covers the first cycle of a symbol reset too
  (sign-off does not read proofs). Top 104's proof holds `test_mode` low.
  Slice 99 and 100 have written reasons only (`runs/mutants.rst`). The
  check that catches top 92 rests on the bench's seed.
- The status copy refreshes within 40 `clk_fab` cycles only while symbol
  writes leave two or more idle `clk_fab` cycles between them. Each
  completed write drops a snapshot requested before it, so a stream of
  writes one idle cycle apart held off the refresh for 2,731 cycles in a
  scratch bench outside the repository on fc53115's RTL. The interface
  states the condition. The RTL is not changed.
- Gate-level simulation was not run with the new bench runs.
- Release 1.0 waits for the rebuilt top's `make signoff`.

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
| `scripts/` | the project's own checks, the view probe, the bump table writer, and the layout pictures and IR maps |
| `doc/` | specification, interface, integration notes and design review |
| `runs/` | the run table (`passes.csv`, listed in `index.rst`), a record of each run that decided something, the sign-off figures (`signoff.csv`), layout pictures and IR maps |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only SIGNOFF PASS is signed off. It also uses OpenROAD and
OpenROAD-flow-scripts (`$FLOW_HOME`), OpenSTA (`sta`, for the flat timing of
both levels in the own checks and the top's threshold-swap stage), Yosys with
`read_slang`, Verilator, Icarus Verilog, KLayout's Python module
(`$PYTHON_EXE`), Python 3 with numpy and pytest, and GNU make.

## Use

The test command, which CI runs, is

    make check

It runs the model's tests, the vector check, the four-state reset run,
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the
slice through global placement with its constraint, macro and supply checks,
`signoff run --early` on both levels, and the floorplan and scan check on the
legalized slice. Build products go to `build/`.

| target | what it does |
|---|---|
| `make` | both levels to GDS, with the hand-off views of both (`views-slice`, `views-top`) |
| `make slice`, `make top` | one level to GDS and its views; the top ends with its routed ECO rounds (`flow/jtr_top/eco.sh`) and the threshold-swap stage (`flow/jtr_top/vt_swap.sh`) |
| `make signoff` | both levels built, the whole sign-off of each with `--record` (figures in `runs/signoff.csv`), and the own checks |
| `make own-checks` | scan shift through every chain, SLVT share, slice utilization, channels, clock-pin slew, latency, idle power, flat timing, the shift-mode hold exemption and the views, on the final databases |
| `make check-own-bad`, `make scan-shift-bad` | each own check on its broken case, which must fail |
| `make top-bumps` | the top's bump table, written into `signoff/jtr_top.toml` |
| `make probe-views`, `make check-views` | each level's late and early views against its own netlist timing; fails where a view is more than 1 ps optimistic |
| `make ir-activity`, `make slice-ir-repair`, `make top-ir-repair` | the workload activity from the RTL bench, and each level's power-virus IR repair stage (the slice's runs in `make`) |
| `make bist-rtl`, `make bist-final` | the memory test through the AHB-Lite port on the RTL and on the final netlists, fault-free and with each injected fault |
| `make handoff` | both levels' hand-off files with a manifest and checksums in `build/handoff/` |

The views are a LEF abstract and a late and an early Liberty view per
corner, each corner written in sessions of its own from the level's
`views.sdc` without a driving cell and moved to the netlist's port slacks at
the slew budget. The netlist, SPEF and SDC come from the finish stage. During
`make signoff` the slice's sign-off runs on cores 8 to 14 while the top is
built.
