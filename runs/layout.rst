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

What was not done
-----------------

- The top has no routed database, no GDS and no sign-off run in this pass.
- The routed slice keeps five open sign-off items (``signoff/pending``).
  Their fixes are in the flow's clock tree (balance of the ungated branch,
  register-file pins on leaves of their own), in the repair of the scan
  enable, and in the slice's grid at its north edge.
- The own checks that need the final top (scan shift at the top, SLVT,
  channels, idle power, flat timing) have not run on final layouts.
