Second pass: channels sized from the congestion map
===================================================

A global route of the first pass's top tree, with five overflow iterations
in each of the router's rounds, took 23 minutes and ended with::

  M2   8918    M4   957    M6   4338    M3, M5, M7   423
  Total overflow 14636

Of the 10,323 overflowing gcells, 9,681 were horizontal gcells with no
capacity over the slices. Sorted by where their nets' pins stand, the
overflow came from:

- nets inside the spine (7,497), which found the 20 um spine full;
- buffers in the outer column channels to port registers in a side margin
  (6,929), which had lost their way out through a buffer that repair left in
  a channel under its soft blockage (409 such cells);
- the data channels to the side margins (6,212), which found the 10 um
  margins full;
- the middle channel into the spine (5,177).

The spine grew to 30 um and the side margins to 19.92 um, which keeps the
outline at 2:1 (689.112 x 344.544 um). The tree stage now moves each movable
cell in an outer column channel to the channel's nearer end before the tree
is built (442 cells in the second pass).

.. list-table::
   :header-rows: 1

   * - global route
     - overflow
     - time
   * - first pass's tree, 20 um spine, 10 um margins
     - 14,636
     - 23 minutes
   * - trial placement, 30 um spine, 19.92 um margins
     - 0 after 16 iterations
     - 7 minutes
   * - second pass
     - 0
     - not recorded

The margins were later set to 21.648 um for the 53% slice
(``runs/pass03_slice.rst``).
