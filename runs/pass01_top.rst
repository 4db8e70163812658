First pass: the top's global route and clock tree
=================================================

The top was taken through placement, clock tree and a trial global route in
the first pass. It was not routed in detail and had no sign-off run. The
record names no commit for these runs.

Global route over the slices
----------------------------

The first global route, on placement-based slice views, ended with 36,775
overflow after three iterations and took 1.2 minutes for each further one.
Nearly all of it lay over the slices, where the router saw no capacity at
all. The router treats its top layer as blocked over a macro whose layer
below is blocked, so M7, the one layer that the slices leave free, was
closed over them. We named M8 as a routing layer and covered it with an
obstruction over the whole die, which is removed at hand-off. M3 overflow
fell from 10,185 to 142, and the total to 24,992.

Most of what remained was east-west demand over the slices, from cells that
the placer had put in the column channels beside them: the inverters after
the west port registers, scan links and repair buffers. The two outer column
channels now hold a soft placement blockage beside each slice. Hard
blockages were tried first and failed detailed placement on 68 repair
buffers that stood inside them (``DPL-0036``).

Clock tree
----------

The tree was built against the slices' routed views, which give an
insertion delay of 269 to 327 ps at SS. It reached about 1 ns at the ungated
registers and 750 ps at the registers behind the datapath gate, and setup
repair stopped at -111 ps::

  u_detector/pass[0]$_SDFF_PP0_/CLK        1011.1  (ungated)
  u_detector/derotated_im[0][138]/CLK       750.6  (gated, next edge)
  slack                                    -119.7

The builder balanced the ungated registers with the slices' clock pins and
their insertion delay, so they landed about 260 ps after the registers
behind the datapath gate, whose branch starts at the gate's clock pin
(299 ps). The ``clk_fab`` tree spread 214 to 539 ps, which costs the AHB
inputs 48 ps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - area with the slices (um2), utilization
   * - global route, first (3 iterations)
     - not recorded
     - not recorded
     - not recorded
     - 36,775
     - not recorded
   * - global route, M8 named under an obstruction
     - not recorded
     - not recorded
     - not recorded
     - 24,992
     - not recorded
   * - clock tree
     - -119.7
     - -20,213
     - -114.5
     - not routed
     - 171,039, 77%

The global route of this pass ran on this tree with the soft column-channel
blockages and the M8 obstruction, so its congestion figures still held for
the next pass.

Not done
--------

- The top had no routed database, no GDS and no sign-off run.
- The tree had to be rebuilt before routing. A delay chain ahead of the
  datapath gate's clock pin would move all 6,015 gated registers at once,
  and the ``clk_fab`` tree needs the same balance. The first step is in
  ``runs/pass01_clock_balance.rst``, the rebuilt tree in
  ``runs/pass02_top_clock_tree.rst``.
