Fifth pass: the resistance-aware route, stopped in global route
===============================================================

The fifth pass built the top again from its floorplan, in the fourth pass's
clone at fa363f7, on the signed-off slice's views and GDS. The slice's
stages were all current. Its GDS stage ran again for the new
``flow/def_paths.py`` and wrote the same DEF copy, and the GDS that the
slice's passing sign-off had read was put back, since KLayout stamps each
stream with its date. This was the first build with the resistance-aware
route (544df69) and the clock-pin guard (6d7c1ee).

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
     - not recorded
     - not recorded
     - 0 overflow, 1,488.9 mm; clk_sym sinks 509.3 to 1,595.5 ps at SS,
       46 of 2,053 port registers beyond 45.45 ps of their mean (851.3 ps),
       u_framing's at 1,595 ps
   * - resistance-aware route
     - not recorded
     - not recorded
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

The resistance-aware route did what the fourth pass's scratch route showed.
The leaves that came out up to 744 ps after the port registers' mean on the
first route now lie within 36 ps of it, but for one register.

Why the stage stopped
---------------------

The stage stopped an hour after it started. Its congestion report lists 15
gcells, each with a capacity of 0 and a usage of 1, on five nets, all at
x = 326.6 to 328.9 um. That is the last 3 um of slice 1's east edge, where
the top has no horizontal layer (the slice blocks M2 to M6, and the top
blocks M6 and M7 over the gcells that a slice edge cuts). The nets run from
placement repair buffers in the plain channel between slices 1 and 2 to
loads in the spine (net20375: place20376 at (332.2, 217.4) to
u_detector/_19115_ at (240.7, 168.8)), and the router took their turn west
over the slice's edge. The same nets had routed without overflow in the full
route before, so it is the incremental routes after the resistance-aware
route that could not clear them. In the fourth pass, routed without that
mode, every incremental route of the stage had ended.

A scratch session took the fifth tree database through the stage's repair
steps with the resistance-aware route as its only route, the incremental
routes allowed to end with congestion, and the timing read between steps.
None of its incremental routes wrote a congestion report, so the stop does
not follow from the resistance-aware mode alone.

.. list-table::
   :header-rows: 1

   * - step (scratch, fifth tree database)
     - setup WNS (ps)
     - hold WNS (ps)
     - worst endpoint
   * - resistance-aware route, 29 minutes, 0 overflow
     - -38.0
     - -7.7
     - sym_out_data[5] +3.3 ps
   * - electrical repair
     - -404.1
     - not read
     - sym_out_data[2], from slice 0's out_data[2]
   * - timing repair (setup at 5 ps, hold at 8 ps margin)
     - -244.9 in repair, -362.9 after the incremental route
     - +7.7
     - sym_out_data[2]; 6 endpoints left by repair

The sym_out_data registers stand at the east edge, and slice 0's lanes
reach them across the die (about 650 um), with the datapath clock's late
leaves (1,629 ps against the slice's 477 ps) as their budget. After the
electrical repair the wire buffer wire37547 at (252.6, 312.7), in the
margin north of slice 1, drives one load, place27615, a placement repair
buffer at (338.9, 280.0) in the plain channel between slices 1 and 2. The
two are 119 um apart, but the net's guides run 770 um (M4 115, M5 81, M6
219, M7 350 um), with 103.4 fF on the driver and 604.8 ps from wire37547's
output to place27615's. The overflow that stopped the stage lay at the same
channel's west side, on nets of the same kind.

The middle column channel
-------------------------

The plain channels are 11.976 um wide and the top has no horizontal layer
over a slice, so a cell placed in one can only be reached along the
channel, from the spine or a margin. The outer column channels hold no
cells for that reason. The middle one was left open for the buffers between
the register port on the north edge and the spine, and placement repair put
datapath buffers there too.

One way out was tried in a scratch tree stage on the fifth top's placed
database. Before the tree, every cell in a column channel that does not
reach a register-port pin or u_regs_fab through buffers went to the nearer
channel end, as the outer channels' cells already do. It moved 3,333 cells
and kept 821, and legalization moved cells up to 59.6 um. The stage's repair
started from -284.8 ps on 680 endpoints and ended at -72.8 ps (the
unmodified stage: -9.2 ps). Its resistance-aware route was still in its
25th of 50 extra congestion rounds 53 minutes into its session when it was
stopped, where the session on the unmodified database had ended that route
after about 35 minutes. The move comes too late at the tree stage, so the
channel has to be kept at placement, before the placer spreads the logic.
The sixth pass does that (``runs/pass06_top.rst``).

Not done
--------

- The fifth top has no detailed route, GDS or sign-off, so
  ``runs/signoff.csv`` still held the second pass's top figures, and the
  fourth pass's sign-off items stood in ``signoff/pending``.
- 4eccd7e (the port's state machine kept in its RTL encoding) was committed
  and not built into a layout. A second clone at that commit took the top
  from synthesis to its clock tree (6,468 flops, no unnamed flop in
  u_regs_fab; tree estimate -23.8 ps setup, +9.8 ps hold, no pin left
  unclocked). The slice's synthesis ran again there and wrote the same
  netlist, so none of its later stages ran.
