Runs
====

Both levels have been built in eleven layout passes. The slice was signed
off in the fourth pass, rebuilt with its IR repair after the tenth, and
signed off again in the eleventh. The top was signed off in the ninth pass
and again in the tenth, whose layout predates the RTL mends of the
eleventh. The eleventh top stopped at global route.

Run table
---------

``passes.csv`` holds every run of both levels that the records describe, one
row per stage reached, failed and scratch runs included. It is kept by hand
from the records. ``runs/signoff.csv`` is written by ``signoff --record``
and holds the latest sign-off figures only.

- Flow rows give the flow's own reports at SS for setup and over SS and FF
  for hold, with propagated clocks (ideal at placement), 5% OCV and the
  locked uncertainty. Rows marked "scratch" ran outside the flow on a copy of
  a database and built nothing that was kept.
- Sign-off rows take setup, hold and area from ``runs/signoff.csv`` as it was
  at the commit that recorded them. Their area is the level's own standard
  cells, without macros or slices. Flow rows give the cells and register
  files (slice) or the whole top with its slices.
- Flat timing rows are the own check over both levels' final netlists.
- "not recorded" marks a figure that the record does not give, "not routed"
  a stage before global route, and "stopped" a run that ended in an error.
- The commit is the one whose files the run used, where the record names
  it. Where a pass took fixes on the way, the row names the commit from
  which that stage ran.

.. csv-table::
   :file: passes.csv
   :header-rows: 1

Records
-------

.. list-table::
   :header-rows: 1

   * - record
     - run
     - outcome
   * - ``slice_size.rst``
     - slice synthesis at one and four spline evaluations
     - ``SPLINE_EVALS`` = 1
   * - ``first_placement.rst``
     - first placements of both levels
     - bypass select moved in RTL, top port registers in the margins
   * - ``pass01_slice.rst``
     - first slice to GDS
     - ECO by full reroute, SIGNOFF OPEN (5 items)
   * - ``pass01_top.rst``
     - first top global route and clock tree
     - M8 under an obstruction, tree to be rebuilt
   * - ``pass01_clock_balance.rst``
     - gate chains and register-file buffers at both levels
     - gated and ungated means within 15 ps
   * - ``pass02_slice.rst``
     - second slice
     - delay cells inside the incremental route, SIGNOFF OPEN (4 items)
   * - ``pass02_top_clock_tree.rst``
     - top tree rebuilt, fabric reset bound
     - setup -29.3 ps, hold +9.8 ps after the tree
   * - ``pass02_top_channels.rst``
     - channels sized from the congestion map
     - 30 um spine, no overflow
   * - ``pass02_top_signoff.rst``
     - first routed top and its sign-off
     - setup -389 ps, IR 21% at the edge rows
   * - ``pass03_slice.rst``
     - ``make signoff`` in a fresh clone, slice at 53%
     - SIGNOFF OPEN (5 items)
   * - ``pass03_top.rst``
     - top at the 53% outline
     - setup -96.7 ps, clock leaves late on global-route wires
   * - ``pass04_slice.rst``
     - slice rebuilt after GDS, ECO and grid fixes
     - SIGNOFF PASS
   * - ``pass04_top.rst``
     - top with clock wires on M2 and M3
     - setup -412.3 ps, one register unclocked
   * - ``pass05_top.rst``
     - resistance-aware route
     - stopped in global route (GRT-0232)
   * - ``pass06_top.rst``
     - column channels blocked
     - lanes on detours, SIGNOFF FAIL
   * - ``pass07_top_eco.rst``
     - routed ECO, rounds one and two
     - setup -106.6 ps, SIGNOFF FAIL on clock slew
   * - ``pass08_top_eco.rst``
     - routed ECO, rounds three and four
     - SIGNOFF OPEN at -0.219 ps
   * - ``pass09_top_vt_swap.rst``
     - threshold-swap stage
     - SIGNOFF PASS, flat timing -15.3 ps
   * - ``pass10_top_clock_swaps.rst``
     - clock-edge swaps
     - SIGNOFF PASS, flat timing passes
   * - ``clean_rebuild.rst``
     - ``make signoff`` from a fresh clone at de13be2 and c272542
     - SIGNOFF PASS at both levels, same files
   * - ``make_signoff_464ee24.rst``
     - ``make signoff`` at 464ee24
     - SIGNOFF PASS at both levels
   * - ``top_views.rst``
     - hand-off views of the top
     - LEF abstract and three Liberty views
   * - ``view_probe.rst``
     - views against their netlists
     - input constraints up to 53 ps optimistic
   * - ``views_calibration.rst``
     - views moved to the netlist at a shared slew budget
     - probe within 0.0 ps at both levels; the top to be rebuilt on them
   * - ``mutants.rst``
     - mutant survivors, three rounds of new checks and proofs
     - survivors caught, proved equal, or listed with their reason
   * - ``bist_final.rst``
     - memory test on the final netlists, fault-free and with injected faults
     - every run names exactly the faulty register file
   * - ``ir_repair.rst``
     - power-virus IR hot-spot repair stages of both levels
     - slice: one M5 pair at the east edge; top: M8 straps move nothing
   * - ``slice_rebuild.rst``
     - slice rebuilt with its IR repair, a hold margin and moved views
     - SIGNOFF PASS; hold +11.3 ps at the finish stage
   * - ``pass11_rtl_mends.rst``
     - two RTL mends with their bench tests, the test controls' slew, both
       levels rebuilt from synthesis
     - slice SIGNOFF PASS as before; top stopped at global route (hold -878 ps)

Pictures and maps
-----------------

.. list-table::
   :header-rows: 1

   * - file
     - run
   * - ``slice_placed.png``, ``top_placed.png``
     - first placements
   * - ``slice_final.png``
     - routed slice, fourth pass (b97970e)
   * - ``top_final.png``
     - routed top, seventh pass (950465d); the eighth to tenth passes draw
       the same picture
   * - ``slice_ir_vdd.png``
     - slice IR, first pass, before hot-spot repair
   * - ``slice_ir_vdd_second.png``, ``slice_ir_vdd_third.png``
     - slice IR, second and third passes
   * - ``slice_ir_vdd_fourth.png``
     - slice IR, fourth pass, signed off
   * - ``top_ir_vdd.png``
     - top IR, second pass, before hot-spot repair
   * - ``top_ir_vdd_third.png``, ``top_ir_vdd_sixth.png``
     - top IR, third and sixth passes; the seventh to tenth passes read the
       same hot spots
   * - ``slice_ir_repair_{vdd,vss}_{before,after}.png``
     - slice IR repair stage, before and after, one database and one scale
   * - ``top_ir_repair_{vdd,vss}_{before,after}.png``
     - top IR repair stage on the tenth top, before and after
