Second pass: the top's clock tree rebuilt
=========================================

The first pass's top tree had about 870 ps of latency at its registers,
and the 5% OCV on that latency cost up to 100 ps on paths between branches.
The tree was rebuilt in the clock-tree stage of 5edb682, first in trials on
the first pass's placement, then in the second pass.

What spread the registers
-------------------------

Counting the drivers from the clock port to each register of the first
pass's tree at SS::

  ungated registers, 28 drivers   378 registers   829 to 855 ps
  ungated registers, 30 drivers   196 registers   924 to 969 ps
  gated registers,   22 drivers  3864 registers   825 to 923 ps
  gated registers,   23 drivers  1669 registers   886 to 992 ps

The extra drivers were the clock-net repair's buffers (``BUFx16f``,
``BUFx12f``) on wires of up to 230 um from the tree builder's taps, which
stand over the slices, out to clusters in the channels. Each added about
50 ps. The builder placed a buffer every 40 um or so, which gave the gated
branch 12 to 13 levels.

Trees tried
-----------

Four trees were built on the first pass's placement, each followed by a
balance step (``flow/jtr_top/clock_tree.tcl``). The step puts buffers ahead
of each subtree whose latest register is early against a target near the
latest register of the whole tree, with a slice counted at its pin arrival
plus the insertion that its view states.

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
     - -604.6 and -993.1
   * - buffers every 100 um, latches left to the builder
     - 706 to 799
     - -122.7 and -109.6
   * - buffers every 80 um, obstruction-aware, latches left to the builder
     - 594 to 762
     - -116.8 and -129.1

In the second tree the top's ``clk_fab`` lock-up latches, which stand at the
west edge next to their chains' first symbol registers, were hung on the
leaf of a fabric register 300 to 640 um away. They dragged it out there, and
the fabric registers reached 1,185 ps. A latch further than 20 um from every
flop of its clock now stays a sink of the tree builder's
(``flow/clock_tree.tcl``). The last set of options went into the flow. The
balance's target is now fixed from the tree as built, with the first round
taking a buffer as 25 ps and later rounds the delay that the previous
round's buffers added (53 to 62 ps at the top).

The fabric reset's crossing bound
---------------------------------

After the new tree, the worst setup path at the tree stage ran from
``rst_fab_n`` to the symbol side's copy of the fabric reset, bounded by
``set_max_delay 909 -ignore_clock_latency``. Its input delay counts from the
fabric registers' mean arrival (560 ps), which the option does not remove,
so the port's arrival alone was 920 ps. The bound is now two symbol periods,
with the reason in ``flow/jtr_top/constraints.sdc``. The other crossings
keep one period.

Result
------

On the second pass's placement and the second slice's views the tree
reached 690 to 862 ps at SS, and 795 to 857 ps after 203 balance buffers.

.. list-table::
   :header-rows: 1

   * - top, after the tree stage's repair
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - area with the slices (um2), utilization
   * - first pass's tree, balanced (65890e4)
     - -96.3
     - -27,696
     - -88.5
     - not recorded
   * - second pass (5edb682)
     - -29.3
     - -166.6
     - +9.8
     - 170,857, 73%

Not done
--------

The balance step builds its tree walk twice a round, once to measure the
round and once to plan the next. The two were not merged. The nearest-flop
search in ``flow/clock_tree.tcl`` is one procedure since 456f026, and the
clock-tree stages of both levels, rerun in scratch sessions on their placed
databases, gave logs and reports identical to 5edb682's.
