First placement of both levels
==============================

Both levels were placed at full size with ``SPLINE_EVALS`` = 1, scan flops
swapped in, 5% OCV and the locked uncertainty, at SS with ideal clocks
(``build/<level>/reports/placed_timing.txt``).

.. list-table::
   :header-rows: 1

   * - level
     - die (um)
     - cells after synthesis
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - SLVT share
   * - ``jtr_slice``
     - 153.3 x 132.3
     - 66,654
     - -26.0
     - -142
     - -13.5
     - 17.9%
   * - ``jtr_top``
     - 669.1 x 334.6
     - 41,736
     - -118.6
     - -5,333
     - -46.8
     - 15.5%

Slice
-----

The worst path ends in lane 3's C3 register. It starts at the registered
slice-index decode that selects the alignment bypass for slice 7, and runs
through the partial sum of lane 3 before the constant multiply by 10,923::

  last_slice_q$_DFF_P_/QN (SDFHx4_ASAP7_75t_SL)        42.0
  ...
  u_farrow/g_lane[3].g_part[2].u_stream/c3_q[11]/D    884.7
  required                                             858.7
  slack                                                -26.0

The miss is within the allowance of about 45 ps for a first placement. The
fix is in the RTL: the bypass select can be applied one stage earlier, on
the neighbour input alone.

The select came after the alignment register and drove 32 bits into 16
constant multiplies through two BUFx12f stages. Commit dafede9 puts it ahead
of that register, on the neighbour input alone, which needs the same number
of flops (``rtl/jtr_exchange.sv``). The bench passed 16 of 16 afterwards,
and the next placement, the first pass's (``runs/pass01_slice.rst``), closed
with 0.0 ps WNS and 0.0 ps TNS.

Top
---

The worst paths are the east port registers to ``sym_out_data``. The
registers were left free in placement and stood up to 500 um from the east
edge, so the output wire took 520 ps of buffers against the 410 ps output
budget::

  sym_out_data[212]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)     70.4
  ...
  sym_out_data[212] (out)                               590.6
  required (909 - 27 - 410)                             472.0
  slack                                                -118.6

The fix is a placement stage that pins each port register next to its pin,
in the side margin, before global placement (``flow/jtr_top/port_registers.tcl``).

Second top run
--------------

With the port registers in the side margins the top reached WNS -51.0 ps,
TNS -148 ps and hold -45.7 ps (ideal clocks, before any hold repair). The
worst path is now a scan path: a detector flop at the end of the top's
chain segment into slice 0's ``scan_in[6]``, which the slice's view captures
on the falling edge at its entry lock-up latch, so only half a period is
available::

  u_detector/weighted_re[0][25]$_DFF_P_/QN              47.8
  ...
  gen_slice[0].u_slice/scan_in[6] (jtr_slice)          459.4
  required (fall edge 454.5 - 27 - 19.1)               408.4
  slack                                                -51.0

The flow's SDC leaves ``scan_en`` free so that shift paths get hold repair,
which also times this path at the functional period. Sign-off holds
``scan_en`` low in ``func`` and times it at 10 ns in ``shift``. The chain
order should still put the segment's last flop next to slice 0's entry.

Commit 21d23d5 orders the chains in stripes, by columns in the slice and by
rows at the top, so that each chain ends near the next block. Its message
gives the third top run's WNS as -4.5 ps; no other figure of that run was
recorded.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
   * - 1
     - ``jtr_slice``
     - detailed placement
     - -26.0
     - -142
     - -13.5
     - not routed
     - not routed
     - 8,234 (synthesis) + 550 SRAM
   * - 1
     - ``jtr_top``
     - detailed placement
     - -118.6
     - -5,333
     - -46.8
     - not routed
     - not routed
     - 5,561 (synthesis)
   * - 2
     - ``jtr_top``
     - detailed placement
     - -51.0
     - -148
     - -45.7
     - not routed
     - not routed
     - 5,561 (synthesis)
   * - 3
     - ``jtr_top``
     - detailed placement
     - -4.5
     - not recorded
     - not recorded
     - not routed
     - not routed
     - not recorded
