Second pass: the top routed and signed off for the first time
=============================================================

The top was built from its floorplan on the second slice's views with the
flow of 5edb682, routed, and run through its first whole sign-off (recorded
at b213939).

Long nets after global route
----------------------------

Repair at global route left the top at -98.7 ps on the inputs of the east
slices (``gen_slice[4].u_slice/in_data[55]``), because the symbol bits
travel some 500 um from the west port registers to slices 3 and 4 in one
cycle. The stage's last incremental route, after hold repair, then put a few
nets on long detours, and the stage's report ended at -628.2 ps on one of
them::

  place28076/Y (BUFx3_ASAP7_75t_L)     829.2 ps
  gen_slice[0].u_slice/out_data[9] to sym_out_data[9]

Detailed route
--------------

The top routed in 68.6 minutes on eight threads: 13,536 violations after
the first iteration, 996 after the second, and 2 from the third on, which
the remaining iterations did not clear::

  violation type: Short  inst:gen_slice[1].u_slice  net:net37749  on Layer M6
  violation type: Short  inst:gen_slice[6].u_slice  net:net37536  on Layer M6

Both stand at x = 338.5 um on the east edge of a slice in the second column,
where a top wire on M6 meets the slice's obstruction. The top hands off its
routed database without an ECO round, since each round routes the whole top
again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area with the slices (um2), utilization
   * - clock tree
     - -29.3
     - -166.6
     - +9.8
     - not routed
     - not routed
     - 170,857, 73%
   * - global route
     - -628.2
     - -4,865
     - +6.0
     - 0
     - not routed
     - not recorded
   * - detailed route (extracted, final)
     - -389.1
     - -3,571
     - -28.1
     - not recorded
     - 2
     - 171,081, 73%

Sign-off
--------

The run is open on crossings, equiv, rtl, slack, clocks, electrical, routing
and ir, each with its figures in ``signoff/pending``. Every other check
passes but for the pending rows that only said that the top was not yet
routed, which were removed. drc ran on 483 of the die's 2,415 windows and
took 55 minutes of the run's 60.

The worst setup path is one of the detoured nets::

  place28076/Y (BUFx3_ASAP7_75t_L)      561.7 ps
  gen_slice[0].u_slice/out_data[9] to sym_out_data[9]   slack -389.1 ps

The worst hold miss is in shift, -376.7 ps on 231 endpoints, from the
fabric side's configuration word to the symbol side's copies
(``u_regs_fab/config_data[27]`` to ``u_regs_sym/pilots[59]``, a D pin). The
constraints exempt these crossings from hold only outside shift, where the
two clocks are one and the fabric tree runs some 490 ps ahead of the symbol
tree. The own flat timing reads the same figure.

The unread AHB inputs (burst, protection, lock and ``ahb_htrans[0]``) are
now listed under ``[[allow]]``, and the top's power table no longer names a
register file, which only the slices hold. Each slice counts with its own
run's 33.13 mW. A rerun of power and ir alone then gave 302.5 mW and::

  drop/VDD: 21.088 %  148 mV at wire31849 (601.398, 22.95)
  drop/VSS: 32.762 %  229 mV at wire32786 (422.658, 185.22)

The mean drop is 2.3 mV. The worst cells stand in the rows next to a
slice's south edge (y = 22.9 um below the south row, 185.2 um below the
north row), so those rows' rails are fed badly rather than the mesh being
weak (first map ``runs/top_ir_vdd.png``, before any repair).

Not done
--------

- No routed ECO at the top, so its misses stood as listed in
  ``signoff/pending``.
- The edge rows' feed was not repaired in this pass. The third pass's
  narrower grid halo round the slices did it (``runs/pass03_top.rst``).
