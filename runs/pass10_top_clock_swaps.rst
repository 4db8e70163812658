Tenth pass: clock-edge swaps in the threshold-swap stage
========================================================

The tenth pass changes only the threshold-swap stage (93153da). After its
swaps on the data paths, the flat step moves the clock edges of the flat
paths that still miss, by giving clock buffers on them their other threshold
twin. The ECO rounds were not run again. The stage ran in the build clone on
the fourth ECO round's database, whose stamp is current, on eight threads in
12.9 minutes, and the finish (1.3 minutes), the GDS (0.6 minutes), the
sign-off and the own checks followed, all on the files of 93153da. The
layout is the one signed off and handed off.

Why the clock edges
-------------------

After the ninth pass every top cell on the data part of the two flat misses
was SLVT already (``runs/pass09_top_vt_swap.rst``). A scratch session on the
ninth netlists (flat, func, SS) timed clock-buffer swaps by hand. The launch
leaf of west_data[450] (``clkbuf_leaf_246_clk_datapath``) to SLVT took slice
3's row_q[66] from -15.3 to -7.4 ps, and slower capture-side buffers above
slice 3 took it further, while the flat hold at FF stayed at +0.9 ps. Such a
swap keeps the cell's outline and pins, so the stage still routes nothing.
The flow reads only the kit's LVT and SLVT cells, so an SLVT clock buffer
can be made slower (LVT) and an LVT one faster (SLVT).

The new step
------------

- Flat, func, SS, after the data passes (unchanged: 141 swaps, -33.9 to
  -15.3 ps): for each path within 5 ps, the top's buffers and inverters on
  the capture clock's own part of the tree (not shared with the launch
  clock) get their LVT twin, and those on the launch clock's own part their
  SLVT twin, one at a time, nearest the registers first.
- A swap stays only if the path gains, the worst setup slack does not fall,
  no more paths end within 5 ps, the worst hold slack at SS stays at the
  4 ps guard (or within 0.1 ps of where it was, if it was below), and no
  port register ends more than 44 ps from its clock's mean arrival and
  farther than it was. Sign-off's window is 45.45 ps, 5% of the period. The
  port registers are the flow's own list (``port_register_ids`` in
  ``flow/cell_edits.tcl``), written by the extract step.
- The apply step (the top's own timing, both corners) now refuses the flat
  swaps if they take the top's worst setup below where it was (or below 0),
  or its worst hold below the guard. Its bad case in ``make
  check-own-bad`` (five clock buffers above slices 2 to 5 to SLVT,
  ``tests/cases/vt_flat_swaps_early_capture.txt``) was run on the ECO
  database and caught: "the flat step's swaps take the top's setup from
  -0.2 to -15.3 ps".
- The check step is unchanged but for the same 0.1 ps step on a hold slack
  already under the guard.

The first run of the new step was refused by the check step::

  VT FAIL check func fast: the swaps take hold from 0.9 to 0.9 ps

and the same in shift. The worst flat hold at FF (+0.9 ps, slice 4's own
scan path into u_spline's clamp register) fell by less than 0.1 ps, which the
check, reading any fall as a loss, did not allow. The likely cause, not
measured, is the slew that the capture-side swaps above slices 2 to 5 bring
into those slices' trees. That run also kept every port register nearer its
mean, which left slice 3's row_q[66] at -5.9 ps. The 44 ps window replaced
that rule.

Swaps kept
----------

From the stage's log (``VT clock:`` lines), each with the path that it was
tried for:

.. list-table::
   :header-rows: 1

   * - buffer
     - to
     - clock pins below
     - path, slack before and after (flat, SS)
   * - wire33261 (slices 3 and 4)
     - BUFx16f LVT
     - 2
     - west_data[450] to slice 3's row_q[66], -15.3 to -9.6 ps
   * - max_length33262 (slices 2 to 5)
     - BUFx16f LVT
     - 4
     - the same, -9.6 to -5.9 ps
   * - clkbuf_leaf_246_clk_datapath (west_data[450]'s leaf)
     - BUFx8 SLVT
     - 9
     - the same, -5.9 to +2.0 ps
   * - clkbuf_1_1_0_clk_sym
     - BUFx12 LVT
     - 5,552
     - slice 0 to sym_out_data[2], -2.4 to +2.7 ps
   * - clock_balance_clk_sym_144 (slices 0 and 7)
     - BUFx4 SLVT
     - 2
     - the same, +2.7 to +10.1 ps
   * - clkbuf_0_clk_sym
     - BUFx12 LVT
     - 5,556
     - the datapath clock gate's enable, +4.9 to +10.9 ps
   * - delaybuf_10, 9 and 8 of clk_sym
     - BUFx12 SLVT
     - 2
     - slice 1 into slice 2's lock-up latch scan_lockup_7, 0.0 to +6.4 ps

The buffers above the west_data leaf (clkbuf_6_21__f_clk_datapath and up,
122 to 5,548 clock pins) were refused. Each took the port register
u_framing/pilot, 53.1 ps from the mean in the flow's list, farther out, or
took hold at SS down to +1.9 ps, or made the worst setup worse. The ninth
pass's leaf swap (clkbuf_leaf_33_clk_sym_regs) is not made this time,
because clkbuf_0_clk_sym's swap mended the same gating check first.

Figures
-------

- Flat, func, SS: -33.9 ps before the stage, -15.3 ps after the data swaps,
  0.0 ps after the clock swaps (slice 3's lock-up latch scan_lockup_6, a
  latch that borrows, as in the ninth pass); hold +9.5 ps.
- Top's own timing: setup -0.2 to +10.9 ps at SS and +163.7 to +169.2 ps at
  FF; hold +9.5 ps at SS and +4.5 ps at FF, before and after. No launch leaf
  was added, since the top's own timing had no miss left.
- Flat check: func at FF setup +130.9 to +136.6 ps, hold +0.9 ps before and
  after; shift at FF hold +0.9 ps before and after.
- 150 swaps in all (the ninth pass's 141 data swaps and 9 clock swaps).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - DRC
     - area with the slices (um2), utilization
   * - ECO round four, finish (eighth pass, extracted)
     - -0.2
     - -0.2
     - +4.5
     - 0
     - 160,201, 72%
   * - threshold swaps with clock edges, finish (extracted)
     - +10.9
     - 0.0
     - +4.5
     - 0
     - 160,201, 72%
   * - sign-off (func)
     - +10.9 (SS)
     - 0.0
     - +9.5 (SS), +4.5 (FF)
     - routing and drc pass
     - not recorded
   * - flat timing (func, own check)
     - 0.0 (SS, a borrowing latch; +1.9 at a flop)
     - not recorded
     - +9.5 (SS), +0.9 (FF)
     - not recorded
     - not recorded

Sign-off
--------

The whole run with ``--record`` (seven threads, 60 minutes, drc 3,602 s of
it, recorded at a79ed03) ends SIGNOFF PASS: 30 checks pass; frozen,
antenna, rebuilt and record do not apply.

- slack: setup +10.9 ps at SS (the datapath clock gate's enable from
  sym_reset), +123.9 ps at TT, +169.2 ps at FF; hold +9.5 ps at SS, +11.3 ps
  at TT, +4.5 ps at FF (u_fit's product_low_high[12] to [16]'s scan input),
  in func, idle and shift.
- clocks: the port-register window's nearest register 40.0 of 45.45 ps from
  the mean at SS (west_data[448] on the swapped leaf, early), 34.7 ps at TT
  and 35.9 ps at FF (the reset synchronizer's first stage, late); clock-pin
  slew 49.1 ps at TT.
- size 39,637 cells, power 301.1 mW, mutants 29 of 30 and 15 of 20, ir
  1.313% VDD at slice 4 and 1.266% VSS at wire33260, routing 0 violations
  and 0 opens of 64,197 nets.

Against the ninth pass, setup at SS went from +7.3 to +10.9 ps, hold at FF
from +4.2 to +4.5 ps, and power from 301.123 to 301.116 mW. The
port-register mean at SS moved from 708.1 to 718.8 ps, because the two
clk_sym buffers made LVT sit above the port registers.

Own checks
----------

Flat timing passes: func and idle setup 0.0 ps at SS (slice 3's lock-up
latch scan_lockup_6, which borrows; slice 3's row_q[66] from west_data[450]
at +1.9 ps is the tightest flop), +136.6 ps at FF; hold +9.5 ps at SS and
+0.9 ps at FF; shift setup +3,377.3 ps at SS and +3,649.9 ps at FF, hold as
in func. SLVT 13.7% slice, 13.1% top, 13.7% block; slice utilization 52.8%;
the six plain channels at 11.976 um; latency 111 cycles; idle standard-cell
power 1.2% of full load (top 4.6%, 5.2 mW against 111.6 mW); clock-pin slew
not applicable; the shift exemption, the reset bypass and the shift reset
capture checks pass; scan shift passes through every chain at both levels
(top with its slices: 8 chains, 50,892 flops). ``make check-own-bad`` ran on
these layouts, and every own check failed on its bad case (13 caught),
among them the stage's flat check ("VT FAIL check func fast: the swaps take
hold from 0.92 to -24.00 ps") and its apply step.

Not done
--------

- The flat margins are thin: +1.9 ps at slice 3's row_q[66] and 0.0 ps at a
  borrowing latch at SS, and +0.9 ps of hold at FF inside slice 4 (a path of
  the slice's own, whose own sign-off reads +4.8 ps). The stage stops a
  path's clock swaps once it meets the 5 ps margin, but every swap that
  would have taken row_q[66] past 2 ps was refused, most for the port
  register u_framing/pilot, which the flow's list puts 53.1 ps from the
  mean. Sign-off's list of port registers (2,055 on clk_sym) differs from
  the flow's (2,139 on both clocks), and sign-off's nearest is 40.0 ps, so
  that refusal is the flow's own caution, not a sign-off limit.
- The slew budget that both levels would share (``runs/pass09_top_vt_swap.rst``,
  Why the views pass these inputs) is still not built.
- The stage still swaps every LVT cell on each flat path within 5 ps on the
  data side (141 cells), not the fewest that would do.
- Two of the clock swaps reach most of the clock tree: clkbuf_0_clk_sym and
  clkbuf_1_1_0_clk_sym to LVT (5,556 and 5,552 clock pins). They move the
  whole symbol-clock tree about 10 ps later against the clock port, which
  the port timing and the window take in. They were kept because each
  passed every rule of the step.
- The step's hold rule reads SS only. FF hold is read by the check step
  afterwards, which would refuse the whole stage rather than a single swap.
