Eppingen-JTR integration notes
==============================

Chip integration places ``jtr_top`` as one hardened block, once per
subcarrier. The block holds its eight ``jtr_slice`` instances and their 16
register files (``fakeregfile_128x64``), so the chip sees only the top's
outline, pins, supply straps and timing views. The slice's own files are
handed off too, for flat timing across both levels. Ports, registers and
their behaviour are given in the interface description, and the function in
the specification. These notes give what the chip needs beyond that.

Every figure below names the run it comes from. Unless a row says
otherwise, the layout is the tenth pass of the top on the fourth slice
(``runs/pass10_top_clock_swaps.rst``), which the build at 9749b58 holds. Its
whole sign-off ran in the clean clone at 464ee24
(``runs/make_signoff_464ee24.rst``) and ended SIGNOFF PASS at both levels.
The slice has since been rebuilt (``runs/slice_rebuild.rst``) and the top is
being rebuilt on it, so these figures will be taken again from the rebuilt
layouts.

Hand-off files
--------------

``make handoff`` builds both levels if a source has changed, then copies
their files into ``build/handoff/<level>/`` and writes ``MANIFEST`` (file,
level, kind, corners or mode, size, SHA-256) and ``SHA256SUMS``, which
``sha256sum -c`` reads. A file that is missing, or older than its level's
final database, stops the target, and the manifest is written last, so a
hand-off without one is incomplete.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``<level>.gds``
     - final layout, the top with the slices' layout merged in
   * - ``<level>.lef``
     - abstract
   * - ``<level>_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing views at SS, TT and FF (see Timing views)
   * - ``<level>_<corner>_early.lib``
     - early views, included once the level's build writes them
   * - ``<level>.v``
     - final netlist, without fill, decap and tap cells
   * - ``<level>.spef``
     - parasitics; the kit has one set of extraction rules, so one file
       serves every corner
   * - ``<level>_func.sdc``, ``_idle.sdc``, ``_shift.sdc``
     - constraints by mode, standalone (see below)

The register file has no layout in the kit. Its cells are empty in both
GDS files, and its LEF, Liberty (typical only) and behavioural model are the
kit's own. A memory with a layout must take their place, under the same
abstract, before the chip's GDS is complete, and the block's DRC and LVS
results say nothing about the inside of the register files.

Hand-off SDC
~~~~~~~~~~~~

The project's constraints (``flow/<level>/<mode>.sdc``) count every port
budget from the mean clock arrival at the level's registers, through the
installed sign-off tool's SDC procedures (``/opt/signoff/sdc.tcl``), which
pick the register nearest the mean as the reference pin. The hand-off SDC is that result written out. An
OpenSTA session per level and mode loads the final netlist and SPEF at all
three corners, reads the mode's constraints and writes them with
``write_sdc``, so the reference registers, the propagated clocks and every
value are literal and nothing outside the file is read. Because all
corners are loaded, each reference register is the one nearest the mean at
SS, TT and FF together, and one file serves every corner.

``make handoff`` then reads each hand-off SDC back in a fresh OpenSTA
session, from the collected netlist, SPEF and (for the top) slice views
alone, and fails on any warning while the file is read or on any worst
slack that differs from what the source constraints gave: over all paths,
from the inputs and to the outputs, setup and hold, at each corner (18
figures a mode).

``make handoff-bad`` runs the collection with a view that no rule writes
and on a build whose final database is newer than its files, and the
read-back on a copy of the slice's functional SDC without its reference
pins and on a copy that sources those procedures again. All four must fail, and
did in the run at 965cbcb (the copy without reference pins differed in all
18 worst slacks).

In the run of ``make handoff`` at 863f305, on the build of 9749b58, all six
files read back without a warning and with the source constraints' 18
worst slacks. On two threads each writing session took 2.0 to 2.7 minutes
and each read-back about 1.2 minutes. The functional and idle files are the same, since the
constraints treat every mode but shift alike.

The sign-off reads the source constraints one corner a session, so its
reference registers can differ. Against its timing reports at 464ee24, the
hand-off files give the top's worst setup and hold slack exactly in every
mode and corner (for example +10.9 ps of setup at SS and +4.5 ps of hold at
FF in func), and the slice's within 0.21 ps (shift setup). On the port
paths alone they differ by up to 1.0 ps at the top and 0.26 ps at the
slice. This comparison was made once, from the sign-off's reports, and
``make handoff`` does not repeat it.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - signal pins
     - supply pins
     - layers the abstract blocks
   * - ``jtr_top``
     - 670.872 x 335.424
     - 2,168: 2,054 on M4 (west and east), 114 on M5 (north and south)
     - M9 straps of VDD and VSS
     - M1 to M8, whole outline
   * - ``jtr_slice``
     - 147.912 x 127.752
     - 607: 415 on M5 (north and south), 192 on M4 (west and east)
     - M6 straps of VDD and VSS
     - M1 to M6, whole outline

The top routes signals on M1 to M7 and carries its supply mesh on M8 and M9.
Its abstract blocks M1 to M8 over the whole outline and gives the M9 straps
as its supply pins, so no chip signal crosses the block. The pin sides of
the top, as the hand-off LEF of the run at 863f305 gives them:

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - position
   * - west
     - ``sym_in_data[1023:0]``, ``sym_in_valid``, ``sym_in_strobe``,
       ``clk_sym``, ``rst_sym_n``
     - the data over the whole edge (y 4.0 to 331.4 um), clock, reset,
       valid and strobe at mid-edge (y 166.2 to 169.2 um)
   * - east
     - ``sym_out_data[1023:0]``, ``sym_out_valid``, ``sym_out_strobe``
     - as on the west edge
   * - north
     - ``clk_fab``, ``rst_fab_n``, every ``ahb_*`` port
     - x 329.9 to 341.0 um, above the spine
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``, ``scan_en``, ``test_mode``
     - x 331.5 to 339.4 um

The sign-off assumes a ``BUFx4_ASAP7_75t_L`` driving every input, 10 fF on
each ``sym_out_*`` port and 5 fF on every other output. The top buffers
every port that switches.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - uncertainty (setup, hold)
     - registers
   * - ``clk_sym``
     - 909 ps
     - 27 ps, 8 ps
     - datapath, slices, symbol side of the crossings
   * - ``clk_fab``
     - 2,000 ps, asynchronous to ``clk_sym``
     - 60 ps, 60 ps
     - register port, fabric side of the crossings
   * - both, in shift
     - 10 ns, in phase
     - as above
     - every scan chain

The insertion delays below are the clock-tree arcs of the top's timing
views, from the clock pin to the earliest and latest register, with the
mean arrival at the port registers from the sign-off at 464ee24. The port
budgets count from that mean, so chip integration balances the block's
clock pins by it. Sign-off holds every port register within 5% of the
period of the mean (45.45 ps on ``clk_sym``); the farthest was 40.0 ps at
SS (``west_data[448]``), 34.7 ps at TT and 35.9 ps at FF.

.. list-table:: Insertion delay, rise (fall) in ps
   :header-rows: 1

   * - clock, corner
     - earliest register
     - latest register
     - mean at the port registers
   * - ``clk_sym``, SS
     - 621.0 (697.0)
     - 852.9 (945.6)
     - 718.8
   * - ``clk_sym``, TT
     - 303.3 (323.8)
     - 674.9 (734.0)
     - 552.4
   * - ``clk_sym``, FF
     - 256.7 (268.7)
     - 573.0 (614.8)
     - 457.3
   * - ``clk_fab``, SS
     - 251.7 (271.4)
     - 379.8 (413.1)
     - 373.8
   * - ``clk_fab``, TT
     - 201.5 (216.4)
     - 308.9 (335.1)
     - 297.9
   * - ``clk_fab``, FF
     - 172.5 (184.7)
     - 270.9 (294.0)
     - 255.2

The clock pins load the chip's tree with 11.9 to 12.4 fF (``clk_sym``) and
9.8 to 10.3 fF (``clk_fab``) from SS to FF. Clock-pin slew inside the block
is at most 49.1 ps at TT (sign-off's limit 60 ps).

Resets
------

Both resets are active low and asserted asynchronously. ``rst_sym_n`` is
released through a two-stage synchronizer on ``clk_sym``. ``rst_fab_n`` is
the bus's HRESETn and must be released synchronously to ``clk_fab``, as
AHB-Lite specifies, within its 360 ps input budget. The register port's bus
state takes it as a synchronous reset, and the register copies and the
symbol side take it through a two-stage synchronizer on their own clock. A
reset must be held for at least its minimum length below, counted in cycles
of its running clock.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_sym_n``
     - 8 ``clk_sym`` cycles
     - the symbol side, the slices, the memory test and the fabric copy of
       the symbol registers
   * - ``rst_fab_n``
     - 4 ``clk_fab`` cycles
     - the register port, and through its synchronizer on the symbol side
       the symbol configuration, so the datapath is disabled

No release order is required, and the two resets may overlap in any way.
The bench uses both orders: its power-on reset releases ``rst_fab_n``
first, and its ``reset_both`` run pulses the two at ten offsets between
-9.7 and +7.6 ns. Until the fabric side has seen the symbol side leave
reset, a transfer to a symbol register ends with ERROR and changes nothing,
so software can repeat its first write until it is answered with OKAY. After either reset software
programs the registers again and sets ``CTRL.ENABLE``.

``rst_fab_n`` also reaches ``ahb_hreadyout`` and ``ahb_hresp`` without a
register, which hold high and low while it is low. In test mode both resets
pass straight from their ports, and the tester holds them released through
shift.

Port budgets
------------

The block meets the specification's port budgets: 360 ps of
input delay on the symbol inputs and 410 ps of output delay on the symbol
outputs, 1,000 ps each way on the AHB-Lite port, and 360 ps and 410 ps on
the other ports of each clock (``rst_fab_n`` and ``scan_in`` count from
``clk_fab``, the other test and reset ports from ``clk_sym``), each from
the mean arrival above, with a minimum of 0 ps. In shift every port gets 3 ns at
10 ns. The margins left, from the sign-off's timing reports at 464ee24
(``build/signoff/jtr_top/timing``, worst path of each group, functional
mode; idle gives the same figures):

.. list-table:: Port margins in ps, functional mode
   :header-rows: 1

   * - ports
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - ``sym_in_data``
     - 55.7
     - 207.7
     - 291.6
     - 50.6
     - 36.3
     - 29.0
   * - ``sym_in_valid``, ``sym_in_strobe``
     - 93.7
     - 199.1
     - 258.7
     - 55.3
     - 49.5
     - 41.0
   * - ``rst_sym_n`` (recovery, removal)
     - 212.4
     - 288.2
     - 328.9
     - 76.9
     - 51.9
     - 40.1
   * - ``rst_fab_n`` into registers
     - 897.8
     - 1,028.7
     - 1,098.9
     - 207.5
     - 119.7
     - 72.7
   * - AHB-Lite inputs
     - 14.2
     - 296.1
     - 451.1
     - 96.9
     - 46.8
     - 20.0
   * - ``scan_in``
     - 985.3
     - 1,076.3
     - 1,127.4
     - 62.7
     - 52.8
     - 46.0
   * - ``sym_out_data``
     - 216.8
     - 297.9
     - 342.6
     - 122.5
     - 87.7
     - 59.7
   * - ``sym_out_valid``, ``sym_out_strobe``
     - 160.3
     - 252.0
     - 302.2
     - 229.4
     - 164.9
     - 127.0
   * - AHB-Lite outputs from registers
     - 620.4
     - 721.8
     - 777.5
     - 97.9
     - 51.7
     - 25.9
   * - ``rst_fab_n`` to ``ahb_hresp``, ``ahb_hreadyout``
     - 17.3
     - 193.5
     - 289.9
     -
     -
     -
   * - ``scan_out``
     - 56.3
     - 152.4
     - 208.0
     - 318.1
     - 240.6
     - 197.9

Two budgets are nearly used up at SS:

- ``ahb_haddr`` into the read-data register has 14.2 ps of the 1,000 ps
  input budget left.
- The path from ``rst_fab_n`` through to ``ahb_hresp`` has 17.3 ps left,
  because it takes both the 360 ps input delay and the 1,000 ps output
  delay within one ``clk_fab`` period, so chip integration must hold both
  budgets on it.

In shift the setup margins are 3.4 ns or more and the hold margins are those
of the functional mode, but for ``rst_sym_n`` (107.4 ps at FF, into
``config_clear``) and ``rst_fab_n`` (22.8 ps at FF, into a synchronizer).

Every path in this table starts or ends at a register of the top, so the
slices' views do not enter these figures, except for ``scan_out``, which
leaves slice 7.

Supply
------

VDD and VSS bumps alternate on a 50 um array over the whole block: 14
columns by 7 rows, 49 bumps of each net, centred on the outline with a VDD
bump in the south-west corner. Each bump feeds the M9 straps of its net
under its 16 um pad, three points a strap (357 VDD and 378 VSS points in
all). The grid is in ``flow/jtr_top/pdn.tcl`` and the feed points in the
top's sign-off configuration, written by ``make top-bumps``.

The specification's limit is 3% of static drop per rail at 1.25 times the
power-virus power, which is 2.4% at the power-virus power itself. The drops
of the two levels add, so 1.9% goes to the top (bumps to slice pins) and
0.5% to a slice (its pins to its cells). Sign-off measures at the
power-virus power, with the bumps as ideal sources, so the package and the
bumps' own resistance are not included. The right-hand columns scale the
measured drops by 1.25, since static drop is linear in current; that load
was not run.

.. list-table:: Static drop, typical corner (0.7 V)
   :header-rows: 1

   * - level, rail
     - measured
     - budget
     - scaled to 1.25 times
     - where
   * - top, VDD
     - 1.313% (9.19 mV)
     - 1.9%
     - 1.64%
     - centre of slice 4
   * - top, VSS
     - 1.266% (8.87 mV)
     - 1.9%
     - 1.58%
     - wire buffer in the middle column channel
   * - slice, VDD
     - 0.256% (1.79 mV)
     - 0.5%
     - 0.32%
     - a clock leaf buffer
   * - slice, VSS
     - 0.250% (1.75 mV)
     - 0.5%
     - 0.31%
     - the root buffer of the register clock
   * - block, VDD (the two worst points added)
     - 1.57%
     - 2.4%
     - 1.96%
     - against the 3% limit

The top's figures are from its sign-off at 464ee24, the slice's from its
sign-off in the same run (which repeats the fourth pass's, 0091cfb). The
power-virus power is 301.1 mW for the block, of which each slice draws
33.0 mW, both estimates (see Estimates). The IR maps before and after the
hot-spot repair are in ``runs/``: ``top_ir_vdd.png`` and
``top_ir_vdd_sixth.png`` (the sixth pass, whose hot spots the tenth pass
keeps) for the top, ``slice_ir_vdd.png`` and ``slice_ir_vdd_fourth.png``
for the slice.

Test
----

``test_mode`` high makes every clock gate pass the clock and takes both
resets straight from their ports. ``scan_en`` high selects the scan input of
every scan flop. In shift both clocks carry the tester's 100 MHz clock in
phase and both resets are held released, and leaving shift needs both
resets.

Chain k runs from ``scan_in[k]`` through the top's ``clk_fab`` segment, a
lock-up latch, the top's ``clk_sym`` segment and then slices 0 to 7, each
entered through a lock-up latch, to ``scan_out[k]``. Every stage is an SDFH
flop, which has only an inverted output, so a chain of odd length returns
its input inverted. Reset and clock-domain synchronizers are in no chain.

.. list-table:: Chains of the top with its slices (``make scan-shift-top`` on the build of 9749b58, as in ``make signoff`` at 464ee24)
   :header-rows: 1

   * - chain
     - flops
     - ``clk_fab`` segment
     - ``clk_sym`` segment
     - each slice
     - inverted
   * - 0
     - 6,357
     - 39
     - 766
     - 694
     - yes
   * - 1, 3, 4, 6
     - 6,359
     - 40
     - 767
     - 694
     - yes
   * - 2, 5
     - 6,366
     - 39
     - 767
     - 695
     - no
   * - 7
     - 6,367
     - 40
     - 767
     - 695
     - yes

That is 50,892 flops on 8 chains, with 9 lock-up latches on each. A shift
through the longest chain takes 6,367 cycles, 63.7 us at 100 MHz. The same
run shifted every chain of the final netlist and compared each bit.

Memory test
-----------

The memory test runs one March C- controller per slice over both register
files at once and is started through the AHB-Lite port. Every write below is
to a symbol register, so it completes with wait states.

#. Write ``CTRL`` (0x004) = 0 and read ``STATUS`` (0x020) until
   ``ENABLED`` (bit 8) is 0. A start while enabled ends with ERROR.
#. Write ``BIST`` (0x00C) = 1. ``STATUS.BIST_BUSY`` (bit 9) goes high, and a
   second start or an enable while the test runs ends with ERROR.
#. Read ``STATUS`` until ``BIST_BUSY`` is 0. On the symbol side it is high
   for 5,424 ``clk_sym`` cycles (4.93 us) from the edge that applies the
   start.
#. Read ``BIST_RESULT`` (0x030): bits 7 to 0 are done per slice and must
   all be 1, bits 23 to 8 are fail per register file (bit 8+2s is slice s,
   X; bit 9+2s is slice s, Y) and must all be 0.

The result holds until the next start or reset. The test leaves the
register files' contents undefined, and the next ``CTRL.ENABLE`` starts
framing afresh. The ``bist`` run of the bench does exactly this, and it
passed on the final netlist in the top's sign-off at 464ee24 (gatesim, from
three random starts and from all ones).

Estimates
---------

These figures rest on the register file's abstract model or its
typical-only view, and are estimates:

- Each register file counts 1.5 mW at one read and one write per cycle, the
  specification's figure for an abstract model. The slice's 33.0 mW, the
  block's 301.1 mW, and so every IR figure under Supply rest on it.
- The register file has a typical view only, which serves SS and FF with a
  10% derate. The slack of every path into or out of a register file, and
  the slice views' arcs wherever they pass one, are estimates at SS and FF.
- The register file has no layout (Hand-off files), so its area, pins and
  blockages are those of the kit's abstract.

Timing views
------------

Each level has a late and an early Liberty view per corner
(``LEVEL_CORNER.lib`` and ``LEVEL_CORNER_early.lib``). Read the late view
for max paths and the early view for min paths (OpenSTA: ``read_liberty
-max`` and ``-min``). A tool that takes one view per corner should read the
late one, whose output arcs are then up to 46.6 ps late for hold at the
top's outputs at SS (the early arcs' moves in
``runs/views_calibration.rst``).

The views are moved to the level's own netlist timing (final netlist and
SPEF, 5% derate, the loads of the level's constraints): every input check
and output arc, rise and fall, reads the netlist's slack or less at SS, TT
and FF. ``make own-checks`` holds this with ``check-views``, which fails
where a view is more than 1 ps optimistic (``runs/views_calibration.rst``).

Both levels share a slew budget: at most 100 ps at a data input and 60 ps at
a clock input, at every corner. Each check is exact at the slew within the
budget that makes it worst, so the views hold only for drivers that keep to
it. The views carry the budget as the ``max_transition`` of each clock and
data pin. ``scan_en`` and ``test_mode`` are constant in every mode and carry
the kit's 320 ps ``default_max_transition``.

The top's views listed here are those of the tenth top, moved at 999dc98.
The top is being rebuilt on the slice's moved views (``signoff/pending``),
and its views will be written again from the rebuilt layout. Before the
move, the tenth top's views read up to 85 ps more setup and 60 ps more hold
slack at its inputs at SS than its netlist, and up to 29 ps more hold at its
outputs.
