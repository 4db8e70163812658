Fourth pass: the top's clock wires on M2 and M3
===============================================

The top's stages from floorplan to detailed route ran in the fourth pass's
first clone (from e0d4612) on the views of the first fourth-pass slice,
whose ECO had lost part of its wiring (``runs/pass04_slice.rst``). The
rebuilt slice's views replaced them after the top's global route, so the
finish, GDS and sign-off read those of the signed-off slice. Its abstract is
the same file.

Floorplan and clock tree
------------------------

The floorplan has 34 TIEHI and 23 TIELO cells, one a constant load, and the
buffer that u_coef put on a tie net was removed (u_coef/_3208_). After the
clock tree: setup -13.3 ps (TNS -47.1 ps), hold +10.0 ps, 159,664 um2 with
the slices (72%). The balance step took clk_sym's sinks from 656.4-885.3 ps
to 778.9-886.8 ps at SS with 191 buffers, and clk_fab's from 313.0-485.0 ps
to 341.3-489.6 ps with 9.

Global route
------------

0 overflow after 50 congestion rounds, 1,493 mm. On the first route the
clk_sym registers spread from 507.3 to 1,328.5 ps, with the u_framing and
sym_reset registers at 1,328 ps against a port-register mean of 879.8 ps
(100 of 2,053 port registers beyond 45 ps). The repeater step of
``flow/jtr_top/global_route.tcl`` (187aa0b) found no clock net that crosses
a slice within its row. The late leaf's net runs from the spine (wire31750 at
408.7, 179.6 um) to the column channel at (334.2, 244.9 um), which no slice
lies across.

The first repair found 1,805 slew violations (40% margin) and put in 2,060
buffers. Timing repair then met -540 ps setup and -381 ps hold, and the
stage (99 minutes) ended at setup -362.6 ps (TNS -271 ns) and hold
-214.4 ps, against -95.3 ps and -83.3 ps in the third pass, with 129 delay
cells from add_hold_cells, and many paths were left with hold repair's
delay cells. The worst, u_fit/fit_scaled[14] to u_fit/product_high_high[16],
is launched at 1,269 ps and captured at 813 ps, and carries two HB4 cells.

A script over the database's guides read the clock nets' layers. Of
38,638 um of clock guides, 16,149 um lie on M2 and M3, although
``flow/settings.tcl`` sets the clock layers to M4-M8 for the router (net31766
has 143 um on M3, net31762 129 um). The tree stage estimates every clock
wire on M5 (``set_wire_rc -clock -layer M5``), which is why it sees the tree
balanced and the global route does not. This is the cause behind the top's
clock, hold and setup misses of both the third and fourth passes. The
repeater step answered only the geometry of the third pass.

A scratch first route of the same tree database with ``global_route
-resistance_aware`` (3 threads, 36 minutes, 0 overflow, 1,438 mm) laid 12.3
of 40.5 mm of clock guides on M2 and M3, and kept clk_sym's sinks within
448.4 to 824.0 ps at SS (u_framing/strobe_west at 852 ps, from 1,328), with
setup -46.5 ps and hold -0.8 ps before any repair. 544df69 routes the top
again in that mode after its first route.

Detailed route and finish
-------------------------

14,399 violations after the first iteration, then 1,117, 455, 8 and 0
after the fifth; 67 minutes (90 in the third pass, whose six M6 shorts held
it to 64 iterations), 1,374 mm. The M6 and M7 blockages over the gcells that
a slice edge cuts left the router no short to clear. The finish (extracted,
with the rebuilt slice's views) read setup -412.3 ps (TNS -400 ns) and hold
-243.4 ps (TNS -5.5 ns).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area with the slices (um2), utilization
   * - clock tree
     - -13.3
     - -47.1
     - +10.0
     - not routed
     - not routed
     - 159,664, 72%
   * - global route
     - -362.6
     - -271,000
     - -214.4
     - 0
     - not routed
     - not recorded
   * - scratch: resistance-aware first route, before repair
     - -46.5
     - not recorded
     - -0.8
     - 0
     - not routed
     - not recorded
   * - detailed route, finish (extracted)
     - -412.3
     - -400,000
     - -243.4
     - not recorded
     - 0
     - not recorded

Sign-off
--------

``make signoff`` runs the top's sign-off only when every step before it
passed, and the slice's first run had failed, so the top's run was started
by hand at 4afe843 with the rebuilt slice's views, GDS and passing sign-off
report in the build folder. It did not end in the pass, so
``runs/signoff.csv`` kept the second pass's top figures.

- pass: lock, size, design, placement, crossings, grid, bench, macros,
  coverage, parasitics, corners, lvs, exceptions, sdc, routing (no short)
  and mutants.
- fail on one defect: structure (``undriven:
  u_valid_delay.strobe_line[50]$_SDFF_PP0_.CLK``), equiv (that register's
  clock differs from the synthesized netlist's), constrained (that register
  is clocked in no mode) and gatesim (``sym_out_strobe is 0 in cycle 402,
  expected 1`` in every run of the final netlist). power and ir stopped on
  ``the workload test=workload fails on the final netlist`` and gave no
  figure. The tree builder's latency balancing had left that pin on no
  net::

    [WARNING CTS-0179] No paths found for pin u_valid_delay/strobe_line\[50\]$_SDFF_PP0_/CLK

  6d7c1ee joins such a pin to the leaf net of its nearest register of the
  same clock. A scratch rerun of the tree stage on the fourth top's placed
  database met the same warning and joined the pin to
  clknet_leaf_72_clk_sym_regs.
- rtl fails: besides strobe_line[50]'s clock, 2 of 6,534 registers' next
  states differ (u_regs_fab.hreadyout_q and hresp_q). The detector's array
  rows, 443 next states in the third pass, now pair by name. Yosys had
  re-encoded the port's state machine one-hot and kept a binary copy of the
  old state on three unnamed flops, equal in function by a scratch induction
  proof. 4eccd7e keeps the state machine in its RTL encoding.
- open: slack (setup -412.3 ps at SS on 2,037 endpoints, hold -85.8 ps at SS
  and -215.0 ps at FF), electrical (11 pins at SS, the clk_sym_regs leaf
  buffers' inputs at 1.361 ns), clocks (395 of 2,055 port registers over the
  45 ps window at SS, u_framing/pilot at 1.313 ns against a mean of
  0.770 ns, and 195.3 ps of clock slew at sym_out_data[1023] at TT).
- drc had not ended when the session ended.

Own checks
----------

SLVT 13.7% slice, 10.7% top, 13.4% block (613,999 cells with the eight
slices); slice utilization 52.8%; the six plain channels at most 12 um;
latency 111 cycles; idle standard-cell power 1.2% of full load (top 4.8%,
slices 0.6%); clock-pin slew not applicable. Scan shift at the top fails on
chain 5 of 8 (``u_valid_delay/strobe_line[50]$_SDFF_PP0_ changes from
clk_sym to no clock``), and the other seven chains shift.

Flat timing fails: func and idle setup -415.9 ps at SS, hold -85.8 ps at SS
and -240.9 ps at FF; shift hold -322.4 ps at SS from rst_fab_n into the
removal check of u_fab_reset_sym_sync's second stage, a path that the slack
check's shift items list too. dfae7d0 takes that removal check out of shift
with its ground. Under the new exemption the fourth netlists' shift figures
read -177.6 ps at SS and -258.4 ps at FF (rst_sym_n to sym_reset's D pin the
worst), which c53b1e3 answers.

Not done
--------

- The top was not built again with the resistance-aware route (544df69) and
  the clock-pin guard (6d7c1ee) in this pass. Both were tried on the fourth
  top's databases in scratch sessions only.
- ``make`` at the last commit of the pass rebuilds the top from its
  floorplan, and reruns the slice's GDS stage, since ``flow/def_paths.py``
  changed after it ran (fa363f7: edits at both ends of one path statement
  are now applied from its end; its copy of the signed-off slice's DEF is
  the same file as before).
