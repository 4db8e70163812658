Fourth pass: the slice signed off
=================================

The fourth pass started at e0d4612 in the third pass's clone, whose build
folder still held the third pass's databases. The synthesis hook of e1a5bc2
keeps one register per row and bit of an array, which changed both
netlists, so every stage ran again. The slice's first build failed its
sign-off, and was built again from its grid stage in a second clone
(dc1b940 for the stages, 0091cfb for the GDS and its views) on cores 8 to
14, while the top's build went on in the first (``runs/pass04_top.rst``).

What the first build's sign-off found
-------------------------------------

Slack, clocks, electrical and rtl passed in the first run. Three faults
failed it, each fixed in a commit of its own:

- lvs (``gds/wires``): eight M2 shapes of the database were missing from the
  GDS. KLayout had joined eight paths that end in a 3 nm segment with no
  extension, and dropped their ends::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments

  Since a5df1d6 the stream reads a copy of the DEF without such segments
  (``flow/def_paths.py``), which lie inside the segment before them.
  0091cfb leaves statements with patches alone, after the rebuilt slice's
  DEF stopped the copy at a RECT patch.
- routing and drc: 14,968 M2 min-area misses in routing and 13,760 V1
  enclosure misses in drc. The final DEF held 59,580 M2 path statements
  against 656,361 in the third pass, although both detailed routes of the
  ECO had reported 0 violations. The ECO's second round had run its detailed
  route in the session of the first, which wrote back only part of the
  wiring. Since 8982621 each round runs in a session of its own
  (``flow/eco.sh``), and since 0a2e541 every round that reroutes repairs
  setup at a 10 ps margin, because the first reroute took setup from 0.0 to
  -7.1 ps.
- ir: 0.717% VDD at regfile_clock_buffer_1 (136.0, 125.0). The 1 um
  register-file halo kept the core's M5 pair at x = 136.3 um, but the rows
  there end at 136.458 um, so the pair's VDD strap took no via (its VSS
  strap did). dc1b940 moves the M5 straps to an offset of 0.1 um, which puts
  both straps of that pair on the rails.

Two more faults concerned the run itself. The stage stamps hashed the cores
that a stage was pinned to, so a stage run beside another on cores 8 to 14
would have been run again by ``make``. Since df63e56 the core list is hashed
as the default one. A scratch run of the first ECO on the third slice was
stopped by the kernel's memory killer at 20.5 GB beside the slice's detailed
route, because each detailed route of the slice takes about 20 GB.

The rebuilt slice
-----------------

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
     - latches at 278.9 ps against 298.2 ps: 1 feed buffer in, 8 delay
       cells, rerouted

Sign-off
--------

The whole run at 0091cfb (recorded at b97970e) ends SIGNOFF PASS: 27 checks
pass, and frozen, antenna, rebuilt, levels, goals, faults and record do not
apply.

.. list-table::
   :header-rows: 1

   * - figure
     - third pass
     - fourth pass
   * - setup at SS
     - 0.0 ps
     - 0.0 ps (the entry latch at scan_in[0], which borrows)
   * - hold at FF
     - -1.9 ps
     - +4.8 ps in func and shift
   * - port registers from their mean at SS (limit 45.45 ps)
     - entry latches 46.0 ps
     - within 35.3 ps, 0 of 633 over
   * - clock slew
     - not recorded
     - 33.0 ps
   * - worst pin slew (limit 0.32 ns)
     - 0.360 ns
     - 0.221 ns
   * - IR drop, VDD and VSS
     - 0.502% and 0.578%
     - 0.256% at clkbuf_leaf_505_clk_gated (146.3, 46.2) and 0.250%
   * - power
     - 33.02 mW
     - 33.007 mW
   * - cell area, wire
     - 9,045 um2, 284.6 mm
     - 9,042 um2, 285.4 mm
   * - cells after synthesis
     - 66,623
     - 66,718
   * - rtl
     - 12 next states differ
     - passes, 28 of 17,334 compare points on 20,000 random cycles rather
       than a proof

The IR map after hot-spot repair is ``runs/slice_ir_vdd_fourth.png``.

Own checks on the fourth slice: utilization 52.8% (cells 9,042 um2, taps
61 um2, register files 562 um2 in an 18,298 um2 core), and scan shift
through its 8 chains (5,555 flops) passes.

The slice's GDS stage ran again in the sixth pass for the date-free stream
of 40263e7. The new GDS equals this one but for 2,310 date bytes, and the
slice's whole sign-off on it ends SIGNOFF PASS with the same figures.
