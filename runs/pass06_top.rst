Sixth pass: column channels blocked, lanes on detours
=====================================================

The sixth pass built the top again from its floorplan, in a clone at
47bf369 with the column-channel change below (f83a110), the date-free GDS
(40263e7) and the shift constraints of c53b1e3, so that its files were those
of f83a110, on the signed-off slice. It is the first top built with the
port's state machine in its RTL encoding (4eccd7e, 6,468 flops).

Column channels
---------------

In the fifth pass the middle column channel had no blockage, and global
placement put 3,978 cells there (933 beside the south row, 3,045 beside the
north row), against 139 in the two outer channels under their soft
blockages. Every channel now has a blockage over both slice rows.

Hard blockages came first. Global placement kept out of them (3 cells in the
middle channel), but electrical repair after placement put wire and
placement buffers on the Steiner points of long nets inside them, and the
legalizer could not move a cell out of the middle of a 12 um channel within
its reach of 500 sites and 100 rows::

  [INFO DPL-0034] Detailed placement failed on the following 90 instances:
  [ERROR DPL-0036] Detailed placement failed.

The blockages are therefore soft, as the outer ones were, and the tree
stage's move of cells to the channel ends now covers all three channels.
After detailed placement 557 cells stood in the channels (218 in the middle
one), and the tree stage moved all 557 to the channel ends.

Global route
------------

.. list-table::
   :header-rows: 1

   * - step
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - clock tree (estimate)
     - -82.8
     - +9.5
     - TNS -1,537.6 ps; u_regs_sym/gain[1] (clock 936.1 ps) to
       u_fit/product_high_low[19] (753.2 ps); no pin left on no net
   * - first global route
     - not recorded
     - not recorded
     - 0 overflow, 1,505.5 mm, 25.9 minutes; clk_sym sinks 493.5 to
       1,892.5 ps, 5 of 2,053 port registers beyond 45.45 ps (mean
       853.8 ps)
   * - resistance-aware route
     - not recorded
     - not recorded
     - 0 overflow, 1,414.2 mm, 28.6 minutes; clk_sym sinks 429.7 to
       847.4 ps, 6 of 2,053 beyond (mean 759.1 ps, u_framing and
       u_valid_delay's port registers at 838.9 to 843.5 ps); clk_fab 268.7
       to 414.5 ps, 0 of 86 beyond; no clock net across a slice
   * - first repair (electrical)
     - -1,017.1
     - not read
     - 1,517 slew misses, 1,551 buffers in 1,248 nets; setup read at the
       start of timing repair, at gen_slice[3]'s in_data[31]
   * - timing repair
     - -950.0
     - +8 (margin)
     - 1,111 hold endpoints, 1,117 hold buffers; 90 endpoints still
       missing setup
   * - last repair, after the incremental route
     - -161.4
     - +8.2
     - 59 slew misses, 108 buffers; 50 endpoints missing setup
       (sym_out_data[22] the worst), 52 hold buffers
   * - end of stage, after the last incremental route
     - -418.0
     - +7.4
     - TNS -3,931.6 ps, 0 overflow in every incremental route, 122
       minutes; 160,162 um2 with the slices, 72%

Every incremental route ended, among them the one that stopped the fifth
pass. Setup is the miss. The worst path at the end of the stage runs from
the west input register west_data[419] to slice 3's in_data[35] (at
x = 516.7 um), through six buffers::

  rebuffer40722  (86.2, 312.7)   north data channel     guides 157.9 um
  place24565     (216.9, 313.5)  north data channel     guides 107.2 um
  wire40674      (178.8, 267.3)  column channel 0       guides 142.5 um
  wire40673      (228.7, 180.4)  spine                  guides 157.9 um
  wire40672      (330.1, 180.4)  spine                  guides 507.9 um
  place24563     (445.2, 313.7)  north data channel     522.6 ps

The lane leaves the north data channel, runs down the first column channel
to the spine, along the spine, and back up the middle channel. The first
route detoured it out of the data channel, the electrical repair on
global-route wires then put its wire buffers along the detour (one of them
in a column channel, under the soft blockage), and the net from wire40672 to
place24563 ended with 507.9 um of guides for 248 um between its pins. A
scratch session on the same tree database (resistance-aware route, then the
stage's first electrical repair) read -65.7 ps setup and -75.0 ps hold
before the repair and -521.4 ps after it, the worst being the same kind of
net on slice 0's way out to the sym_out_data registers (wire32018 to
wire32017, 440.9 ps). The north data channel is 24.96 um high and carries
every lane of the north row to and from the side margins, so the router
spills lanes into the spine, and the repair on those wires makes them
worse.

Detailed route
--------------

Detailed routing was started with that miss, since the session had no time
for another global-route stage, so that the whole sign-off could run on a
routed top. It took 77.4 minutes on eight threads (1,322 mm of wire) and
ended with six shorts on one net, gen_slice[7].right_in[2], the ring link
from slice 7 to slice 0 along the west margin::

  Short  inst:gen_slice[7].u_slice  (21.840, 143.568) on M4, M5 and M6
  Short  inst:gen_slice[0].u_slice  (21.840, 191.856) on M4, M5 and M6

Each is a via stack from M4 to M6 that stands 0.2 um inside a slice's west
edge (the slices start at x = 21.648 um), at the pin of the link on each
slice. The fourth pass routed with no violation. The top has no ECO stage to
reroute the net, so the shorts stand in the sign-off below. The finish read
setup -191.1 ps (TNS -2.22 ns) and hold -47.2 ps (TNS -0.75 ns).

Sign-off
--------

The whole run with ``--record`` (eight threads, an hour, most of it drc's
3,581 s, recorded at ea9fe59) reads SIGNOFF FAIL.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, placement, design, grid, parasitics, corners,
       crossings, macros, bench, coverage, power, lvs, exceptions, sdc, ir,
       mutants, levels, goals, faults, drc (on 463 of the die's 2,312
       windows)
     - pass
   * - structure, equiv, rtl, constrained, gatesim
     - fail only on their pending rows, which the fourth pass's unclocked
       register and re-encoded state machine had called for ("nothing
       fails under the pending row: remove the row"). The rows went, and a
       second run of every check but drc, routing and mutants on the same
       layout (``--only``) passed all five
   * - slack
     - open: setup -191.1 ps at SS on 43 endpoints, hold -21.3 ps at SS,
       -3.7 ps at FF
   * - clocks
     - open: 8 of 2,055 port registers beyond 45.45 ps at SS (395 in the
       fourth pass), 4 clock pins over 60 ps of slew at TT
   * - electrical
     - open: 24 pins over 0.32 ns at SS, test_mode's net at 1.558 ns
   * - routing
     - fail: the six shorts of gen_slice[7].right_in[2] (a pending row
       since)

Whether one of drc's 463 windows covers the shorts at the slices' west
edge, which the routing check finds, was not read.

The port's state machine in its RTL encoding and the clock-pin guard (which
found no pin to join) make rtl, equiv, structure, constrained and gatesim
pass in substance, and with them power and ir, whose workload had failed on
the fourth top's netlist.

The electrical miss is test_mode's net. Every mode holds it constant and
repair leaves a constant net alone, so nothing buffered its 130 um run from
wire33163 at the spine's north edge up the middle column channel to the
bypass gates of the three reset synchronizers. The global-route stage frees
scan_en for its electrical repair, and test_mode needs the same.

The IR map (``runs/top_ir_vdd_sixth.png``) puts the worst VDD drop at the
centres of slices 4 and 7 (9.19 and 9.06 mV, each slice at its own
33.01 mW) and at wire33260, a wire buffer that the stage's repair left in
the middle column channel (8.95 mV). VSS reads 8.86 mV at the same buffer.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area with the slices (um2), utilization
   * - clock tree (estimate)
     - -82.8
     - -1,537.6
     - +9.5
     - not routed
     - not routed
     - not recorded
   * - global route
     - -418.0
     - -3,931.6
     - +7.4
     - 0
     - not routed
     - 160,162, 72%
   * - detailed route, finish (extracted)
     - -191.1
     - -2,220.6
     - -47.2
     - not recorded
     - 6 shorts
     - not recorded
   * - sign-off, SS (func)
     - -191.1
     - -2,112
     - -21.3
     - not recorded
     - routing: 6 shorts; drc passes
     - not recorded

Own checks
----------

SLVT 13.7% slice, 12.3% top, 13.6% block; slice utilization 52.8%; the six
plain channels at most 12 um; latency 111 cycles; idle standard-cell power
1.2% of full load (top 4.5%); clock-pin slew not applicable; scan shift
passes through every chain at both levels (top with its slices: 50,892
flops); the four grounds of the shift exemptions pass. Flat timing fails:
func and idle setup -210.3 ps at SS, hold -16.8 ps at SS and -3.7 ps at FF;
shift hold -16.8 ps at SS and -9.8 ps at FF, rst_fab_n into the first stage
of u_regs_fab's acknowledge synchronizers.

Not done
--------

- No ECO: the top had no routed ECO stage, so the hold misses of a few ps,
  the shorts and test_mode's slew stand as routed.
- The lanes' detours are diagnosed, not fixed. The global-route stage's
  electrical repair must keep the lanes' straight course (or the north data
  channel needs more room), and test_mode must be freed for that repair as
  scan_en is.
- ``make signoff`` had still not run end to end at one commit. The slice
  comes from the fourth pass's stages, the top from this pass's clone.
