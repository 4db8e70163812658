Hand-off views of the top
=========================

The block's requirements (Eppingen-JTR partition hand-off sheet, Hand-off)
ask for the abstracts and timing models of both levels, and ``make`` built
only the slice's. Since 66b7727 the two view scripts (``flow/abstract.tcl``,
``flow/timing_view.tcl``) take the level from ``LEVEL``, and the Makefile
writes the views of both levels by one rule (``views-slice``,
``views-top``). ``make top`` and ``make signoff`` include the top's.

- The top's constraints drive every input with a buffer in all modes, which
  ``write_timing_model`` would count into every arc. The view script holds
  ``set_driving_cell`` back while a level's ``views.sdc`` is read and logs
  the number of calls held back: 1 at the top, 0 at the slice. The top's
  ``views.sdc`` is the functional constraints, since the top's constraints
  treat every mode but shift alike.
- The top has no supply pins in its database, because its bumps land on the
  M9 straps, so the abstract writer gave every supply shape as a pin (a LEF
  of 12 MB, with pins on M1 to M9). The abstract now keeps only the M9 straps
  of VDD and VSS as the supply pins (104 and 105 rectangles) and blocks M1
  to M8 whole (the slice M1 to M6, as before). It has 2,168 signal pins
  (2,054 on M4 and 114 on M5) at 670.872 x 335.424 um. OpenROAD reads it with
  the kit's technology LEF, and OpenSTA reads the three Liberty views.
- The slice's views came out of the changed scripts with the same md5 as
  before, so no top stage ran again.

The views were written in the build clone at c272542 with the changed files
(1.6 minutes for the abstract and three views). The clock-tree figures that
the top's views give for ``clk_sym``, rise, min to max:

.. list-table::
   :header-rows: 1

   * - clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
   * - ``clk_sym``
     - 621.0 to 852.9
     - 303.3 to 674.9
     - 256.7 to 573.0
   * - ``clk_fab``
     - 251.7 to 379.8
     - 201.5 to 308.9
     - 172.5 to 270.9

The input constraints are those of a block whose port registers sit about
700 ps down its tree (at SS, setup -453.5 ps and hold +496.4 ps on
``sym_in_data[0]``, rise, against ``clk_sym`` at the port), so chip
integration balances the block's clock pins by the tree figures above. How
far the views are from each level's own timing is in
``runs/view_probe.rst``.
