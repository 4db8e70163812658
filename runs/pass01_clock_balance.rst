Clock-tree balance after the first pass
=======================================

Two changes went into the clock-tree stage of both levels after the first
pass (65890e4) and were run through the clock tree only, on the first
pass's placed databases:

- Each register file has a buffer of its own on its nearest flop's leaf, so
  its two clock pins no longer slow that leaf.
- A buffer chain ahead of each clock gate's clock pin brings the mean
  arrival of the gated registers to within 15 ps of the ungated ones at SS.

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

The means were close at both levels afterwards, so the top's misses lie in
the spread within its tree rather than between its branches. The entry
lock-up latches' delay cells now go in at global route at both levels,
ahead of detailed routing.
