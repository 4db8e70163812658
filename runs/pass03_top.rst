Third pass: the top at the 53% outline
======================================

The top was built in the third pass's ``make signoff`` run
(``runs/pass03_slice.rst``) on the third slice's views, at 670.872 x
335.424 um. Two faults stopped it.

Grid stage stopped
------------------

::

  [ERROR PSM-0069] Check connectivity failed on VDD.

The fault lay at ``u_datapath_gate/u_cell``. With the smaller die the
gate's row in the middle of the spine is flipped, while the floorplan placed
the gate upright, with its VDD pin on the VSS rail. Since e440816 the gate
takes its row's orientation, and a scratch floorplan and grid then connect
every shape.

Global route stopped
--------------------

::

  Error: global_route.tcl, 38 invalid command name "NULL"

The delay-cell step met a hold endpoint whose pin the database's findITerm
did not find. f3c8c49 took such a pin for an output port and skipped it. The
stage was then run again by its stage command, with the later stages
(detailed route, finish, GDS, bump table), rather than by ``make``, since
``flow/cell_edits.tcl`` is an input of the slice's stages too and ``make``
would have rebuilt the slice from its clock tree for a change that its run
never reaches. The skipped pins were not ports: all 84 were scan inputs of
u_regs_sym registers, whose names hold brackets, which findITerm wants
escaped. Their hold was left to the stage's last repair. 9d343ee takes each
pin from its timing pin, and it had built no layout by the end of this pass.

Changes and their grounds
-------------------------

- A last electrical and timing repair after the global route's final
  incremental pass, routed in one more incremental round
  (``flow/global_route.tcl``). In a scratch rerun of the stage on the second
  top's tree database the round found 66 slew violations and 69 failing
  endpoints. The stage ended at setup -93.2 ps, TNS -1,072 ps and hold
  +2.2 ps, against -628.2 ps, -4,865 ps and +6.0 ps, and the 829 ps and
  698 ps stages of the detoured nets were split. Its worst path is then
  gen_slice[0]'s out_data[101] to sym_out_data[101], about 820 ps of buffers
  and wire across the die.
- Top grid (``flow/jtr_top/pdn.tcl``): the slices' macro grid halo is 1 um,
  against the rows' 2 um. In the second top's grid the M5 strap at
  x = 601 um stopped at y = 22.433 um, short of the VDD rail at 22.95 um of
  the row below the south-west slice, where the first map's worst VDD drop
  (21%) lay.
- Shift-mode hold exemption (``flow/jtr_top/constraints.sdc``, CROSSINGS):
  the paths from the configuration word into the symbol registers' D pins,
  and from the status word into the fabric registers' D pins, take no hold
  check in shift, where scan_en holds every scan flop on its scan input.
  ``make check-shift-exemption`` proves on the final top that every such D
  pin is on an SDFH cell whose SE follows scan_en through buffers (224 and
  230 D pins on the second top). It fails on a copy with one SE pin moved to
  an undriven net.
- Sign-off configuration (``signoff/jtr_top.toml``): the bus reset's
  crossing entry names only its synchronizer into the symbol side, since the
  register port takes rst_fab_n as a synchronous input, and the first
  slice's scan inputs are held at 0 in the functional comparison. Rerun
  alone on the second top, crossings and equiv pass.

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
     - area with the slices (um2), utilization
   * - clock tree
     - -15.2
     - -26.5
     - +10.0
     - not routed
     - not routed
     - 159,641, 72%
   * - global route
     - -95.3
     - -5,161
     - -83.3
     - 0
     - not routed
     - 159,946, 72%
   * - detailed route (extracted, final)
     - -96.7
     - -1,508
     - -50.4
     - not recorded
     - 6
     - 159,946, 72%

Clock tree: the balance step took clk_sym's sinks from 663.0-830.2 ps to
745.7-826.2 ps at SS with 145 buffers ahead of 108 drivers, and stopped
after its second round, which found no subtree a whole measured step
(57.5 ps) early. clk_fab's went from 326.6-481.5 to 441.5-481.2 ps with 11
buffers. The lock-up latches at the clock changes lay 268 to 614 um from
their nearest flop and stayed with the tree builder.

Global route: 0 overflow. The first repair found 591 slew violations and
1,731 failing endpoints (-267.6 ps at the datapath clock gate's enable) and
ended at -118.7 ps. Its hold repair put in only 9 buffers for 693 hold
misses. The last repair round found 48 slew violations and 882 failing
endpoints and put in 100 hold buffers for 77 hold misses. The stage ended at
setup -95.3 ps on the clock-gating check of the datapath gate (its enable
comes from sym_reset, clocked at 1,173 ps, and the gate at 314 ps), and at
hold -83.3 ps at FF on u_framing/pilot. That register's clock arrives at
880 ps against the 489 ps from which the port budgets count at FF, so on
global-route wires the u_framing leaves come some 390 ps late, far beyond
the tree stage's spread. add_hold_cells left 19 endpoints for want of setup
slack (u_framing's pilot, strobe and valid registers among them).

Detailed route: 90 minutes, 6 violations left after 64 iterations (13,021
after the first). They are M6 shorts between top wires and the slices'
obstructions on the east edges of slices 1, 3, 4 and 6 (x = 329.45 and
649.22 um). Wire 1,340.6 mm.

Sign-off
--------

The run at e93a92b, on the bump table that ``make top-bumps`` wrote from the
new grid (357 VDD and 378 VSS points), did not end in the pass, so it wrote
nothing to ``runs/signoff.csv``. Of the checks that ended, lock, size,
structure, placement, crossings, design, grid, equiv, macros, parasitics,
corners, coverage, power, gatesim, bench, lvs, constrained, sdc, exceptions
and mutants pass. Open:

- slack: setup -96.7 ps at SS on 107 endpoints (-1.54 ns in all, -5.17 ns in
  the second pass), gen_slice[5]'s ctl_clamp to u_regs_sym/clamp_any the
  worst; recovery -17.4 ps from rst_sym_n; output setup -7.8 ps at
  scan_out[4]; hold -31.6 ps at SS, -35.0 ps at TT and -50.4 ps at FF (39
  endpoints at FF, sym_reset to u_framing/pilot the worst). Shift hold now
  passes (-377 ps in the second pass).
- clocks: 306 of 2,055 port registers more than 45 ps from the mean at SS,
  u_framing/strobe_west 279 ps late, and 4 clock pins at up to 120.9 ps of
  slew at TT on scan_lockup_7_clk_fab.
- electrical: 58 pins over 0.32 ns at SS, the worst 1.154 ns at the reset
  pins of u_sym_ready_sync. The detoured nets of the second pass are gone.
- ir: 1.96% VDD (limit 1.9%) at gen_slice[7] and gen_slice[0], mean
  2.03 mV; VSS passes. The second pass read 21.1% and 32.8%, so the
  narrower halo fed the edge rows. Map ``runs/top_ir_vdd_third.png``, with
  hot spots at the west slices' centres and at wire31428 (338.7, 243.3) in
  the middle column channel.
- routing: the six M6 shorts.
- rtl: 443 of 6,389 next states and 96 slice inputs differ, 181 RTL and 116
  netlist registers unpaired, with the same cause as the slice's (the
  detector's arrays, u_detector/derotated_im[0][0] to [0][159] and [1][0] to
  [1][9] for 17 rows of 10 bits).
- levels: the slice's run is open.
- drc had not ended.

Own checks
----------

SLVT 13.4% slice, 11.8% top, 13.3% block; slice utilization 52.8%; channels
all at most 12 um (the six plain ones 11.976 um); latency 111 cycles; idle
standard-cell power 1.2% of full load; clock-pin slew not applicable (no SDC
limit); scan shift passes at the slice and at the top (8 chains, 50,898
flops); ``make check-shift-exemption`` passes on the third top (224 and 230
D pins).

Flat timing fails: func and idle setup -106.3 ps at SS, hold -31.6 ps at SS
and -58.8 ps at FF; shift hold -341.7 ps at SS and -254.8 ps at FF from
u_regs_fab/u_config_initiator/request to the first stage of u_regs_sym's
request synchronizer, which the constraints exempt from hold only outside
shift. Sign-off's shift mode does not report that path, since its crossing
entry for the synchronizers names no modes.

Not done
--------

- At global route, the datapath clock gate's enable arrives from registers
  clocked some 860 ps after the gate, and the u_framing leaves read some
  390 ps late. Neither had a fix in the flow yet.
- The delay-cell step of 9d343ee had built no layout.
