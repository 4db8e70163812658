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

Both levels are signed off. The slice's whole sign-off ends SIGNOFF PASS (27
checks) on the fourth pass's layout (0091cfb), and the top's ends SIGNOFF PASS
(30 checks) on the tenth pass's (93153da). A clean `make signoff` rebuilt both
levels to the same files and passed again, and every own check passes, so
`signoff/pending` is empty. The run table and the record of each run are in
`runs/index.rst`.

## Targets against results

| target | limit | result | run, commit |
|---|---|---|---|
| throughput | 32 symbols per cycle | 32.000 | sign-off bench `test=workload`, 81b5dc5 |
| latency, `sym_in` to `sym_out` | at most 112 cycles | 111 (bench, RTL package and specification agree) | sign-off bench, 81b5dc5; `make check-latency`, tenth pass, 93153da |
| symbol clock setup, SS 0.63 V 100 C, 5% OCV | 909 ps, 27 ps uncertainty | slice 0.0 ps (an entry latch that borrows); top +10.9 ps at SS, +123.9 ps at TT, +169.2 ps at FF | slice sign-off, fourth pass, 0091cfb; top sign-off, tenth pass, 93153da |
| hold at FF | 8 ps uncertainty | slice +4.8 ps; top +4.5 ps (+9.5 ps at SS) | as above |
| flat timing over both levels | no negative slack | setup 0.0 ps at SS (a borrowing latch; +1.9 ps at the tightest flop), hold +0.9 ps at FF, in every mode | `make own-checks`, tenth pass, 93153da |
| SLVT share | at most 32% of cells | slice 13.7%, top 13.1%, block 13.7% | `make own-checks`, tenth pass, 93153da |
| slice utilization | 53% | 52.8% of the core, within the check's one point | `make check-utilization`, fourth slice, 0091cfb |
| plain channels between slices | at most 12 um | all six 11.976 um | `make check-channels`, tenth pass, 93153da |
| static IR drop at 1.25 times power-virus power | 3% per rail, 1.9% top and 0.5% slice | slice 0.256% VDD, 0.250% VSS; top 1.313% VDD, 1.266% VSS | slice sign-off, 0091cfb; top sign-off, 93153da |
| IR maps before and after hot-spot repair | | slice `runs/slice_ir_vdd.png` (994fb04) and `runs/slice_ir_vdd_fourth.png` (b97970e); top `runs/top_ir_vdd.png` (b213939) and `runs/top_ir_vdd_sixth.png` (2d9941e, the same hot spots as the tenth pass) | records `pass01_slice`, `pass04_slice`, `pass02_top_signoff`, `pass06_top` |
| power virus | SRAMs at 1.5 mW each (estimate from an abstract model) | slice 33.007 mW; block 301.1 mW, each slice at 33.01 mW | slice sign-off, 0091cfb; top sign-off, 93153da |
| idle standard-cell power | at most 15% of full load | block 1.2%; top 4.6% | `make own-checks`, tenth pass, 93153da |
| scan | every chain shifts | slice 8 chains, 5,555 flops; top with its slices 8 chains, 50,892 flops | `make scan-shift-slice`, `make scan-shift-top`, tenth pass, 93153da |
| clock-pin slew, own check | where the SDC limits clock-path transition | not applicable, no SDC sets such a limit | `make check-clock-slew`, tenth pass, 93153da |
| slice size | about 26,000 cells (estimate) | 66,718 cells after synthesis | slice sign-off, 0091cfb |
| top size | about 15,000 cells (estimate) | 41,650 cells after synthesis, 39,637 at sign-off without buffers and ties | top sign-off, 93153da |

Power and IR figures rest on the SRAMs' abstract power model and are
estimates. The tenth pass ran in a build clone whose tracked files equal
93153da. Its ECO rounds are the eighth pass's (0b65c66), whose inputs have
not changed since.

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

Closed: the whole sign-off of both levels, the bench at both levels,
coverage (100% of lines at both levels, 99.6% of branches at the top and 100%
at the slice), mutants (29 of 30 and 15 of 20 at the top, 27 of 30 and 16 of
20 at the slice), the model's tests, the four-state reset run, and every own
check on the tenth-pass layouts. `make signoff` has run end to end from a
clean checkout and ends SIGNOFF PASS at both levels
(`runs/clean_rebuild.rst`, `runs/make_signoff_464ee24.rst`).

Open:

- The flat margins are thin: +1.9 ps of setup at slice 3's row_q[66] at SS
  and +0.9 ps of hold at FF inside slice 4
  (`runs/pass10_top_clock_swaps.rst`).
- The timing views of both levels are optimistic as a parent times them.
  `write_timing_model` leaves the 5% derate out of the input constraints, so
  inputs read up to 26 ps (slice) and 53 ps (top) more slack at SS than the
  netlists give, and outputs up to 26 ps more hold at the receiver
  (`runs/view_probe.rst`). The top's sign-off reads the slices through these
  views, so the block's timing rests on the flat-timing own check. Chip
  integration should hold these figures as margins at the ports.
- The slice views' input constraints are written at no input transition, and
  a slew budget shared by both levels is not built
  (`runs/pass09_top_vt_swap.rst`).
- The die-area goals of the locked limits (d6eef20) came after the last
  sign-off runs. The recorded die areas (18,896 and 225,027 um2) are within
  them, but no whole sign-off has run against them.
- `make signoff` takes about nine hours of stage time on this machine and
  does not fit one session. It resumes from its stage stamps.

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
| `doc/` | specification, interface and design review |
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
| `make own-checks` | scan shift through every chain, SLVT share, slice utilization, channels, clock-pin slew, latency, idle power, flat timing and the shift-mode hold exemption, on the final databases |
| `make check-own-bad`, `make scan-shift-bad` | each own check on its broken case, which must fail |
| `make top-bumps` | the top's bump table, written into `signoff/jtr_top.toml` |
| `make probe-views` | each level's timing views against its own netlist timing (a measurement) |

The views are a LEF abstract and one Liberty view per corner, each corner
written in a session of its own from the level's `views.sdc` without a
driving cell. The netlist, SPEF and SDC come from the finish stage. During
`make signoff` the slice's sign-off runs on cores 8 to 14 while the top is
built.
