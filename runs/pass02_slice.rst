Second pass: the slice
======================

The slice was built again from its floorplan with the committed flow of
5edb682. The entry lock-up latches hang on the leaf of their nearest ungated
register, the register files have buffers of their own, the scan enable is
repaired at global route, and the latches' delay cells are made at global
route.

Global route stopped
--------------------

The first run stopped in the global-route stage::

  Signal 11 received
  grt::GlobalRouter::addDirtyNet(odb::dbNet*)
  dpl::Opendp::detailedPlacement(...)

The delay cells for the entry latches were made by database edits after the
router had finished and before ``global_route -start_incremental``, so
detailed placement moved cells on nets that the router did not know. They
are now made inside the incremental session, and the stage ran through with
16 delay cells and hold at +8.3 ps.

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
     - -43.5
     - not routed
     - not routed
     - 9,666, 49%
   * - global route
     - 0.0
     - 0.0
     - +8.3
     - 0
     - not routed
     - not recorded
   * - detailed route (extracted)
     - 0.0
     - not recorded
     - -1.8
     - not recorded
     - 0
     - not recorded
   * - ECO and route again (extracted)
     - -9.9
     - -17.3
     - +0.2
     - 0
     - 0
     - 9,688, 49%

The clock-tree stage needed 48 hold buffers, against 1,327 in the first
pass.

Sign-off
--------

The whole sign-off (5edb682, recorded at 407b811) ended SIGNOFF OPEN with 22
checks passing. Against the first pass:

.. list-table::
   :header-rows: 1

   * - check
     - first pass
     - second pass
   * - slack
     - setup -6.3 ps
     - setup -9.9 ps on three endpoints from ``slice_index_q``
   * - clocks, entry latches from the port registers' mean
     - 94 ps
     - 76 ps
   * - clocks, slew on the latches' leaf at TT (limit 60 ps)
     - 78 ps
     - 64 ps
   * - electrical, scan-enable pins (limit 0.32 ns)
     - 0.41 ns
     - 68 to 114 pins at 0.35 to 0.37 ns
   * - ir, VDD and VSS
     - 0.56% and 0.52%
     - 0.76% and 0.63%
   * - rtl
     - open
     - passes, its pending row removed

Detailed routing left setup at 0.0 and hold at -1.8 ps. The ECO's full
reroute, which the hold miss called for, cost the 9.9 ps of setup. The IR
hot spot moved to the north-east register file's own clock buffer, which
stands at the register file's clock pins above the last M6 supply pin (map
``runs/slice_ir_vdd_second.png``).

Not done
--------

The slice kept four open sign-off items (``signoff/pending``). Each needed
the slice built again, and the top after it. The third pass did that
(``runs/pass03_slice.rst``).
