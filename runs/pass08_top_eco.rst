Eighth pass: third and fourth ECO rounds on the top
===================================================

The eighth pass adds a third and a fourth round to the top's ECO
(``flow/jtr_top/eco.tcl`` and ``flow/jtr_top/eco.sh``, four rounds since
0b65c66). Both ran in the seventh pass's clone on that pass's second-round
database (kept as ``eco_2.odb``), each in a session of its own on twelve
threads. The finish, the GDS and the sign-off ran on the fourth round's
database, and the stage's stamp was written from the inputs and command line
that ``make`` reads, as in the seventh pass. Rounds one and two are
unchanged. The third round ran with the text of ``repeat_slow_wires``
before the fourth round's edit, which moved its repeater loop into
``repeat_to_load`` and rewords its log lines. The repeaters that it places
are the same.

What the clock tree did to u_fit
--------------------------------

The seventh top missed setup by 106.6 ps on 31 of u_fit's product
registers, every one launched by a gain register of u_regs_sym. The clock
paths on the seventh top's extracted wires (SS, late arrival) show why:

- The register bank's tree (clk_sym_regs) hangs behind eleven delay buffers
  (delaybuf_11 to delaybuf_21, 275 ps) near the spine's foot, then runs east
  to clkbuf_regs_0 at (491.5, 245.7) um and back west to the north branch at
  (346.6, 180.4) um. Its leaves are clocked 824 to 910 ps after the edge,
  against 650 to 735 ps for the datapath's.
- The north leaves lie 150 um above their branch buffer. The trunk buffer
  wire33263 drives twenty loads over that span, and the nine gain registers
  that the first two rounds lifted onto its net read 192 to 197 ps of edge
  at SS (188.4 ps at TT, the clocks miss).
- gain[1] launched at 829.3 ps against product_high_low[20] captured at
  650.1 ps (early, with the derate). The multiplier itself fits the period.

Moving the whole register tree earlier would have broken the bank's own
inputs (bist_busy had 90.2 ps of setup) and moved two groups of port
registers (u_framing's input registers and u_valid_delay's output pair) out
of sign-off's window, so the third round gives only the late launch
registers a branch of their own.

The third round
---------------

- Late captures: a register whose input has under 20 ps of setup slack,
  whose outputs keep over 60 ps and whose data input keeps over 60 ps of
  hold goes behind a BUFx4 of its own on its leaf's net (about 25 ps later):
  46 registers, 33 of u_fit and 13 of u_detector, on 19 buffers. Port
  registers stay. A first start without that rule moved sym_out_data[2], [5]
  and [107], and sym_out_data[5] was already 28 ps after the mean at SS, so
  that start was stopped in detailed routing and the rule added.
- Early branch: the launch registers taken by start point (output slack
  under 20 ps and clocked at least 50 ps after the worst path's capture
  register), and every register whose clock pin reads over 60 ps of edge at
  SS: the sixteen gain registers and pilots[34] and [66]. The branch starts
  at the deepest net of their clock path that reaches them by the target
  (each register's arrival plus its worst output slack, the earliest less
  20 ps) at 0.47 ps a micron and 30 ps for the leaf, here clk_sym_regs at
  538.9 ps. It has four BUFx16f, the first at clkbuf_regs_0 so that the
  tapped net carries only a stub, and the leaf at the registers' centre
  (324.2, 325.1) um. The rate came from a scratch session on placement
  estimates, where the branch reached the gain registers 55 ps before the
  product registers.
- Slow wires: each cell input over 0.32 ns at SS whose driver lies over
  100 um away gets BUFx12f repeaters along the shortest clear course: the 17
  pins of the seventh pass, 24 repeaters.
- Sizing found nothing to do, and hold repair added 90 and then 4 delay
  cells. The branch's new nets read as bare pins in the session, so the gain
  and pilots registers' scan links and u_fit's short product paths read up
  to 265 ps short of hold, more than they are.
- 244 nets changed, and the whole top routed again in 60.5 minutes with no
  violation.

After the third round the misses left were the hold cells' own doing. The
products' inputs (product_low_high[20] and [19], product_low_low[17]) had
two delay cells each (160 ps at SS) for the short paths from the gain
registers, and the long paths from fit_scaled then missed by 17.4 ps while
hold kept 74.2 ps. ``add_hold_cells`` leaves an endpoint alone under 60 ps
of setup slack, but judges that before each cell, and each cell costs
80 ps.

A run of slack, clocks and electrical alone on the third round's layout
(``--only``, in ``build/signoff-r3`` of the clone):

- clocks pass in every mode and corner: no port register beyond the window
  (the reset synchronizer's first stage the nearest, 43.0 ps of 45.45 ps at
  SS), no register clock pin over 60 ps at TT (48.9 ps at
  scan_lockup_0_clk_fab). The run fails only because the pending row for
  clocks no longer has a miss under it, and the row is removed.
- slack: setup -17.4 ps at SS in func and idle on 4 endpoints (42.4 ps in
  all), u_fit/fit_scaled[8] to product_low_high[20]; setup met at TT and FF;
  hold met at SS (+12.0 ps), TT (+9.7 ps) and FF (+1.5 ps).
- electrical: one pin over 0.32 ns, wire32399/A at 0.337 ns at SS.

The fourth round
----------------

- Hold cells in setup's way: on each endpoint under 10 ps of setup slack,
  the ECO's delay cells come off one by one from the endpoint back, while
  its hold slack less their delays at the fast corner stays over 20 ps: one
  cell each at product_low_high[20] and [19], product_low_low[17] and
  product_high_high[19].
- Slow links: a slice input ending a path under 10 ps of setup slack whose
  driver lies over 100 um away gets repeaters: slice 2's scan_in[5] and
  scan_in[0] and slice 3's in_data[102], one BUFx12f each.
- Slow wires as in the third round: wire32399/A.
- Sizing resized three cells (two threshold swaps) and hold repair added
  four delay cells. 28 nets changed, and the whole top routed again in 53.1
  minutes with no violation.

The one miss left is a clock-gating check: sym_reset, on a leaf of the
register bank's tree, clocked 912.8 ps after the edge at SS, to the datapath
gate's enable, whose clock pin is reached at 242.7 ps. In the seventh pass
sym_reset was clocked at 904.1 ps. The bank's whole tree came about 9 ps
later. The early branch's first buffer on its root net is the only load
added there, so it is most likely the cause, though no run separated it.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - DRC
     - area with the slices (um2), utilization
   * - seventh pass, finish (extracted)
     - -106.6
     - -1,382.9
     - -4.0
     - 0
     - 160,181, 72%
   * - ECO round three (extracted)
     - -17.4
     - -42.4
     - +1.5
     - 0
     - 160,200, 72%
   * - ECO round four, finish (extracted)
     - -0.2
     - -0.2
     - +4.5
     - 0
     - 160,201, 72%
   * - sign-off (func)
     - -0.219 (SS)
     - -0.219 (SS)
     - +9.5 (SS), +4.5 (FF)
     - routing and drc pass
     - not recorded
   * - flat timing (func, own check)
     - -33.9 (SS)
     - not recorded
     - +9.5 (SS), +0.9 (FF)
     - not recorded
     - not recorded

Sign-off
--------

The whole run with ``--record`` (ten threads, 61 minutes, recorded at
af5710d) ends SIGNOFF OPEN: 29 checks pass and slack is open; frozen,
antenna, rebuilt and record do not apply.

- pass: lock, size (39,637 cells), design, structure, placement, grid,
  macros, bench, coverage, crossings, equiv, power (301.1 mW), parasitics,
  electrical, corners, gatesim, rtl, mutants, lvs, ir (1.313% VDD, 1.266%
  VSS), clocks (the port-register window's nearest register 42.7 of
  45.45 ps from the mean at SS, the reset synchronizer's first stage;
  clock-pin slew 49.1 ps at TT), exceptions, constrained, sdc, routing (0
  violations, 0 opens), drc, levels, goals, faults.
- open: slack, setup -0.219 ps at SS in func and idle on 1 of 15,574
  endpoints, the clock-gating check from sym_reset to
  u_datapath_gate/u_cell/ENA. Setup met at TT and FF, and hold met at SS
  (+9.5 ps), TT (+11.3 ps) and FF (+4.5 ps).

Against the seventh pass, clocks and electrical now pass (17 pins over the
slew limit before), and the setup miss went from -106.6 ps on 31 endpoints
to -0.219 ps on one.

Own checks
----------

SLVT 13.7% slice, 12.9% top, 13.6% block; slice utilization 52.8%; the six
plain channels at 11.976 um; latency 111 cycles; idle standard-cell power
1.2% of full load (top 4.6%); clock-pin slew not applicable; the shift
exemption, the reset bypass and the shift reset capture checks pass; scan
shift passes through every chain at both levels (top with its slices: 8
chains, 50,892 flops).

Flat timing fails: func and idle setup -33.9 ps at SS on 5 endpoints, all
inside slices 3 and 5 behind their data inputs (west_data[485] to slice 3's
row_q[101] the worst); setup +130.9 ps at FF; hold +9.5 ps at SS and
+0.9 ps at FF; shift setup +3,377.3 ps, hold as in func. Sign-off, which
times the slices by their Liberty views, passes these inputs. On the worst
path the top's lane runs through four BUFx3 hops (62 to 122 ps each) and an
INVx2 (83 ps) into the slice, whose first input delay cell then takes 173 ps
against 77 ps for the next one on the same path. The slice view's figure for
this input was not read, so how far the view is from flat timing here was
not known. These paths do not fail in the hierarchical timing that the ECO
reads, so no round replanned them.

Not done
--------

- The gating check from sym_reset misses by 0.219 ps. Two ways out were not
  tried: sym_reset on a leaf of its own nearer the root of the bank's tree,
  or the early branch tapped below clkbuf_regs_0 with its own buffer. A
  threshold swap of the datapath gate's clock buffer (gate_delay_0, SLVT to
  LVT, no routing change) was read in a scratch session on the final
  database. The gate check rose to +3.5 ps, but slice 3's in_data[102] fell
  to -2.1 ps, so it was not taken.
- The ECO's lane replan reads the hierarchical timing only. The lasting fix
  of the flat misses is the lanes' electrical repair on their straight
  course in the global-route stage, listed since the seventh pass.
- Weaknesses of the new rounds: the early branch's rate (0.47 ps a micron,
  30 ps a leaf) comes from one scratch measurement; the third round's hold
  repair read the branch as bare pins and over-repaired, which the fourth
  round partly undid; ``add_hold_cells`` judges its 60 ps setup guard
  before each cell, not after; ``duplicates --change`` pairs the repeater
  loop of ``repeat_to_load`` with the lane replan's, which built rounds one
  and two and is left as it ran; the clock edits still name instances of
  this routed top.
- ``make signoff`` had still not run end to end at one commit.
