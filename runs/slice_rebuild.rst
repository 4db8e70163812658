Slice rebuilt with its IR repair, a hold margin and moved views
================================================================

The slice was built again in the build clone from its floorplan, since
``flow/libraries.tcl`` changed for the top's early views. The stages up to
the detailed route gave the same databases as the fourth slice, byte for
byte (md5 of ``2_floorplan.odb`` to ``clock_tree.odb`` compared). Three
changes then took effect: the IR repair stage between the detailed route and
the ECO (``runs/ir_repair.rst``), a hold margin in the ECO rounds, and the
views moved to the netlist at the slew budget (``runs/views_calibration.rst``).

Hold margin
-----------

Flat timing over both levels read hold inside slice 4 at +0.9 ps at FF in
the tenth pass, while the slice's own sign-off read +4.8 ps, so the ECO rounds
(``flow/eco.tcl``) now repair hold to a margin. A first run at 12 ps was
stopped: its first round took 2,149 delay cells, about 220 um2, which would
have taken the slice over its 53% utilization tolerance. The hold slack of
the IR repair stage's database at FF, per 2 ps bin, shows why::

    HIST -32 8      HIST 2 5     HIST 8 35      HIST 12 707
    HIST -8 1       HIST 4 3     HIST 10 232    HIST 14 1118
    HIST -4 1       HIST 6 3
    HIST 0 2

The earlier repairs leave most endpoints between 8 and 16 ps, so the margin
is 8 ps, and the delay cells go where hold is under 12 ps::

    routed: setup -4.0 ps, hold -31.5 ps
    eco1_hold: 284 delay cells
    eco1: setup 0.0 ps, hold 10.4 ps
    eco2_hold: 54 delay cells

The second round ran because the entry latches' feed was tuned again. The
detailed route ended with no violation.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - fourth slice
     - rebuilt slice
   * - setup at SS (finish stage)
     - 0.0 ps (the entry latch that borrows)
     - 0.0 ps (the same latch)
   * - hold, worst over SS and FF (finish stage)
     - +4.8 ps (sign-off)
     - +11.3 ps
   * - utilization (``make check-utilization``)
     - 52.8%
     - 53.0% (cells 9,075 um2, taps 61 um2, register files 562 um2, core
       18,298 um2)
   * - worst IR drop, the stage's powers (46.1 mW)
     - 2.32 mV VDD, 2.18 mV VSS
     - 1.95 mV VDD, 2.02 mV VSS
   * - view probe (``check-views`` on the slice)
     - 4,832 checks over 1 ps (old views)
     - PASS, every check within 0.0 ps at SS and FF

The whole sign-off of the rebuilt slice (``signoff run signoff/jtr_slice.toml
--record`` in the build clone at 47cd3a6's files, four threads, 65 minutes)
ended ``SIGNOFF PASS jtr_slice: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record``, with::

    figures: ... die_area_um2=18896 core_area_um2=18298 cell_area_um2=9074.6
    power_mw=33.042 period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.011452

The die-area goal of the locked limits (at most 18,900 um2) passed. IR at
sign-off's power: 1.57 mV (0.224%) VDD, 1.76 mV (0.251%) VSS. Mutants: the
three survivors (3, 17 and 90) are those that ``runs/mutants.rst`` proves
equal in function. ``runs/signoff.csv`` holds the run's figures.

The first-pass moves of the rebuilt slice's views, ps:

.. list-table::
   :header-rows: 1

   * - corner
     - input setup
     - input hold
     - late arcs
     - early arcs
   * - SS
     - +18.3 to +57.2
     - +32.9 to +45.0
     - +16.5 to +17.0
     - -11.6 to -21.7
   * - TT
     - +13.6 to +49.8
     - +25.8 to +34.0
     - +13.4 to +14.0
     - -7.9 to -15.7
   * - FF
     - +8.8 to +42.1
     - +20.4 to +27.0
     - +10.8 to +11.4
     - -5.7 to -11.8

The bad case of ``check-views``, the probe on the raw model, failed as it
must (2,416 checks over 1 ps at SS).

The top on the moved views
--------------------------

A trial of the top's stages to the clock tree, in a scratch clone on the
tenth slice's moved views at 999dc98 (four threads), and the rebuild on the
rebuilt slice's views (eight threads) gave, against the tenth pass::

    tenth pass   repair: 985 slew violations, 1,583 buffers; clock tree: setup -81.8 ps, 51 endpoints; 3,780 hold buffers
    trial        repair: 1,070 slew violations, 1,797 buffers; clock tree: setup -64.3 ps, 61 endpoints; 1,172 hold buffers
    rebuild      repair: 1,051 slew violations, 1,793 buffers; clock tree: setup -51.2 ps, 43 endpoints; 1,045 hold buffers

The slew budget costs about 210 buffers more at placement. The worst setup
endpoints moved from ``u_fit`` to slice inputs (``gen_slice[4]``'s
``in_data``), whose checks now carry the derate. The rebuild's first global
route then ended with 4 gcells of overflow on M4 at the north end of the
spine (GRT-0116), one on a gcell with no capacity. Its first route now lets
that overflow stand for the repair that follows (``flow/global_route.tcl``),
and the stage was started again.

Not done
--------

- Flat timing over both levels needs the rebuilt top. The effect of the hold
  margin on the flat hold is therefore not measured yet.
- The top's rebuild on these views started from its floorplan (see
  ``signoff/pending``).
