First pass: the slice to GDS
============================

The slice was taken for the first time from placement through clock tree,
global route, detailed route and a routed-database ECO to GDS. Figures are
the flow's own, setup at SS and hold over SS and FF, with propagated clocks,
5% OCV and the locked uncertainty. The record names no commit for the flow
runs. The sign-off run on the result was recorded at 81b5dc5.

Clock nets buffered before the tree
-----------------------------------

The first repair pass runs before the constraints are read, so that the
scan enable gets a buffer tree. It buffered the clock nets too, and the tree
builder then found 60 small nets instead of one per clock::

  [INFO CTS-0011]  Clock net "net34793" for macros has 1 sinks.
  [INFO CTS-0011]  Clock net "net34793_regs" for registers has 63 sinks.

We now hold the clock ports' nets and the clock gates' outputs out of that
pass (``flow/repair.tcl``). The tree then has one net below the gate (6,140
sinks, 700 leaf buffers, depth 5 to 6) and one above it (41 sinks).

Entry latches
-------------

The four register-file clock pins were joined to the leaf net of the
nearest flop, 3.6 to 4.2 um away, and the registers' mean arrival spread
over 320 to 380 ps at SS. Hold repair added 1,222 buffers and left the eight
entry lock-up latches at -51 ps. Each latch takes ``scan_in`` straight from
its port with a 0 ps minimum input delay, and is clocked 41 ps after the
mean. Repair adds no delay there, because the latch borrows and its setup
slack reads zero. Two HB4xp67 cells ahead of the latch measured +23.5 ps on
the clock-tree database.

Detailed route and fill
-----------------------

The slice routed with no violation in 24 minutes on eight threads (292 mm of
wire, 628,529 vias). The first attempt then stopped in fill, and the routed
database was lost::

  [ERROR DPL-0050] No fillers for SLVTN.

Fill now takes both flavours, and the routed database is written ahead of
fill (``flow/detail_route.tcl``).

Routed ECO
----------

After extraction the slice missed setup by 6.5 ps on nine endpoints of the
spline's first Horner step, all from ``slice_index_q``, and hold by 79.6 ps
at the eight entry latches and 18.4 ps at ``pilot_q``. Three ways of
repairing the routed database failed:

- ``repair_timing`` with its default moves crashed in buffer removal, and
  without removal it stopped in buffering with ``[ERROR RSZ-0074] Failed to
  build tree from global routes``.
- The resizer's ``insert_buffer`` crashed on the routed nets. Delay cells are
  now placed and wired by database edits (``flow/cell_edits.tcl``).
- Routing only the 35 touched nets on top of the old wiring ended with
  1,444,271 violations and broken connectivity.

The ECO stage (``flow/eco.tcl``) now resizes for setup (nine cells), adds
delay cells for hold (17), removes every signal wire and routes again from a
fresh global route, in 33 minutes. It closes hold but leaves setup at
-6.3 ps on the same paths, now with 83 ps of skew between the ungated
register (346 ps) and the gated Horner register (264 ps). These paths start
at the register that holds the slice's index, which the top ties to a
constant.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells and register files (um2), utilization
   * - placed (ideal clocks)
     - 0.0
     - 0.0
     - -13.9
     - not routed
     - not routed
     - not recorded
   * - clock tree
     - 0.0
     - 0.0
     - -55.5
     - not routed
     - not routed
     - 9,655, 49%
   * - global route
     - -5.5
     - -5.9
     - -51.0
     - 0
     - not routed
     - 9,666, 49%
   * - detailed route (extracted)
     - -6.5
     - not recorded
     - -79.6
     - not recorded
     - 0
     - not recorded
   * - ECO and route again (extracted)
     - -6.3
     - -8.4
     - +2.4
     - 0
     - 0
     - 9,668, 49%

Sign-off
--------

The whole sign-off run on committed files (81b5dc5, ``runs/signoff.csv`` as
of that commit) ended SIGNOFF OPEN with 22 checks passing: setup -6.329 ps,
hold +2.391 ps, 33.109 mW, 292.1 mm of wire. Five items were open, each in
``signoff/pending``: slack (-6.3 ps), clocks (the entry latches 94 ps from
the port registers' mean, 78 ps of clock slew at TT), electrical
(scan-enable pins at 0.41 ns against 0.32 ns), ir (0.56% VDD, 0.52%
VSS, first map ``runs/slice_ir_vdd.png``, before any hot-spot repair) and
rtl (merged registers). The routed slice's utilization, 49.2%, was
3.8 points under the target.

Not done
--------

- The fixes of the five open items lie in the clock tree (balance of the
  ungated branch, register-file pins on leaves of their own), in the repair
  of the scan enable and in the slice's grid at its north edge. They were
  built in the second and third passes.
- The own checks that need the final top had not run.
