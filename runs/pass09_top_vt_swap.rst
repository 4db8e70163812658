Ninth pass: threshold swaps on the top
======================================

The ninth pass adds a stage after the top's four ECO rounds, ``top-eco-vt``
(``flow/jtr_top/vt_swap.sh`` with ``vt_swap.tcl`` and ``vt_flat.tcl``,
0dd4184), and the finish now reads its database (``eco_vt.odb``). A swap
between a cell's LVT and SLVT twins keeps its outline and pins, since the
two abstracts differ only in the threshold implant layers, so the stage
routes nothing and the parasitics extracted before the swaps hold after
them. The stage ran in the eighth pass's clone on the fourth round's
database, on eight threads in 14.1 minutes. The finish (2.2 minutes), the
GDS and the sign-off followed.

Why flat timing
---------------

The eighth pass's sign-off miss (the clock-gating check from sym_reset,
-0.219 ps) and the flat-timing misses (-33.9 ps on five slice inputs) both
want less delay from the launch register's clock to the endpoint, which a
threshold swap gives without moving a cell or a wire. The top's own timing
reads the slices through their Liberty views and does not see the flat
misses, so no ECO round could choose them. The stage reads the block flat,
as the own check does.

The stage
---------

- Extract: the ECO database's netlist and parasitics (64,197 nets).
- Choose (flat, func, SS): each pass reads every path within 5 ps of setup
  slack and swaps each of the top's LVT cells on its data part (from the
  launch register on, with slice cells, ports and clock cells left alone)
  to SLVT. Pass 1 took 28 paths and 141 cells (lane buffers and inverters,
  the launching port registers, repeaters). Pass 2 found 7 paths within
  5 ps and no LVT cell left on them. Flat setup at SS went from -33.9 to
  -15.3 ps, and hold at SS stayed +9.5 ps.
- Apply (the top's own timing, both corners): the 141 swaps leave the top's
  worst setup at -0.2 ps and hold at +4.5 ps (FF). Then, for each setup
  miss, the launch register's clock leaf goes to SLVT if the miss improves
  and the worst hold stays at 4 ps or above. clkbuf_leaf_33_clk_sym_regs
  (sym_reset's leaf, BUFx8) takes the gating check from -0.2 to +15.2 ps,
  and the worst hold from +4.5 to +4.2 ps (FF, u_regs_sym's armed register,
  one of the leaf's ten). 142 swaps in all.
- Check (flat, every swap): func at SS -33.9 to -15.3 ps, hold +9.5 ps; func
  at FF setup +130.9 ps, hold +0.9 ps before and after; shift at FF hold
  +0.9 ps before and after. The database is written only when no check
  shows a new miss or a hold slack under the guard.

The flat paths left under 5 ps after the swaps, with every top cell on their
data part already SLVT:

- west_data[450] to slice 3's row_q[66], -15.3 ps. The lane's last BUFx16f
  (place24439) drives 48.7 fF, and the INVx5 into the slice sits at the far
  end of that net (101.8 ps with its wire). It passes 60 ps of slew into the
  slice, with 2.4 fF on its output, and the slice's first input delay cell
  then takes 72.9 ps.
- slice 0's sample[2] to sym_out_data[2], -2.4 ps. The slice's output buffer
  (BUFx2) drives 28 fF of the top's wire, with 141 ps of slew at its output.
- The scan lock-up latches of slices 2 and 3 at 0.0 to +3.1 ps (latches
  that borrow).

The finish (extracted, both corners in one session) read setup +7.3 ps (TNS
0) and hold +4.2 ps. The layout, the wires and the area (160,201 um2, 72%)
are the eighth pass's, and ``runs/top_final.png`` stands for this pass too.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - DRC
     - area with the slices (um2), utilization
   * - ECO round four, finish (eighth pass, extracted)
     - -0.2
     - -0.2
     - +4.5
     - 0
     - 160,201, 72%
   * - threshold swaps, finish (extracted)
     - +7.3
     - 0.0
     - +4.2
     - 0
     - 160,201, 72%
   * - sign-off (func)
     - +7.3 (SS)
     - 0.0
     - +9.5 (SS), +4.2 (FF)
     - routing and drc pass
     - not recorded
   * - flat timing (func, own check)
     - -15.3 (SS)
     - not recorded
     - +9.5 (SS), +0.9 (FF)
     - not recorded
     - not recorded

Sign-off
--------

The whole run with ``--record`` (ten threads, 72 minutes, drc 4,290 s of
it, recorded at de13be2) ends SIGNOFF PASS: 30 checks pass; frozen,
antenna, rebuilt and record do not apply. Figures beyond the eighth pass's:
slack passes with setup +7.3 ps at SS (west_data[450] to slice 3's
in_data[66]), +112.4 ps at TT and +163.7 ps at FF, and hold +9.5 ps at SS,
+11.3 ps at TT and +4.2 ps at FF (u_regs_sym's armed register to
pilots[60]'s scan input), in func, idle and shift. ir reads 1.313% VDD at
slice 4 and 1.266% VSS at wire33260, and routing 0 violations and 0 opens of
64,197 nets. Power rose from 301.085 to 301.123 mW.

Own checks
----------

SLVT 13.7% slice, 13.1% top (12.9% before), 13.7% block; the other own
checks as in the eighth pass. Flat timing fails: func and idle setup
-15.3 ps at SS on 2 endpoints (slice 3's row_q[66] at -15.3 ps, the port
register sym_out_data[2] at -2.4 ps); setup +130.9 ps at FF; hold +9.5 ps at
SS and +0.9 ps at FF; shift setup +3,377.3 ps at SS and +3,649.9 ps at FF,
hold as in func. The stage's own bad case (``make check-own-bad``: swaps on
the ten worst hold paths at FF, 184 cells) was run on these netlists and
caught::

  VT FAIL check func fast: the swaps take hold from 0.9 to -24.0 ps

Why the views pass these inputs
-------------------------------

The slow view (``jtr_slice_slow.lib``) gives each slice input one scalar
setup and hold constraint (in_data[66]: setup -117.0 ps rising, -86.3 ps
falling; pin capacitance 0.869 fF), written from the view's SDC, which sets
no driving cell and no input transition. The slew that the top brings to the
pin therefore does not change the constraint, while in flat timing the
slice's first input delay cell slows with it (173 ps against 77 ps for the
next one on the eighth pass's worst path). Note that the INVx5's 60 ps is
its output slew into the slice.

A scratch session wrote the slow view again from the same layout with an
input transition on the data inputs. in_data[66]'s setup constraint grows
from -117.0 to -99.2 ps (rising) at 60 ps and to -83.7 ps at 120 ps, and
its hold constraint falls from 149.4 to 131.5 and 116.0 ps; in_data[101]
and [106] move alike. The top's own timing puts in_data[66] 22.6 ps above
the flat figure, which such a view at 60 ps would narrow by about 18 ps.

Not done
--------

- Two flat endpoints still miss, and each wants a routed change: a repeater
  beside slice 3's in_data[66] pin, so that the INVx5 into the slice no
  longer sits at the far end of a 48.7 fF net, and a buffer beside slice 0's
  sym_out_data[2] output pin, so that the slice's BUFx2 drives only that
  buffer.
- The lasting fix for slice inputs is a slew budget that both levels share:
  the views written at a stated input transition, and the top held to it at
  the slice pins (a transition limit in the top's SDC). It was not built,
  because the views and the whole top would be built again.
- The stage swaps every LVT cell on each flat path within 5 ps, not the
  fewest that would do (141 cells). In a scratch session the 68 LVT cells on
  the paths under 0 ps alone gave the same worst slack (-15.3 ps). Leakage
  rises with each swap, and power rose by 0.04 mW.
- The hold guard (4 ps) is thin. The leaf swap took the top's worst hold at
  FF from +4.5 to +4.2 ps, which sign-off confirms.
