Third pass: ``make signoff`` in a fresh clone, the slice at 53%
===============================================================

Both levels were built from an empty build folder by ``make signoff`` in a
fresh clone, which runs the slice's sign-off beside the top's build. The run
started at 02e814a. Each fault that stopped it, or would have, was fixed in a
commit of its own and pulled into the clone before the stage that it feeds.
A stage runs again when its inputs' content changes. The top's part is in
``runs/pass03_top.rst``.

Faults on the way
-----------------

- d860948, before the slice's global route. OpenSTA takes no slew limit on
  pins, as a scratch run of the stage on the second top's tree database
  showed::

    [ERROR STA-0100] unsupported object type Pin.

  The scan enable's tighter repair (0.24 ns on the SE pins) became a 25%
  slew margin on the whole repair (``flow/global_route.tcl``).
- e440816 and f3c8c49 stopped the top (``runs/pass03_top.rst``).
  ``make signoff`` was started again after e440816. It kept every slice
  stage, whose inputs had not changed, and ran the slice's sign-off again.

The slice's sign-off was then run once more at e93a92b, with the top's
crossing and comparison entries, the new own check and the pending list as
committed. f3c8c49 and 9d343ee changed ``flow/cell_edits.tcl``, an input of
the slice's stages from the clock tree on, after those stages had run. The
slice was not built again for them. Their change is to the delay-cell step,
which in the slice's runs met only the entry latches (``grt_hold: 0 delay
cells`` at global route, 9 in the ECO, all on scan_lockup pins), so the
rebuild is expected to give the same slice. That was not verified.

Changes and their grounds
-------------------------

- Slice outline (``flow/jtr_slice/floorplan.tcl``): 147.912 x 127.752 um,
  the core 145.746 x 125.55 um in whole sites and rows, which holds the
  second slice's 9,689 um2 of cells, taps and register files at 53%
  (specification, Slice size). The top's side margins go to 21.648 um, which
  keeps its outline at 2:1 (670.872 x 335.424 um). The last M6 supply strap
  of the slice runs 0.3 um below its core's north edge.
- Entry lock-up latches on a feed of their own (``flow/clock_tree.tcl``,
  LOCK-UP LATCH FEED, switched on by ``flow/jtr_slice/clock_tree.tcl``): one
  BUFx4 at the latches' centre, fed from the clock port's net through a
  chain of buffers sized to the port registers' mean arrival at SS. The port
  registers are found by tracing from the data ports through logic (619 in
  the slice, where sign-off counts 633). In a scratch rerun of the clock-tree
  stage on the second slice's placed database the latches went from 49.4 ps
  to 336.5 ps against a 337.4 ps mean in two rounds (one buffer, then nine),
  and the stage's hold went from -43.5 ps, at an entry latch's D pin, to
  +0.4 ps.
- Scan-enable repair at global route with the 25% slew margin above.
- ``make signoff`` runs the slice's sign-off on cores 8 to 14 while the top
  is built, and ``make top-bumps`` writes the bump table into the top's
  configuration (``scripts/bump_table.py``, which fails on a table or
  section that it cannot find).

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cells and register files (um2), utilization
   * - clock tree
     - 0.0
     - 0.0
     - -0.8
     - not routed
     - not routed
     - 9,636, 53%
   * - global route
     - 0.0
     - 0.0
     - -0.5
     - 0
     - not routed
     - 9,667, 53%
   * - detailed route (extracted)
     - 0.0
     - not recorded
     - -32.7
     - not recorded
     - 0
     - not recorded
   * - ECO and route again (extracted)
     - 0.0
     - 0.0
     - -1.9
     - 0
     - 0
     - 9,668, 53%

The latch feed took 10 buffers (latches at 336.2 ps against a port mean of
334.5 ps at the clock-tree stage). Detailed routing left the eight entry
latches 17.2 to 17.9 ps short of hold at FF. The ECO put 9 delay cells in and
routed the slice again, after which two scan-input endpoints of the spline
missed hold by 1.9 ps. Wire 284.6 mm, 0 DRC.

Sign-off
--------

The run at e93a92b (``runs/signoff.csv`` as of de0c283) ended SIGNOFF OPEN
with 21 checks passing, among them power (33.02 mW), drc, lvs, routing,
crossings, equiv and gatesim. Open:

- slack: hold -1.9 ps at FF on two endpoints, setup met.
- clocks: the entry latches 46.0 ps after the port registers' mean at SS
  (limit 45.45 ps, 76 ps in the second pass). At the clock-tree stage the
  latches and the port registers read 336 and 335 ps. Routed, the tree
  reached the port registers 40 ps sooner (294.8 ps) while the feed chain
  hardly changed (340.8 ps), so the placement estimate of the tree's wires
  is the error.
- electrical: 15 to 21 SE pins at 0.332 to 0.360 ns (68 to 114 at up to
  0.37 ns before).
- ir: 0.502% VDD and 0.578% VSS at regfile_clock_buffer_1 (136.0, 125.0),
  beside the north-east register file, whose grid halo removes the core's M5
  strap pair at 136.5 um (the nearest are at 131.0 and 139.0 um). Map
  ``runs/slice_ir_vdd_third.png``.
- rtl: 12 registers' next states differ and 7 RTL registers have no
  partner. The synthesized netlist is the same file, byte for byte, as the
  second pass's, on which rtl passed, and equiv proves the final netlist
  equal to it. Synthesis names the rows of an unpacked array by their place
  in one vector (u_bist/check_background[0][0] to [0][8] for three rows of
  3 bits), which the comparison by name does not pair.

Own checks on the slice: utilization 52.8% (target 53%, within the 1-point
tolerance), and scan shift through the 8 chains (5,555 flops) passes.

Not done
--------

The slice's five open items needed the slice built again, and the top after
it: the latch feed tuned on extracted wires in the ECO, a second ECO round
where the first leaves a miss, a narrower register-file grid halo, a wider
margin on the scan enable, and register names that keep the RTL's array
rows. The fourth pass built them (``runs/pass04_slice.rst``).
