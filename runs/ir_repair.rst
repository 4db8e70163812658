IR hot-spot repair
==================

Both levels' stages compute the power-virus IR themselves, with the sources
and sheet resistances of sign-off, and the hot-spot rule and repair shapes of
the specification (Power grid and IR drop). Each map pair below comes from
one database and one set of instance powers, before and after the repair.

Slice
-----

The slice's stage (``flow/jtr_slice/ir_repair.tcl``) ran in ``make`` at
4602c27, between the slice's detailed route and its ECO, on eight threads,
with the workload activity of ``gen_slice[0]`` from ``make ir-activity``. It
took 22.1 minutes, 15.7 of them in the reroute. A development run of the same
stage on the fourth slice's ECO database gave the same hot tiles and the same
strap pair.

Power and first map
~~~~~~~~~~~~~~~~~~~

The stage extracts the routed database, takes each instance's power at the
typical corner from the workload activity (``flow/ir_power.tcl``), and solves
both rails over the slice's M6 supply pins in a session of its own
(``flow/ir_analyze.tcl``) with the layers' sheet resistances. Given
sign-off's own instance powers of the fourth slice, that session reproduces
sign-off's figures exactly (1.79 mV VDD, 1.75 mV VSS). OpenSTA's propagated
activity gave 85.3 mW against sign-off's 33.0 mW, the XOR and XNOR gates
alone 30.3 mW against 3.2 mW, because it adds the toggle densities of a
gate's inputs along the adder trees. The stage cuts every propagated
density to the bound of a run without delays, which leaves 46.1 mW::

    34767 propagated densities cut to the zero-delay bound
    IR POWER jtr_slice 46.1285 mW, 5683 of 5683 register and macro outputs annotated
    IR timing before.spef: setup 0.0 ps at SS, hold -31.4 ps at FF
    IR before Worstcase IR drop: 2.32e-03 V
    IR before Worstcase IR drop: 2.18e-03 V
    IR hot threshold 2.100 mV, 2 hot tiles

Diagnosis
~~~~~~~~~

Both hot tiles lie at the east edge of the core at y = 46 um, around the
gated tree's leaf buffers. Below the east register file the core's last M5
pair stands at x = 141.5 um and the core ends at 146.8 um, so those rows
take their current over 5 um of M1 and M2 rails. Sign-off's map of the
fourth slice shows the same place as its worst VDD point (1.79 mV).

Fix and result
~~~~~~~~~~~~~~

One M5 pair of the core's shape went into the middle of that gap, and the
slice was routed again from a fresh global route (clean after five passes)::

    IR VSS strap at x 144.172 um, y 37.800 to 54.000 um, 32 via stacks
    IR VDD strap at x 144.364 um, y 37.800 to 54.000 um, 33 via stacks
    IR timing after.spef: setup -4.0 ps at SS, hold -31.5 ps at FF
    IR after Worstcase IR drop: 2.02e-03 V

The ECO stage then repaired the timing (``runs/slice_rebuild.rst``). The
table gives the stage's drops at 46.1 mW, in mV, the worst drop of each
place's cells. C1 is the clock root gate ``u_clock_gate/u_cell`` with
``clkbuf_0_clk_sym`` and ``clkbuf_1_0__f_clk_sym``, C2 the gated tree's root
buffers, C3 the register tree's root buffers, RW and RE the rows within a
strap pitch of the west and east register files.

.. list-table::
   :header-rows: 1

   * - place
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - worst in the slice
     - 2.316
     - 1.946
     - 2.182
     - 2.019
   * - mean over all cells
     - 0.560
     - 0.556
     - 0.562
     - 0.558
   * - hot tile 1, east edge, y 43.2 to 48.6 um (H1)
     - 2.316
     - 0.978
     - 2.182
     - 0.994
   * - hot tile 2, the tile west of it (H1)
     - 2.169
     - 0.831
     - 2.016
     - 0.828
   * - rows beside the west register file (RW)
     - 1.046
     - 1.046
     - 0.994
     - 0.994
   * - rows beside the east register file (RE)
     - 1.763
     - 1.763
     - 2.019
     - 2.019
   * - clock root gate and its buffers (C1)
     - 1.063
     - 1.063
     - 1.226
     - 1.226
   * - gated tree root buffers (C2)
     - 1.361
     - 1.361
     - 1.257
     - 1.257
   * - register tree root buffers (C3)
     - 1.392
     - 1.392
     - 1.961
     - 1.961

The worst drop after the repair lies at the east edge again, beside the east
register file, at 0.93 (VDD) and 0.96 (VSS) of the threshold. The named
clock risks (C1 to C3) stay below the threshold and are not repaired.

The maps ``runs/slice_ir_repair_vdd_before.png``, ``..._vdd_after.png``,
``..._vss_before.png`` and ``..._vss_after.png`` show the stage's voltage
tables of this run on one scale, 0 to 2.4 mV, with a colour bar and H1, C1
to C3, RW and RE marked::

    python3 scripts/ir_map.py build/jtr_slice/ir_repair/before_VDD.voltage.csv \
        runs/slice_ir_repair_vdd_before.png --supply 0.7 --scale-mv 2.4 \
        --label 146,46,H1 --label 74,2,C1 --label 74,64,C2 --label 90,38,C3 \
        --label 5,90,RW --label 142,90,RE

and the same for the other tables, with ``--ground`` for VSS.

Sign-off's ir check on the rebuilt slice (``runs/slice_rebuild.rst``), at
its own power of 33.0 mW, reads 1.57 mV (0.224%) VDD and 1.76 mV (0.251%)
VSS, against 1.79 mV and 1.75 mV on the fourth slice. Sign-off's powers put
no region above the 2.10 mV threshold, before or after; the repair is driven
by the stage's higher powers.

Top
---

The top's stage (``flow/jtr_top/ir_repair.tcl``, ``make top-ir-repair``)
reads the threshold-swap database ``eco_vt.odb`` and writes
``ir_repair.odb``. We ran it once at commit 2aa214a on the tenth pass's
``eco_vt.odb``, in a build clone, with the workload activity of
``make ir-activity`` and the slice's sign-off report of the fourth slice,
whose GDS the tenth top places. The rule's stage line ran on three threads
(``THREADS=3 FLOW_CPUS=12-14``) and took 10 min 23 s at a peak of 3.9 GB.
The stages before it were not run in that clone. An earlier run of the
same stage, before its input checks were moved ahead of the power session,
wrote the same report to the last digit. ``ir_repair.odb`` holds the same
instances, nets, wires and guides as ``eco_vt.odb`` and 142 more supply
shapes, the 24 straps and their 118 via arrays.

Power and sources
~~~~~~~~~~~~~~~~~

The top's own cells take their power from the workload activity, with the
same zero-delay bound as the slice's stage. Every slice instance draws the
33.007 mW of the slice's sign-off run. The grid is fed at the 735 M9 points
of the power table in ``signoff/jtr_top.toml``, each made a 1.6 um square
on its strap as sign-off makes it, and M8 and M9 take M7's sheet
resistance (0.401 ohm a square), as in sign-off::

    IR slice power 33.0070 mW from build/signoff/jtr_slice/report.json
    IR 735 bump source points
    20817 propagated densities cut to the zero-delay bound
    IR POWER jtr_top 321.8731 mW, 8620 of 8620 register and macro outputs annotated
    IR before Worstcase IR drop: 1.31e-02 V
    IR before Percentage drop  : 1.87 %
    IR before Worstcase IR drop: 1.32e-02 V
    IR before Percentage drop  : 1.89 %
    IR hot threshold 7.980 mV, 32 hot regions

With sign-off's own instance powers (the watts of its tenth-pass top IR
script) in place of the stage's, the stage's IR session gave the same
voltage as sign-off's tables at every one of the 308,009 instances, within
0.003 mV, and the same worst drops (9.19 mV VDD, 8.86 mV VSS). Sources,
resistances and the slices' loading therefore match sign-off's.

The stage's own power is higher. The top's own cells draw 57.8 mW against
sign-off's 37.1 mW from its gate-level run, and the wire buffers at the
south end of the middle column channel (``wire31873`` and its neighbours)
draw 2.5 times sign-off's figure. The worst drop of the stage lies there
(13.11 mV against 6.01 mV in sign-off), and the stage finds hot regions in
the row channel and at the south end of the column channel that sign-off's
powers leave below the threshold.

How a slice's current enters the top's grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both sign-off and the stage give each slice instance one power figure and
leave its placement on the grid to the solver, which ties the current of a
macro to one node on each of its supply pins, the node nearest the
instance's centre. A slice's 47.2 mA (33.007 mW at 0.7 V) thus enters the
top's grid on the slice's vertical centre line, at the middle of each of
its 24 M6 pins of a rail, and the voltage table reports the slice once, at
that line. The stage loads the slices exactly as sign-off does, which is
why the two agree to 0.003 mV on the same powers.

Hot spots and repair
~~~~~~~~~~~~~~~~~~~~

The 32 hot regions (6.4 um squares of the M8 and M9 mesh, threshold
7.98 mV) form 14 hot spots, labelled H1 to H14 on the maps. They are the
centres of seven slices on VSS (all but slice 6) and of the four outer
slices on VDD, the wire buffers of the middle column channel at its south
end (``wire31842``) and between the north slices (``wire33260``), and cells
in the row channel between the slice rows. The stage put one 0.6 um M8 strap of
the region's net into each hot region's mesh gap, reaching one mesh pitch
beyond it, 24 straps after merging, with 38 V7 arrays of 8 x 7 cuts
(78 nm pitch) to the M7 straps of their net and 80 V8 arrays of 5 x 14
cuts (114 nm pitch) to the M9 straps::

    IR via via7_8_544_600_8_7_78_78 from via7_8_544_1600_21_7_78_78, cut pitch 78 nm
    IR via via8_9_1600_600_5_14_114_114 from via8_9_1600_1600_14_14_114_114, cut pitch 114 nm
    IR VSS strap x 321.880 to 341.080 um, y 23.180 um, 2 V7 and 3 V8 arrays
    IR VDD strap x 321.880 to 341.080 um, y 26.380 um, 1 V7 and 3 V8 arrays
    IR VDD strap x 565.080 to 584.280 um, y 90.380 um, 1 V7 and 3 V8 arrays
    IR VSS strap x 321.880 to 341.080 um, y 259.980 um, 2 V7 and 3 V8 arrays
    IR VDD strap x 321.880 to 341.080 um, y 263.180 um, 1 V7 and 3 V8 arrays

The straps moved no hot spot by more than 0.17 mV. Drops are in mV at the
stage's powers, before and after, the worst of a spot's cells. The mean is
over every cell with a signal pin.

.. list-table::
   :header-rows: 1

   * - place
     - VDD before
     - VDD after
     - VSS before
     - VSS after
   * - worst in the top
     - 13.107
     - 13.093
     - 13.249
     - 13.232
   * - mean over the cells
     - 3.258
     - 3.256
     - 3.280
     - 3.274
   * - H1, slice 7 centre
     - 9.167
     - 9.149
     - 8.405
     - 8.393
   * - H2, slice 0 centre
     - 8.929
     - 8.917
     - 8.465
     - 8.453
   * - H3, row channel, ``wire31884`` (178.8, 152.3)
     - 10.355
     - 10.353
     - 10.671
     - 10.602
   * - H4, row channel, ``wire31936`` (178.9, 182.0)
     - 8.062
     - 8.068
     - 8.586
     - 8.594
   * - H5, row channel, ``wire31857`` (220.9, 155.8)
     - 8.839
     - 8.818
     - 8.535
     - 8.373
   * - H6, row channel, ``clkbuf_1_0_0_clk_sym`` (257.7, 167.4)
     - 4.884
     - 4.881
     - 8.478
     - 8.432
   * - H7, slice 1 centre
     - 6.572
     - 6.571
     - 8.169
     - 8.157
   * - H8, column channel south end, ``wire31842`` (332.2, 24.3)
     - 13.107
     - 13.093
     - 13.249
     - 13.232
   * - H9, column channel north end, ``wire33260`` (332.2, 260.0)
     - 8.997
     - 8.991
     - 8.852
     - 8.820
   * - H10, slice 5 centre
     - 7.014
     - 7.014
     - 8.012
     - 7.994
   * - H11, row channel, ``delaybuf_0_clk_sym`` (415.0, 167.7)
     - 8.307
     - 8.291
     - 5.775
     - 5.773
   * - H12, slice 2 centre
     - 6.412
     - 6.412
     - 7.992
     - 7.978
   * - H13, slice 4 centre
     - 9.158
     - 9.135
     - 8.089
     - 8.078
   * - H14, slice 3 centre
     - 8.855
     - 8.838
     - 8.338
     - 8.325
   * - slice 6 centre (not hot)
     - 6.735
     - 6.733
     - 7.624
     - 7.620

Under sign-off's powers the same straps took the top's worst drop from
9.19 to 9.17 mV on VDD (slice 4's centre) and from 8.86 to 8.83 mV on VSS
(``wire33260``).

Diagnosis
~~~~~~~~~

To find where the drop sits, we solved VDD again on ``eco_vt.odb`` with
the stage's powers and groups of layers at a thousandth of their
resistance, one group at a time (mV):

.. list-table::
   :header-rows: 1

   * - case
     - H8 ``wire31873``
     - H9 ``wire33260``
     - H13 slice 4 centre
   * - as built
     - 13.11
     - 9.00
     - 9.16
   * - M8, M9, V7, V8 at a thousandth
     - 11.98
     - 7.92
     - 2.28
   * - M1, M2, V1 at a thousandth
     - 4.86
     - 2.72
     - 8.87
   * - M6, V6 at a thousandth
     - 11.79
     - 8.70
     - 1.57
   * - M1 to M6, V1 to V6 at a thousandth
     - 0.69
     - 0.98
     - 1.44

* In the channels the drop lies mostly in the M1 and M2 rails. Even a mesh
  without resistance leaves H8 at 11.98 mV, so no M8 shape can repair it.
  These spots would need more feeds from M5 down to the rails of those
  rows.
* At a slice centre the drop comes from the model above. Most of a
  slice's 47 mA on a rail enters the one M7 strap of that rail beside the
  centre line, through short M6 pin segments and their V6 arrays, and
  leaves it through the V7 arrays over the slice's whole height. An ideal
  M6 or an ideal mesh spreads that current and takes the centre to 1.6 or
  2.3 mV. A local strap adds V7 arrays along 19 um of that 128 um line
  only.

The specification's top repair, local M8 straps only, therefore cannot
bring these spots below the threshold on this grid.

Block drop
~~~~~~~~~~

Per rail, the block's drop at 1.25 times the power-virus power is the sum
of the top's drop and the slice's, times 1.25. The slice's figures are its
sign-off run's: the fourth slice (0.256% VDD, 0.250% VSS) and the rebuilt
slice with its repair (0.224% VDD, 0.251% VSS).

.. list-table::
   :header-rows: 1

   * - figures
     - VDD
     - VSS
     - limit
   * - tenth top and fourth slice, sign-off
     - (1.313 + 0.256) x 1.25 = 1.96%
     - (1.266 + 0.250) x 1.25 = 1.90%
     - 3%
   * - tenth top and rebuilt slice, sign-off
     - (1.313 + 0.224) x 1.25 = 1.92%
     - (1.266 + 0.251) x 1.25 = 1.90%
     - 3%
   * - repaired top, sign-off's powers in the stage's session (1.310%,
       1.262%), rebuilt slice
     - (1.310 + 0.224) x 1.25 = 1.92%
     - (1.262 + 0.251) x 1.25 = 1.89%
     - 3%
   * - repaired top, the stage's powers (1.870%, 1.890%), rebuilt slice
     - (1.870 + 0.224) x 1.25 = 2.62%
     - (1.890 + 0.251) x 1.25 = 2.68%
     - 3%

The block stays within 3% in every row. At the stage's powers the top alone
reads 2.34% (VDD) and 2.36% (VSS) at 1.25 times, over its 1.9% share. The top
is not yet rebuilt on the repaired slice, so the top's figures are the tenth
pass's.

Maps
~~~~

``runs/top_ir_repair_vdd_before.png``, ``..._vdd_after.png``,
``..._vss_before.png`` and ``..._vss_after.png`` show the stage's voltage
tables on one scale, 0 to 14 mV, at 2 um a pixel, with H1 to H14 marked
from the stage's ``labels.txt``. They were drawn with::

    python3 scripts/ir_map.py build/jtr_top/ir_repair/before_VDD.voltage.csv \
        runs/top_ir_repair_vdd_before.png --pixel 2 --zoom 2 --scale-mv 14 \
        $(sed 's/^/--label=/' build/jtr_top/ir_repair/labels.txt)

and the same for the other tables, with ``--ground`` for VSS. A slice shows
as one point at its centre, under its label.

What was not run
~~~~~~~~~~~~~~~~

* The finish stage does not read ``ir_repair.odb`` yet, and sign-off was
  not run on the repaired top. Its figures under sign-off's powers come
  from the stage's IR session.
* The repair moved no cell and no signal wire, and the stage does not time
  the top. The new M8 lies over M7 signal wires and adds coupling that only
  the finish stage's extraction and sign-off will see.
* The deck was not run on the new shapes. The stage checks the 0.5 um
  spacing of every new strap to all M8 supply shapes and the cut pitches
  of its via arrays, which are the mesh's own.
* The stage's powers of the top's own cells lie 56% over sign-off's, as the
  slice's stage's do, so its hot spots in the channels are not sign-off's.
* The stage fails on ``tests/cases/ir_top_source_off_strap.toml``, a VDD
  bump point on a VSS strap (``make top-ir-repair-bad``)::

      Error: ir_repair.tcl, 80 IR REPAIR FAIL: the source VDD M9 (9.08, 17.712) lies on no M9 strap of VDD
