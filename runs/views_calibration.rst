Timing views moved to the netlist, with a shared slew budget
============================================================

The view probe (``view_probe.rst``) found both levels' Liberty views
optimistic as a parent times them. ``write_timing_model`` leaves the 5%
derate out of its input checks, and its clock-to-output arcs hold the late
path, so the early output delay reads late. The views are also scalar in
the input transition, while the tenth top brought 25 to 85 ps to the slice
clock pins at SS and up to 645 ps to the data pins (median 99 ps).

Fix
---

The view stage (``flow/timing_view.sh``, f1a69f8 and 999dc98) now writes the
raw model, times the level's final netlist and the raw model in a wrapper
port by port, rise and fall (``flow/view_slacks.tcl``), and moves every check
and arc of a port whose view is optimistic by the difference
(``flow/view_calibrate.py``), in two passes. Each corner gets a late view
and an early view. The top reads the slice's with ``read_liberty -max`` and
``-min``. Sign-off reads the late view.

Both levels share a slew budget (``flow/slew_budget.tcl``): 100 ps at a data
pin and 60 ps at the clock pin, at every corner. Input setup and output hold
are read with 100 ps on the data pins and a sharp clock, input hold and
output setup with a sharp data edge and 60 ps on the clock. The views carry
the budget as each input pin's ``max_transition``, so the top's repair and
its sign-off hold it.

The probe became ``check-views`` in ``make own-checks``, which fails where a
view is more than 1 ps optimistic. Its bad case in ``make check-own-bad``
is the slice's raw model.

Moves
-----

Both levels' tenth-pass layouts (the slice as signed off, the top on the
corrected slice views), first pass, ps:

.. list-table::
   :header-rows: 1

   * - level, corner
     - input setup
     - input hold
     - late arcs
     - early arcs
   * - slice, SS
     - +18.3 to +54.8
     - +32.8 to +43.2
     - +16.5 to +17.0
     - -11.7 to -21.9
   * - slice, TT
     - +13.6 to +48.3
     - +25.7 to +32.6
     - +13.4 to +13.9
     - -8.0 to -15.7
   * - slice, FF
     - +8.8 to +41.0
     - +20.3 to +25.9
     - +10.8 to +11.3
     - -5.7 to -11.8
   * - top, SS
     - +28.5 to +85.1
     - +35.9 to +60.4
     - +7.3 to +7.6
     - -18.6 to -46.6
   * - top, TT
     - +29.7 to +70.8
     - +27.1 to +44.9
     - +5.1 to +5.5
     - -9.0 to -35.9
   * - top, FF
     - +26.3 to +59.2
     - +22.2 to +36.9
     - +4.1 to +4.4
     - -3.9 to -28.5

With no slew on either pin the slice's input moves at SS were +4.3 to
+26.2 ps (setup) and +15.8 to +26.2 ps (hold), which is the derate alone.
The budget adds up to 29 ps on setup and 17 ps on hold. A clock slew of
90 ps instead of 60 would have added 6 ps more on input hold.

Probe
-----

.. list-table::
   :header-rows: 1

   * - views
     - result
   * - slice, raw model (the views as written before)
     - VIEW PROBE FAIL, 4,832 checks over 1 ps; inputs +18.3 to +54.8 ps
       setup and +32.8 to +43.2 ps hold at SS, outputs +11.1 to +20.8 ps
       hold
   * - top, tenth-pass views, against the top's netlist on the corrected
       slice views
     - VIEW PROBE FAIL, 17,230 checks over 1 ps; inputs up to +85.0 ps
       setup and +60.4 ps hold at SS, outputs up to +28.6 ps hold
   * - slice, moved views
     - VIEW PROBE PASS, every check within 0.0 ps at SS and FF
   * - top, moved views
     - VIEW PROBE PASS, every check within 0.0 ps at SS and FF (inputs'
       setup down to -1,160 ps, an unbound arc of the fabric reset against
       ``clk_sym``, which is left pessimistic)

Three runs of the stage failed before it held at the top. The netlist side
had run after ``write_timing_model`` in the same session, whose output
loads it leaves changed (up to 2 ps at the slice's outputs), so it now runs
in a session of its own. Unconnected bus inputs (``ahb_hburst``,
``ahb_hprot``) read zero slack in OpenSTA and are now read as untimed. The
fabric reset's check against ``clk_sym`` and its arc through a register to
``ahb_hresp`` bound two of its edges, so every arc of a port moves with it,
only in the pessimistic direction, and an input's move also reaches the
combinational arcs from it.

Not done
--------

- The top was signed off on the old slice views. It must be rebuilt from its
  floorplan on these, since every top stage reads them.
- The clock-tree arcs (``min_clock_tree_path``, ``max_clock_tree_path``) are
  the raw model's, at a sharp clock. The top's clock balance reads them.
- The moves are exact at the probe's loads and at the slew that makes each
  check worst within the budget, so within the budget every check is exact
  or pessimistic. A pin slower than the budget is the top's miss, which the
  views' max_transition shows.
