First layout of both levels
===========================

The slice and the top were taken from placement through clock tree, global
route, detailed route and a routed-database ECO to GDS with the stages in
``flow/``. Figures are from the flow's own reports at SS for setup and FF for
hold, with propagated clocks, 5% OCV and the locked uncertainty (commits as
given). The sign-off runs on these layouts are in ``runs/signoff.csv``.

Run table
---------

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - std cell and macro area (um2), utilization
   * - slice, placed (ideal clocks)
     - 0.0
     - 0.0
     - -13.9
     - 
     - 
     - 
   * - slice, clock tree
     - 0.0
     - 0.0
     - -55.5
     - 
     - 
     - 9,655, 49%
   * - slice, global route
     - -5.5
     - -5.9
     - -51.0
     - 0
     - 
     - 9,666, 49%
   * - slice, detailed route (extracted)
     - -6.5
     - 
     - -79.6
     - 
     - 0
     - 
   * - slice, ECO and route again (extracted)
     - -6.3
     - -8.4
     - +2.4
     - 0
     - 0
     - 9,668, 49%
   * - top, clock tree
     - -119.7
     - -20,213
     - -114.5
     - 
     - 
     - 171,039 with the slices, 77%

Slice: the bypass select on lane 3's C3
---------------------------------------

The first placement missed by 25.9 ps on lane 3's C3, behind the select that
gives slice 7 its right-hand symbol from the exchange register. The select
came after the alignment register and drove 32 bits into 16 constant
multiplies through two BUFx12f stages. It now sits ahead of that register,
on the neighbour input alone, which needs the same number of flops
(``rtl/jtr_exchange.sv``). The bench passed 16 of 16 afterwards, and the next
placement closed with 0.0 ps WNS and 0.0 ps TNS.

Clock nets buffered before the tree
-----------------------------------

The first repair pass runs before the constraints are read, so that the
scan enable gets a buffer tree. It also buffered the clock nets, and the
tree builder then found 60 small nets instead of one per clock::

  [INFO CTS-0011]  Clock net "net34793" for macros has 1 sinks.
  [INFO CTS-0011]  Clock net "net34793_regs" for registers has 63 sinks.

The clock ports' nets and the clock gates' outputs are now held out of that
pass (``flow/repair.tcl``). The slice tree then has one net below the gate
(6,140 sinks, 700 leaf buffers, depth 5 to 6) and one above it (41 sinks).

Slice clock tree and the entry latches
--------------------------------------

The four register-file clock pins were taken off their net for the build and
joined the leaf net of the nearest flop after it, 3.6 to 4.2 um away. The
registers' mean arrival then spread over 320 to 380 ps at SS. Hold repair
added 1,222 buffers and left the eight entry lock-up latches at -51 ps: each
takes ``scan_in`` straight from its port, with a 0 ps minimum input delay
against a latch clocked 41 ps after the mean. Repair does not add delay
there because the latch borrows time and its setup slack reads zero. Two
HB4xp67 cells ahead of the latch measured +23.5 ps on the clock-tree
database.

Detailed route and fill
-----------------------

The slice routed with no violations in 24 minutes on eight threads (292 mm
of wire, 628,529 vias). The first attempt then stopped in fill, which had no
SLVT filler, and the routed database was lost::

  [ERROR DPL-0050] No fillers for SLVTN.

Fill now takes both flavours, and the routed database is written ahead of
fill (``flow/detail_route.tcl``).

Routed ECO
----------

After extraction the slice missed setup by 6.5 ps on nine endpoints of the
spline's first Horner step, all from ``slice_index_q``, and hold by 79.6 ps
at the eight entry latches and 18.4 ps at ``pilot_q``. Three ways of
repairing it on the routed database failed before one worked:

- ``repair_timing`` with its default moves crashed in buffer removal, and
  without removal it stopped in buffering: ``[ERROR RSZ-0074] Failed to
  build tree from global routes``.
- The resizer's ``insert_buffer`` crashed on the routed nets. The delay cells
  are now placed and wired by database edits (``flow/cell_edits.tcl``).
- Routing only the 35 touched nets again on top of the old wiring ended with
  1,444,271 violations and broken connectivity.

The ECO stage (``flow/eco.tcl``) now resizes for setup (nine cells), adds
delay cells for hold (17), removes every signal wire and routes again from a
fresh global route. That took 33 minutes. The result has no routing
violations and closes hold (+2.4 ps), but the new wiring left setup at
-6.3 ps on the same ``slice_index_q`` paths, now with 83 ps of skew between
the ungated register (346 ps) and the gated Horner register (264 ps). These
paths start at a register that holds the slice's index, which the top ties
to a constant.

Top: global route
-----------------

A first global route of the top, on placement-based slice views, ended
with 36,775 overflow after three iterations and took 1.2 minutes for each
further one. Nearly all of it lay over the slices, where the router saw no
capacity at all. The router treats its top layer as blocked over a macro
whose layer below is blocked, so M7, the one layer the slices leave free,
was closed over them. With M8 named as a routing layer and covered by an
obstruction over the whole die (removed at hand-off), M3 overflow fell from
10,185 to 142 and the total to 24,992.

What remained was mostly east-west demand over the slices, from cells that
the placer had put in the column channels beside them: the inverters after
the west port registers, scan links and repair buffers. The two outer
column channels now hold a soft placement blockage beside each slice. A
first version with hard blockages failed detailed placement on 68 repair
buffers that stood inside them (``DPL-0036``).

Top: clock tree
---------------

The top's tree was built against the slices' routed views, which give an
insertion delay of 269 to 327 ps at SS. The tree then reached about 1 ns at
the ungated registers and 750 ps at the registers behind the datapath gate,
and setup repair stopped at -111 ps::

  u_detector/pass[0]$_SDFF_PP0_/CLK        1011.1  (ungated)
  u_detector/derotated_im[0][138]/CLK       750.6  (gated, next edge)
  slack                                    -119.7

The ungated registers, which the builder balanced with the slices' clock
pins and their insertion delay, landed about 260 ps after the registers
behind the datapath gate, whose branch starts at the gate's clock pin
(299 ps). The
``clk_fab`` tree spread 214 to 539 ps, which costs the AHB inputs 48 ps.
The tree has to be rebuilt before routing: a delay chain ahead of the
datapath gate's clock pin would move all 6,015 gated registers at once, and
the ``clk_fab`` tree needs the same balance. The top's global route of this
pass ran on this tree, with the soft column-channel blockages and the M8
obstruction, so its congestion figures still apply.

Clock tree after the first pass
-------------------------------

Two changes went into the clock tree stage after these runs, and were run
through the clock tree only. Each register file now has a buffer of its own
on its nearest flop's leaf, so its two clock pins no longer slow that leaf.
A buffer chain ahead of each clock gate's clock pin brings the mean arrival
of the gated registers to within 15 ps of the ungated ones at SS. The
figures after the clock tree stage, before and after:

.. list-table::
   :header-rows: 1

   * - level
     - gated and ungated means at SS (ps)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - slice, before
     - 327 and 346
     - 0.0
     - 0.0
     - -55.5
   * - slice, after one buffer
     - 353 and 346
     - 0.0
     - 0.0
     - -32.0
   * - top, before
     - 831 and 872
     - -119.7
     - -20,213
     - -114.5
   * - top, after one buffer
     - 864 and 872
     - -96.3
     - -27,696
     - -88.5

The means were close at both levels, so the top's misses lie in the spread
within its tree rather than between its branches, and remain the first
thing to fix there. The lock-up latches' delay cells now go in at global
route at both levels, ahead of detailed routing.

Second pass
===========

Both levels were built again from the committed flow of commit 5edb682: the
slice from its floorplan, the top from its floorplan on the second slice's
views. The figures below are the flow's own, as in the first pass; the
slice's sign-off figures are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - std cell and macro area (um2), utilization
   * - slice, clock tree
     - 0.0
     - 0.0
     - -43.5
     - 
     - 
     - 9,666, 49%
   * - slice, global route
     - 0.0
     - 0.0
     - +8.3
     - 0
     - 
     - 
   * - slice, detailed route (extracted)
     - 0.0
     - 
     - -1.8
     - 
     - 0
     - 
   * - slice, ECO and route again (extracted)
     - -9.9
     - -17.3
     - +0.2
     - 0
     - 0
     - 9,688, 49%
   * - top, clock tree
     - -29.3
     - -166.6
     - +9.8
     - 
     - 
     - 170,857 with the slices, 73%
   * - top, global route
     - -628.2
     - -4,865
     - +6.0
     - 0
     - 
     - 
   * - top, detailed route (extracted, final)
     - -389.1
     - -3,571
     - -28.1
     - 
     - 2
     - 171,081 with the slices, 73%

Top: the clock tree rebuilt
---------------------------

The first tree's registers spread by buffer count. Counting the drivers from
the clock port to each register of the first pass's tree at SS::

  ungated registers, 28 drivers   378 registers   829 to 855 ps
  ungated registers, 30 drivers   196 registers   924 to 969 ps
  gated registers,   22 drivers  3864 registers   825 to 923 ps
  gated registers,   23 drivers  1669 registers   886 to 992 ps

The extra drivers were the clock-net repair's buffers (``BUFx16f``,
``BUFx12f``) on wires of up to 230 um from the tree builder's taps, which
stand over the slices, out to clusters in the channels; each added about
50 ps. The tree builder placed a buffer every 40 um or so, which gave the
gated branch 12 to 13 levels and the whole tree about 870 ps of latency,
and the 5% OCV on that latency then cost up to 100 ps on paths between
branches.

Four trees were built on the first pass's placement, with a balance step
after each (``flow/jtr_top/clock_tree.tcl``) that puts buffers ahead of each
subtree whose latest register is early against a target near the latest
register of the whole tree, with a slice counted at its pin arrival plus
the insertion its view states:

.. list-table::
   :header-rows: 1

   * - tree
     - ``clk_sym`` registers at SS after the balance (ps)
     - setup and hold WNS before repair (ps)
   * - first pass's tree, balanced in three rounds
     - 969 to 1045 (the target rose each round)
     - -250.9 and -106.8
   * - buffers every 100 um
     - 706 to 799
     - -604.6 and -993.1 (the ``clk_fab`` lock-up latches, see below)
   * - buffers every 100 um, latches left to the builder
     - 706 to 799
     - -122.7 and -109.6
   * - buffers every 80 um, obstruction-aware, latches left to the builder
     - 594 to 762
     - -116.8 and -129.1

The second run showed that the top's ``clk_fab`` lock-up latches, which
stand at the west edge next to their chains' first symbol registers, are
300 to 640 um from any fabric register: hung on such a register's leaf,
they dragged it out there and the fabric registers reached 1,185 ps. A
latch further than 20 um from every flop of its clock now stays a sink of
the tree builder's (``flow/clock_tree.tcl``). The last set of options went
into the flow, and the balance's target is now fixed from the tree as built,
with the first round taking a buffer as 25 ps and later rounds the delay
that the buffers of the round before added (53 to 62 ps at the top).

On the second pass's placement and the second slice's views the tree
reached 690 to 862 ps at SS, and 795 to 857 ps after 203 balance buffers.
After the tree stage's repair the top misses setup by 29.3 ps and meets
hold by 9.8 ps, against -96.3 and -88.5 ps for the first pass's tree.

Top: channels sized from the congestion map
-------------------------------------------

A global route of the first pass's tree (five overflow iterations in each
of the router's rounds) ended with::

  M2   8918    M4   957    M6   4338    M3, M5, M7   423
  Total overflow 14636, 23 minutes

Of the 10,323 overflowing gcells, 9,681 were horizontal gcells with no
capacity, which lie over the slices. Sorted by where their nets' pins stand,
the overflow came from nets inside the spine (7,497), from buffers in the
outer column channels to port registers in a side margin (6,929), from the
data channels to the side margins (6,212), and from the middle channel into
the spine (5,177). The first class had found the 20 um spine full, the
second had lost their way out through a buffer that repair left in a
channel under its soft blockage (409 such cells), and the third had found
the 10 um margins full.

The spine grew to 30 um and the side margins to 19.92 um, which keeps the
outline at 2:1 (689.112 x 344.544 um), and the tree stage now moves each
movable cell in an outer column channel to the channel's nearer end before
the tree is built (442 cells in the second pass). The next global route,
on the trial placement, ended with no overflow after 16 iterations in 7
minutes; the second pass's ended with none too.

Global route: the entry latches' delay cells
--------------------------------------------

The first slice run of the second pass stopped in the global route stage::

  Signal 11 received
  grt::GlobalRouter::addDirtyNet(odb::dbNet*)
  dpl::Opendp::detailedPlacement(...)

The delay cells for the entry lock-up latches were made by database edits
after the router had finished and before ``global_route
-start_incremental``, so detailed placement moved cells on nets that the
router did not know. They are now made inside the incremental session, and
the stage ran through (16 delay cells, hold +8.3 ps).

Top: the fabric reset's crossing bound
--------------------------------------

After the new tree, the worst setup path at the tree stage ran from
``rst_fab_n`` to the symbol side's copy of the fabric reset, bounded by
``set_max_delay 909 -ignore_clock_latency``. Its input delay counts from
the fabric registers' mean arrival (560 ps), which the option does not
remove, so the port's arrival alone was 920 ps. The bound is now two symbol
periods, with the reason in ``flow/jtr_top/constraints.sdc``; the other
crossings keep one.

Top: long nets after global route
---------------------------------

Repair at global route left the top at -98.7 ps on the inputs of the east
slices (``gen_slice[4].u_slice/in_data[55]``): the symbol bits travel some
500 um from the west port registers to slices 3 and 4 in one cycle. The
stage's last incremental route, after the hold repair, then put a few
nets on long detours, so that the stage's own report ends at -628.2 ps on
one of them::

  place28076/Y (BUFx3_ASAP7_75t_L)     829.2 ps
  gen_slice[0].u_slice/out_data[9] to sym_out_data[9]

Top: detailed route and first sign-off
--------------------------------------

The top routed in 68.6 minutes on eight threads: 13,536 violations after
the first pass, 996 after the second, and 2 from the third on, which the
router's remaining iterations did not clear::

  violation type: Short  inst:gen_slice[1].u_slice  net:net37749  on Layer M6
  violation type: Short  inst:gen_slice[6].u_slice  net:net37536  on Layer M6

Both stand at x = 338.5 um, on the east edge of a slice in the second
column, where a top wire on M6 meets the slice's obstruction. The top hands
off its routed database without an ECO round, since each round routes the
whole top again.

Its first whole sign-off run (``runs/signoff.csv``, commit 5edb682) is
open on crossings, equiv, rtl, slack, clocks, electrical, routing and ir,
each with its figures in ``signoff/pending``. Every other check passes but
for the pending rows that only said that the top was not yet routed, which
went; drc ran on 483 of the die's 2,415 windows and took 55 minutes of the
run's 60. The worst setup path
is one of the detoured nets of the global route stage::

  place28076/Y (BUFx3_ASAP7_75t_L)      561.7 ps
  gen_slice[0].u_slice/out_data[9] to sym_out_data[9]   slack -389.1 ps

The worst hold miss is in shift: -376.7 ps on 231 endpoints, from the
fabric side's configuration word to the symbol side's copies
(``u_regs_fab/config_data[27]`` to ``u_regs_sym/pilots[59]``, a D pin). The
constraints exempt these crossings from hold only outside shift, where the
two clocks are one and the fabric tree runs some 490 ps ahead of the symbol
tree; the own flat timing reads the same figure.

Its unread AHB inputs (burst, protection, lock and ``ahb_htrans[0]``) are
now listed under ``[[allow]]``, and the top's power table no longer names a
register file, which only the slices hold: each slice counts with its own
run's 33.13 mW. A rerun of power and IR alone then gave 302.5 mW and::

  drop/VDD: 21.088 %  148 mV at wire31849 (601.398, 22.95)
  drop/VSS: 32.762 %  229 mV at wire32786 (422.658, 185.22)

The mean drop is 2.3 mV. The worst cells stand in the rows next to a
slice's south edge (y = 22.9 um below the south row, 185.2 um below the
north row), so those rows' rails are fed badly rather than the mesh being
weak (first map ``runs/top_ir_vdd.png``, before any repair).

Second slice
------------

The slice ran with the lock-up latches on the leaf of their nearest
ungated register, the register files on buffers of their own, the scan
enable repaired at global route and the delay cells made inside the
incremental route. Its sign-off (commit 5edb682, ``runs/signoff.csv``):

- slack: -9.9 ps on three endpoints from ``slice_index_q`` (-6.3 before).
  Detailed routing left setup at 0.0 and hold at -1.8 ps; the ECO's full
  reroute, which the hold miss called, cost the 9.9 ps.
- clocks: the entry latches sit 76 ps from the port registers' mean
  (94 before), on a leaf that their eight pins now slow to 64 ps of slew at
  TT (78 before, limit 60).
- electrical: 68 to 114 scan-enable pins at 0.35 to 0.37 ns (0.41 before,
  limit 0.32).
- ir: 0.76% VDD and 0.63% VSS (0.56% and 0.52% before), now at the
  north-east register file's own clock buffer, which stands at the register
  file's clock pins above the last M6 supply pin.
- rtl: passes; its pending row was removed.
- The clock tree stage needed 48 hold buffers, against 1,327 in the first
  pass.

What was not done in the second pass
------------------------------------

- No routed ECO at the top: its misses stand as listed in
  ``signoff/pending``.
- The top's IR: the edge rows' feed is not repaired.
- The slice keeps four open sign-off items (``signoff/pending``). Each
  would need the slice built again, and the top after it.
- The nearest-flop search in ``flow/clock_tree.tcl``, which appeared twice
  (before the tree for the latches, after it for the leaf), is one
  procedure since commit 456f026; the clock-tree stages of both levels,
  rerun in scratch sessions on their placed databases, gave logs and
  reports identical to 5edb682's. Not merged: the top's balance step builds
  its tree walk twice a round, once to measure the round and once to plan
  the next.

What was not done in the first pass
-----------------------------------

- The top has no routed database, no GDS and no sign-off run in this pass.
- The routed slice keeps five open sign-off items (``signoff/pending``).
  Their fixes are in the flow's clock tree (balance of the ungated branch,
  register-file pins on leaves of their own), in the repair of the scan
  enable, and in the slice's grid at its north edge.
- The own checks that need the final top (scan shift at the top, SLVT,
  channels, idle power, flat timing) have not run on final layouts.

Third pass
==========

Both levels were built from an empty build folder by ``make signoff`` in a
fresh clone, which runs the slice's sign-off beside the top's build. The run
started on commit 02e814a. Each fault that stopped it or would have stopped
it was fixed in a commit of its own, pulled into the clone before the stage
that it feeds, and the stages then ran on the committed files (a stage runs
again when its inputs' content changes):

- d860948, before the slice's global route: OpenSTA takes no slew limit on
  pins (``[ERROR STA-0100] unsupported object type Pin.`` in a scratch run
  of the stage on the second top's tree database), so the scan enable's
  tighter repair became a 25% slew margin on the whole repair;
- e440816, after the top's grid stage stopped: ``[ERROR PSM-0069] Check
  connectivity failed on VDD.`` at ``u_datapath_gate/u_cell``, whose row in
  the middle of the smaller die is flipped while the floorplan placed the
  gate upright, its VDD pin on the VSS rail. The gate now takes its row's
  orientation (a scratch floorplan and grid then connect every shape).
  ``make signoff`` was started again; it kept every slice stage, whose
  inputs had not changed, and ran the slice's sign-off again;
- f3c8c49, after the top's global route stopped (Top, below). From there
  the top's stages ran by their stage commands rather than by ``make``.

The slice's sign-off was then run once more at commit e93a92b, with the
crossing and comparison entries of the top's configuration, the new own
check and the pending list as committed; its figures are in
``runs/signoff.csv``. The top's sign-off ran at the same commit, on the
committed configuration with the bump table that ``make top-bumps`` wrote
from the new grid (357 VDD and 378 VSS points, committed since); its drc
and routing checks had not ended when this record was written.

Commits f3c8c49 and 9d343ee changed flow/cell_edits.tcl, which is an input
of the slice's stages from the clock tree on, after those stages had run. The
slice was not built again for them, so ``make`` at the last commit rebuilds
the slice from its clock tree. Their change is to the delay-cell step, which
in the slice's runs met only the entry latches (``grt_hold: 0 delay cells``
at global route, 9 in the ECO, all on scan_lockup pins); that the rebuild
gives the same slice is expected and not verified.

Changes and their grounds
-------------------------

- Slice outline (flow/jtr_slice/floorplan.tcl): 147.912 x 127.752 um, the
  core 145.746 x 125.55 um in whole sites and rows, which holds the second
  slice's 9,689 um2 of cells, taps and register files at 53% (specification,
  Slice size). The top's side margins go to 21.648 um, which keeps its
  outline at 2:1 (670.872 x 335.424 um). The last M6 supply strap of the
  slice now runs 0.3 um below its core's north edge.
- Entry lock-up latches on a feed of their own (flow/clock_tree.tcl, LOCK-UP
  LATCH FEED, switched on by flow/jtr_slice/clock_tree.tcl): one BUFx4 at the
  latches' centre, fed from the clock port's net through a chain of buffers
  sized to the port registers' mean arrival at SS. The port registers are
  found by tracing from the data ports through logic (619 in the slice;
  sign-off counts 633 port registers). In a
  scratch rerun of the clock-tree stage on the second slice's placed
  database the latches went from 49.4 ps to 336.5 ps against a 337.4 ps mean
  in two rounds (one buffer, then nine), and the stage's hold went from
  -43.5 ps, at an entry latch's D pin, to +0.4 ps.
- Scan enable repair at global route with a 25% slew margin (flow/
  global_route.tcl). A pin limit of 0.24 ns on the SE pins was the first
  try: OpenSTA takes slew limits on ports, clocks and the design only
  (``[ERROR STA-0100] unsupported object type Pin.``).
- A last electrical and timing repair after the global route's final
  incremental pass, routed in one more incremental round (flow/
  global_route.tcl). In a scratch rerun of the top's global-route stage on
  the second top's tree database, the round found 66 slew violations and 69
  failing endpoints; the stage ended at setup -93.2 ps and TNS -1,072 ps
  with hold +2.2 ps, against -628.2 ps, -4,865 ps and +6.0 ps, and the
  829 ps and 698 ps stages of the detoured nets were split. Its worst path
  is then gen_slice[0]'s out_data[101] to sym_out_data[101], about 820 ps of
  buffers and wire across the die.
- Top grid (flow/jtr_top/pdn.tcl): the slices' macro grid halo is 1 um,
  against the rows' 2 um. In the second top's grid the M5 strap at x =
  601 um stopped at y = 22.433 um, short of the VDD rail at 22.95 um of the
  row below the south-west slice, where the first map's worst VDD drop
  (21%) lay.
- Shift-mode hold exemption (flow/jtr_top/constraints.sdc, CROSSINGS): the
  paths from the configuration word into the symbol registers' D pins, and
  from the status word into the fabric registers' D pins, take no hold
  check in shift, where scan_en holds every scan flop on its scan input.
  ``make check-shift-exemption`` proves on the final top that every such D
  pin is on an SDFH cell whose SE follows scan_en through buffers (on the
  second top: 224 and 230 D pins; it fails on a copy with one SE pin moved
  to an undriven net).
- Sign-off configuration (signoff/jtr_top.toml): the bus reset's crossing
  entry names only its synchronizer into the symbol side, since the register
  port takes rst_fab_n as a synchronous input; the first slice's scan inputs
  are held at 0 in the functional comparison. Rerun alone on the second
  top, crossings and equiv pass (their only failures were the stale pending
  rows, since removed).
- ``make signoff`` runs the slice's sign-off on cores 8 to 14 while the top
  is built, and ``make top-bumps`` writes the bump table into the top's
  configuration (scripts/bump_table.py, which fails on a table or section
  it cannot find).

Slice
-----

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - std cell and macro area (um2), utilization
   * - slice, clock tree
     - 0.0
     - 0.0
     - -0.8
     - 
     - 
     - 9,636, 53%
   * - slice, global route
     - 0.0
     - 0.0
     - -0.5
     - 0
     - 
     - 9,667, 53%
   * - slice, detailed route (extracted)
     - 0.0
     - 
     - -32.7
     - 
     - 0
     - 
   * - slice, ECO and route again (extracted)
     - 0.0
     - 0.0
     - -1.9
     - 0
     - 0
     - 9,668, 53%

The latch feed took 10 buffers (latches at 336.2 ps against a port mean of
334.5 ps at the clock-tree stage). Detailed routing left hold at -32.7 ps over
both corners, and the eight entry latches 17.2 to 17.9 ps short at FF; the ECO put 9 delay cells in and routed
the slice again, after which two scan-input endpoints of the spline miss
hold by 1.9 ps. Wire 284.6 mm, 0 DRC. Sign-off (``runs/signoff.csv``): 21
checks pass, among them power (33.02 mW), drc, lvs, routing, crossings,
equiv and gatesim; open:

- slack: hold -1.9 ps at FF on two endpoints (setup meets);
- clocks: the entry latches 46.0 ps after the port registers' mean at SS
  (limit 45.45 ps; 76 ps in the second pass). At the clock-tree stage the
  latches and the port registers read 336 and 335 ps; routed, the tree
  reached the port registers 40 ps sooner (294.8 ps) and the feed chain
  hardly changed (340.8 ps), so the placement estimate of the tree's wires
  is the error;
- electrical: 15 to 21 SE pins at 0.332 to 0.360 ns (68 to 114 at up to
  0.37 ns before);
- ir: 0.502% VDD and 0.578% VSS at regfile_clock_buffer_1 (136.0, 125.0),
  beside the north-east register file, whose grid halo removes the core's M5
  strap pair at 136.5 um (the nearest are at 131.0 and 139.0 um); map
  ``runs/slice_ir_vdd_third.png``;
- rtl: 12 registers' next states differ and 7 RTL registers have no
  partner. The synthesized netlist is the same file, byte for byte, as the
  second pass's, on which rtl passed; equiv proves the final netlist equal
  to it. Synthesis names the rows of an unpacked array by their place in
  one vector (u_bist/check_background[0][0] to [0][8] for three rows of 3
  bits), which the comparison by name does not pair.

Own checks on the slice: utilization 52.8% (target 53%, within the 1-point
tolerance); scan shift through the 8 chains, 5,555 flops, passes.

Top
---

The top ran on the third slice's views. Its global route first stopped in
the delay-cell step: ``Error: global_route.tcl, 38 invalid command name
"NULL"``, from a hold endpoint whose pin the database's findITerm did not
find. Commit f3c8c49 took such a pin for an output port and skipped it; the
stage was then run again by its stage command, with the later stages
(detailed route, finish, GDS, bump table), rather than by ``make``, since
flow/cell_edits.tcl is an input of the slice's stages too and ``make`` would
have rebuilt the slice from its clock tree for a change that its run never
reaches. The skipped pins were not ports: all 84 were scan inputs of
u_regs_sym registers, whose names hold brackets, which findITerm wants
escaped. Their hold was left to the stage's last repair. Commit 9d343ee
takes each pin from its timing pin (not yet run on a layout).

.. list-table::
   :header-rows: 1

   * - level, stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - std cell and macro area (um2), utilization
   * - top, clock tree
     - -15.2
     - -26.5
     - +10.0
     - 
     - 
     - 159,641 with the slices, 72%
   * - top, global route
     - -95.3
     - -5,161
     - -83.3
     - 0
     - 
     - 159,946 with the slices, 72%
   * - top, detailed route (extracted, final)
     - -96.7
     - -1,508
     - -50.4
     - 
     - 6
     - 159,946 with the slices, 72%

Clock tree: the balance step took clk_sym's sinks from 663.0-830.2 ps to
745.7-826.2 ps at SS with 145 buffers ahead of 108 drivers, and stopped
after its second round, which found no subtree a whole measured step
(57.5 ps) early; clk_fab's went from 326.6-481.5 to 441.5-481.2 ps with 11
buffers. The lock-up latches at the clock changes lay 268 to 614 um from
their nearest flop and stayed with the tree builder, as before.

Global route: 0 overflow. The first repair found 591 slew violations and
1,731 failing endpoints (-267.6 ps at the datapath clock gate's enable) and
ended at -118.7 ps; its hold repair put in only 9 buffers for 693 hold
misses. The last repair round found 48 slew violations and 882 failing
endpoints, and put in 100 hold buffers for 77 hold misses. The stage ended
at setup -95.3 ps, on the clock gating check of the datapath gate (its
enable comes from sym_reset, clocked at 1,173 ps, and the gate at 314 ps),
and hold -83.3 ps at FF on u_framing/pilot, whose clock arrives at 880 ps
against the 489 ps from which the port budgets count at FF: on global-route
wires the u_framing registers' leaves come some 390 ps late, far beyond the
tree stage's spread. Add_hold_cells left 19 endpoints for want of setup
slack (u_framing's pilot, strobe and valid registers among them).

What was not done in the third pass
-----------------------------------

- The top's drc check had not ended when this pass was recorded.
- The slice's five open items (``signoff/pending``) need the slice built
  again, and the top after it: the latch feed tuned on extracted wires in
  the ECO, a second ECO round where the first leaves a miss, a narrower
  register-file grid halo, a wider margin on the scan enable, and register
  names that keep the RTL's array rows.
- At the top, seen at global route: the datapath clock gate's enable
  arrives from registers clocked some 860 ps after the gate, and the
  u_framing registers' leaves read some 390 ps late on global-route wires.
  Neither has a fix in the flow yet.
- The delay-cell step of commit 9d343ee has built no layout yet.

Top: detailed route and sign-off
--------------------------------

Detailed routing took 90 minutes and left 6 violations after 64 iterations
(13,021 after the first): M6 shorts between top wires and the slices'
obstructions, all on the east edges of slices 1, 3, 4 and 6 (x = 329.45 and
649.22 um). Wire 1,340.6 mm. The finish stage's extracted timing: setup
-96.7 ps (TNS -1,508 ps), hold -50.4 ps.

Sign-off, the checks that had ended at the time of this record (the run
writes its figures to ``runs/signoff.csv`` when it ends, which it had not): lock, size, structure, placement, crossings, design, grid, equiv,
macros, parasitics, corners, coverage, power, gatesim, bench, lvs,
constrained, sdc and exceptions pass; open:

- slack: setup -96.7 ps at SS on 107 endpoints (-1.54 ns in all, -5.17 ns in
  the second pass), gen_slice[5]'s ctl_clamp to u_regs_sym/clamp_any the
  worst; recovery -17.4 ps from rst_sym_n; output setup -7.8 ps at
  scan_out[4]; hold -31.6 ps at SS, -35.0 ps at TT and -50.4 ps at FF (39
  endpoints at FF, sym_reset to u_framing/pilot the worst). Shift hold now
  passes (-377 ps in the second pass).
- clocks: 306 of 2,055 port registers more than 45 ps from the mean at SS,
  u_framing/strobe_west 279 ps late; 4 clock pins at up to 120.9 ps of slew
  at TT on scan_lockup_7_clk_fab.
- electrical: 58 pins over 0.32 ns at SS, worst 1.154 ns at the reset pins
  of u_sym_ready_sync; the detoured nets of the second pass are gone.
- ir: 1.96% VDD (limit 1.9%) at gen_slice[7] and gen_slice[0], mean
  2.03 mV; VSS passes. The second pass read 21.1% and 32.8%: the narrower
  grid halo round the slices fed the edge rows (map
  ``runs/top_ir_vdd_third.png``, hot spots at the west slices' centres and at
  wire31428 (338.7, 243.3) in the middle column channel).
- levels: the slice's run is open.

Own checks on the third pass's layouts (``make own-checks`` in the clone):
SLVT 13.4% slice, 11.8% top, 13.3% block; slice utilization 52.8%;
channels all at most 12 um (the six plain ones 11.976 um); latency 111
cycles; idle standard-cell power 1.2% of full load; clock-pin slew not
applicable (no SDC limit); scan shift at the slice passes. Flat timing
fails: func and idle setup -106.3 ps at SS, hold -31.6 ps at SS and -58.8 ps
at FF; shift hold -341.7 ps at SS and -254.8 ps at FF from
u_regs_fab/u_config_initiator/request
to the first stage of u_regs_sym's request synchronizer, which the
constraints exempt from hold only outside shift. Sign-off's shift mode does
not report that path; its crossing entry for the synchronizers names no
modes. rtl at the top: 443 of 6,389 next states and 96 slice inputs differ,
181 RTL and 116 netlist registers unpaired, with the same cause as the
slice's (the detector's arrays, u_detector/derotated_im[0][0] to [0][159]
and [1][0] to [1][9] for 17 rows of 10 bits). Routing: the six M6 shorts.
Mutants pass. Scan shift at the top passes (8 chains, 50,898 flops), and
``make check-shift-exemption`` passes on the third top (224 and 230 D
pins).

Fourth pass
===========

The fourth pass started at commit e0d4612 in the clone of the third, whose
build folder still held the third pass's databases. The synthesis hook
changed both netlists, so every stage ran again. Faults met on the way were
fixed in commits of their own:

- a5df1d6: the slice's first run of sign-off found eight M2 shapes of the
  database missing from the GDS (lvs, ``gds/wires``). KLayout had joined
  eight paths that end in a segment of 3 nm with no extension (``Warning:
  Joining path (or parts of it) because of short-edged begin or end
  segments``) and dropped their ends. The stream now reads a copy of the
  DEF without such segments (flow/def_paths.py), which lie inside the
  segment before them. 0091cfb leaves statements with patches alone, after
  the rebuilt slice's DEF stopped the copy at a RECT patch.
- 8982621 and 0a2e541: the same run found 14,968 M2 min-area misses in
  routing and 13,760 V1 enclosure misses in drc, and the final DEF held
  59,580 M2 path statements against 656,361 in the third pass, although
  both detailed routes of the ECO had reported 0 violations. The ECO's
  second round had run its detailed route in the session of the first,
  which wrote back only part of the wiring. Each round now runs in a session
  of its own (flow/eco.sh), and every round that reroutes repairs setup at
  a 10 ps margin, since the first reroute took setup from 0.0 to -7.1 ps.
- dc1b940: that run's ir check read 0.717% VDD at regfile_clock_buffer_1
  (136.0, 125.0). The 1 um register-file halo kept the core's M5 pair at
  x = 136.3 um, but the rows there end at 136.458 um, so the pair's VDD
  strap took no via (its VSS strap did). The M5 straps moved to an offset of
  0.1 um, which puts both straps of that pair on the rails.
- df63e56: the stage stamps hashed the cores a stage was pinned to, so a
  stage run beside another on cores 8 to 14 would have been run again by
  ``make``; the core list is now hashed as the default one.

The slice was then built again from its grid stage in a second clone
(commit dc1b940 for the stages, 0091cfb for the GDS and its views), on cores
8 to 14, while the top's build went on in the first. A scratch run of the
first ECO on the third slice had been stopped by the kernel's memory killer
(20.5 GB) beside the slice's detailed route: each detailed route of the
slice takes about 20 GB.

Slice
-----

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - clock tree
     - 0.0
     - -0.4
     - latch feed of 10 buffers, latches at 336.0 ps against 334.8 ps
   * - global route
     - 0.0
     - +2.7
     - 0 overflow
   * - detailed route (extracted)
     - 0.0
     - -31.4
     - 0 violations; latches at 337.2 ps against 297.6 ps
   * - ECO round 1 (extracted)
     - 0.0
     - +5.4
     - 2 feed buffers out, 10 delay cells, rerouted
   * - ECO round 2, final (extracted)
     - 0.0
     - +4.8
     - latches at 278.9 ps against 298.2 ps: 1 feed buffer in, 8 delay cells, rerouted

Sign-off at commit 0091cfb (``runs/signoff.csv``): SIGNOFF PASS, 27 checks
passed, frozen, antenna, rebuilt, levels, goals, faults and record not
applicable. Its figures: setup 0.0 ps (the entry latch at scan_in[0], which
borrows), hold +4.8 ps at FF in func and shift; port registers within
35.3 ps of their mean at SS (limit 45.45 ps, 0 of 633 over); clock slew
33.0 ps; no pin over the 0.32 ns slew limit (worst 0.221 ns); IR drop
0.256% VDD at clkbuf_leaf_505_clk_gated (146.3, 46.2) and 0.250% VSS (map
``runs/slice_ir_vdd_fourth.png``); power 33.007 mW; cell area 9,042 um2;
wire 285.4 mm; 66,718 cells after synthesis; rtl passes, with 28 of 17,334
compare points resting on 20,000 random cycles rather than a proof.

Own checks on the fourth slice: utilization 52.8% (cells 9,042 um2, taps
61 um2, register files 562 um2 in an 18,298 um2 core), scan shift through
its 8 chains (5,555 flops) passes.

Top
---

The top's stages from floorplan to detailed route ran in the first clone
on the views of the first fourth-pass slice, whose ECO had lost part of its
wiring (above); the views of the rebuilt slice replaced them there after the
top's global route, so the top's finish stage, GDS and sign-off read those
of the signed-off slice. Its abstract is the same file (no line differs).

- Floorplan: 34 TIEHI and 23 TIELO cells, one a constant load, and the
  buffer that u_coef put on a tie net removed (u_coef/_3208_).
- Clock tree: setup -13.3 ps (TNS -47.1 ps), hold +10.0 ps, 159,664 um2 with
  the slices (72%). The balance step took clk_sym's sinks from 656.4-885.3 ps
  to 778.9-886.8 ps at SS with 191 buffers, and clk_fab's from
  313.0-485.0 ps to 341.3-489.6 ps with 9.
- Global route: 0 overflow after 50 congestion rounds, 1,493 mm. On its
  first route the clk_sym registers spread from 507.3 to 1,328.5 ps, with
  the u_framing and sym_reset registers at 1,328 ps against a port-register
  mean of 879.8 ps (100 of 2,053 port registers beyond 45 ps). The repeater
  step of flow/jtr_top/global_route.tcl found no clock net that crosses a
  slice within its row: the late leaf's net runs from the spine (wire31750
  at 408.7, 179.6 um) to the column channel at (334.2, 244.9 um), which no
  slice lies across. The first repair found 1,805 slew violations (40%
  margin) and put in 2,060 buffers; timing repair then met -540 ps setup and
  -381 ps hold, and the stage (99 minutes) ended at setup -362.6 ps (TNS
  -271 ns) and hold -214.4 ps, against -95.3 ps and -83.3 ps in the third
  pass, with 129 delay cells from add_hold_cells and many paths left to
  hold repair's delay cells: the worst, u_fit/fit_scaled[14] to
  u_fit/product_high_high[16], is launched at 1,269 ps and captured at
  813 ps, and carries two HB4 cells.

The clock nets' layers on that global route (a script over the database's
guides): of 38,638 um of clock guides, 16,149 um lie on M2 and M3, although
flow/settings.tcl sets the clock layers to M4-M8 for the router; net31766
has 143 um on M3, net31762 129 um. The tree stage estimates every clock wire
on M5 (set_wire_rc -clock -layer M5), which is why it sees the tree
balanced and the global route does not. This is the cause behind the top's
clock, hold and setup misses of both passes; the repeater step answered
only the geometry of the third pass.

A scratch first route of the same tree database with ``global_route
-resistance_aware`` (3 threads, 36 minutes, 0 overflow, 1,438 mm) laid
12.3 of 40.5 mm of clock guides on M2 and M3, and kept clk_sym's sinks
within 448.4 to 824.0 ps at SS (u_framing/strobe_west at 852 ps, from
1,328), with setup -46.5 ps and hold -0.8 ps before any repair. Commit
544df69 routes the top again in that mode after its first route; it has not
yet run as a stage.

- Detailed route: 14,399 violations after the first iteration, 1,117,
  455, 8 and 0 after the fifth; the stage took 67 minutes (90 in the third
  pass, whose six M6 shorts held it to 64 iterations). Wire 1,374 mm. The
  M6 and M7 blockages over the gcells that a slice edge cuts left the router
  no short to clear.
- Finish (extracted, with the rebuilt slice's views): setup -412.3 ps (TNS
  -400 ns), hold -243.4 ps (TNS -5.5 ns).

Picture ``runs/top_final.png`` is the fourth top as routed.

Top sign-off
------------

The recipe of ``make signoff`` runs the top's sign-off only when every step
before it passed, and the slice's first run (before its ECO and GDS fixes)
had failed, so the top's run was started by hand at commit 4afe843, with
the rebuilt slice's views, GDS and passing sign-off report in the build
folder. The checks that had ended when this record was written:

- pass: lock, size, design, placement, crossings, grid, bench, macros,
  coverage, parasitics, corners, lvs;
- pass, later: exceptions, sdc, routing (no short), mutants;
- fail, one defect: structure (``undriven: u_valid_delay.strobe_line[50]$_SDFF_PP0_.CLK``),
  equiv (that register's clock differs from the synthesized netlist's),
  constrained (that register is clocked in no mode) and gatesim (``sym_out_strobe is 0 in cycle 402, expected 1`` in every run of
  the final netlist). power and ir stopped with an error for the same
  reason (``the workload test=workload fails on the final netlist``), so
  they gave no figure. The tree builder's latency balancing had left that
  pin on no net (``[WARNING CTS-0179] No paths found for pin
  u_valid_delay/strobe_line\[50\]$_SDFF_PP0_/CLK``). Commit 6d7c1ee joins
  such a pin to the leaf net of its nearest register of the same clock; a
  scratch rerun of the tree stage on the fourth top's placed database met
  the same warning and joined the pin to clknet_leaf_72_clk_sym_regs.
- open: slack (setup -412.3 ps at SS on 2,037 endpoints; hold -85.8 ps at
  SS and -215.0 ps at FF), electrical (11 pins at SS, the clk_sym_regs leaf
  buffers' inputs at 1.361 ns), clocks (395 of 2,055 port registers over
  the 45 ps window at SS, u_framing/pilot at 1.313 ns against a mean of
  0.770 ns; 195.3 ps of clock slew at sym_out_data[1023] at TT).
- rtl fails: besides strobe_line[50]'s clock, 2 of 6,534 registers' next
  states differ (u_regs_fab.hreadyout_q and hresp_q), which this pass did
  not examine; the detector's array rows, 443 next states in the third
  pass, now pair by name. The constant nets of the third pass are
  gone from the electrical list.

Own checks on the fourth pass's layouts (``make own-checks``, beside the
sign-off): SLVT 13.7% slice, 10.7% top, 13.4% block (613,999 cells with the
eight slices); slice utilization 52.8%; the six plain channels at most
12 um; latency 111 cycles; idle standard-cell power 1.2% of full load
(top 4.8%, slices 0.6%); clock-pin slew not applicable. Flat timing fails:
func and idle setup -415.9 ps at SS, hold -85.8 ps at SS and -240.9 ps at
FF; shift hold -322.4 ps at SS, from rst_fab_n into the removal check of
u_fab_reset_sym_sync's second stage (the same path is among the slack
check's shift items). Scan shift at the top fails on chain 5 of 8
(``u_valid_delay/strobe_line[50]$_SDFF_PP0_ changes from clk_sym to no
clock``), the register that the tree builder left unclocked; the other
seven chains shift.

What was not done in the fourth pass
------------------------------------

- The top was not built again with the resistance-aware route (544df69)
  and the clock-pin guard (6d7c1ee); both were tried on the fourth top's
  databases in scratch sessions only.
- The top's sign-off did not end: drc was still running when the session
  ended, and power and ir had stopped with the error above, so
  ``runs/signoff.csv`` holds the second pass's top figures.
- ``make`` at the last commit rebuilds the top from its floorplan (its
  stages read the first fourth-pass slice's views, and its global-route and
  clock-tree steps have changed), and reruns the slice's GDS stage, since
  flow/def_paths.py changed after it ran (edits at both ends of one path
  statement are now applied from its end; its copy of the signed-off
  slice's DEF is the same file as before).

Fifth pass
==========

The fifth pass built the top again from its floorplan, in the clone of the
fourth at commit fa363f7, on the signed-off slice's views and GDS (the
slice's stages were all current; its GDS stage ran again for the new
flow/def_paths.py and wrote the same DEF copy, and the GDS that the slice's
passing sign-off run read was put back, since KLayout stamps each stream
with its date). It was the first build with the resistance-aware route
(544df69) and the clock-pin guard (6d7c1ee).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - hold WNS (ps)
     - notes
   * - clock tree (estimate)
     - -9.2
     - +9.8
     - no pin left on no net (the guard found nothing to join)
   * - first global route
     - not reported
     - not reported
     - 0 overflow, 1,488.9 mm; clk_sym sinks 509.3 to 1,595.5 ps at SS,
       46 of 2,053 port registers beyond 45.45 ps of their mean (851.3 ps),
       u_framing's at 1,595 ps
   * - resistance-aware route
     - not reported
     - not reported
     - 0 overflow, 1,432.1 mm, 20.7 minutes; clk_sym sinks 435.5 to
       786.7 ps, 1 of 2,053 port registers beyond the window (mean
       750.9 ps); clk_fab 299.8 to 434.6 ps, 0 of 92 beyond
   * - first repair (electrical)
     - -1,629.6
     - -94.3
     - 1,497 slew misses, 1,641 buffers in 1,294 nets; setup read before
       timing repair, at sym_out_data[7]'s D pin
   * - timing repair
     - -821.8
     - -9.7 (margin 8)
     - 8 endpoints still missing setup, sym_out_data[57] the worst
   * - incremental route after the entry latches' delay cell
     - stopped
     - stopped
     - ``[ERROR GRT-0232] Routing congestion too high``

The resistance-aware route did what the scratch route of the fourth pass
showed: the leaves that came out up to 744 ps after the port registers'
mean on the first route now lie within 36 ps of it but for one register.

The stage then stopped in the incremental route that follows the entry
latches' one delay cell, an hour after it started. Its congestion report
lists 15 gcells, each with a capacity of 0 and a usage of 1, on five nets,
all at x = 326.6 to 328.9 um: the last 3 um of slice 1's east edge, where
the top has no horizontal layer (the slice blocks M2 to M6, and the top
blocks M6 and M7 over the gcells that a slice edge cuts). The nets run from
placement repair buffers in the plain channel between slices 1 and 2 to
loads in the spine (net20375: place20376 at (332.2, 217.4) to
u_detector/_19115_ at (240.7, 168.8)); the router took their turn west over
the slice's edge. The same nets had routed without overflow in the full
route before, so it is the incremental routes after the resistance-aware
route that could not clear them. In the fourth pass, routed without that
mode, every incremental route of the stage had ended.
