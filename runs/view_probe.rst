View probe: the timing views against their level's netlist
==========================================================

``make probe-views`` (``scripts/view_probe.sh``, ``scripts/view_probe.tcl``,
4ab3095) times each level's data ports twice at SS and at FF, one session a
side. The netlist side reads the level's final netlist and SPEF under its
``views.sdc``, with the 5% derate of the level's constraints. The model side
reads its Liberty view in a wrapper under the same clock, uncertainty,
derate, test controls and loads, as a parent times it. Every probed port is
timed against ``clk_sym`` with no external delay and an ideal clock at the
clock port. The probe prints, for inputs and outputs apart, the range of the
model's slack minus the netlist's. It is a measurement, not a check, and
fails only when it cannot run (seen once, on a port pattern that matches
nothing). It ran in the build clone at 464ee24 with the probe's files (2.0
minutes).

.. list-table::
   :header-rows: 1

   * - level, corner
     - inputs, setup
     - inputs, hold
     - outputs, setup
     - outputs, hold
   * - slice, SS (335 in, 269 out)
     - +14.5 to +26.2 ps
     - +15.8 to +24.6 ps
     - +0.3 to +0.8 ps
     - +11.3 to +20.4 ps
   * - slice, FF
     - +6.3 to +14.9 ps
     - +9.5 to +14.7 ps
     - +0.3 to +0.8 ps
     - +5.4 to +10.7 ps
   * - top, SS (1,026 symbol ports each way)
     - +41.1 to +52.7 ps
     - +39.8 to +50.6 ps
     - +0.3 to +0.5 ps
     - +18.0 to +25.9 ps
   * - top, FF
     - +25.1 to +32.9 ps
     - +24.8 to +32.1 ps
     - +0.3 to +0.5 ps
     - +10.3 to +14.9 ps

A positive figure means that the view reads more slack than the netlist.
After 9749b58, which gave the view stage and the probe's netlist side one
session file, the probe's figures came out byte-identical.

Diagnosis
---------

- ``write_timing_model`` writes its arcs without the SDC's derate. A
  parent's derate then scales the view's delay arcs, so the late
  clock-to-output agrees within 0.8 ps. An input's setup and hold arcs fold
  the level's clock tree and input path into one constraint, which no delay
  derate reaches. At the top, ``sym_in_data[0]`` at SS has 1,240.8 ps of
  setup slack in the netlist (input path 266.1 ps late, tree 643.0 ps early,
  setup 18.1 ps) and 1,287.3 ps in the view, which is the same path with
  neither derate (882 + 643.0/0.95 - 18.1 - 266.1/1.05). The views' input
  constraints are therefore optimistic by about 5% of tree and path: up to
  26 ps at a slice and 53 ps at the top.
- An output arc has one table, and its early delay reads 5 to 26 ps later
  than the netlist's early clock-to-output, so hold at the receiver is
  optimistic. The cause is inferred (the table taken from the late path) and
  was not traced in OpenSTA.

What it means
-------------

- The top's sign-off times the slices by their views, so its slack on paths
  into slice inputs reads up to 26 ps (setup) and 25 ps (hold) better at SS
  than flat timing would, and hold from slice outputs up to 20 ps better.
  The block's timing therefore rests on the flat-timing own check (both
  final netlists, every mode, SS and FF), which passes at +1.9 ps at slice
  3's row_q[66] at SS and +0.9 ps of hold at FF. The ninth pass's flat miss
  at that slice input (-15.3 ps, while sign-off passed) lies within this
  gap. The slew at the slice pins (``runs/pass09_top_vt_swap.rst``) is the
  other cause named there, and the two were not separated.
- Chip integration would read the same optimism from the top's views: up to
  53 ps of setup and 51 ps of hold at the symbol inputs at SS, and 26 ps of
  hold after the symbol outputs. Until the views are mended, these are the
  margins to hold at the block's ports.

Not done
--------

Views whose check arcs carry the derate, for example the view's scalar
constraints corrected from the netlist side's derated timing, and a separate
early view of the output arcs. A change to the slice's views would run every
top stage again.
