Seventh pass: routed ECO of the top
===================================

The seventh pass gives the top an ECO stage on its routed database
(``flow/jtr_top/eco.tcl``, two rounds run by ``flow/jtr_top/eco.sh``, each
in a session of its own). It ran in the sixth pass's clone. Every stage
ahead of the ECO found its inputs unchanged, so the ECO starts from the
sixth pass's routed top. The first round ran with the ECO script of
2bc4fc3, whose first-round steps 2646fbc keeps as they were, and the second
round, the finish and the GDS with the files of 2646fbc.

The second round ran by hand. Its first attempt under ``make`` lifted one
register at a time after hold repair and was stopped. The next stopped on an
assertion in the timing graph, because it read clock arrivals while it
walked paths that the reads made stale. The stage's stamp was then written
from the inputs and command line that ``make`` reads, so that ``make`` finds
the ECO current.

What the routed top missed
--------------------------

On the sixth top's extracted wires, with both corners in one session, 61
endpoints missed setup, in four groups:

- Lanes: the west input registers to slice 3 (west_data[419] to in_data[35],
  -191.1 ps), and slice 0's outputs to the east registers
  (sym_out_data[22], -159.5 ps). Their wire buffers stood along the global
  router's detour. Slice 0's out_data[22] ran through seven BUFx12f by way of
  column channel 0, the spine and the middle column channel, 809 ps from the
  slice pin to the register.
- u_fit's multiplier, fed by the gain registers of u_regs_sym (-111.2 ps).
  Its logic fits the period, but the gain registers' clock came 849 ps after
  the edge against 649 ps at the product registers, behind a BUFx16f that
  repair had put in the middle column channel and a leaf buffer with a dummy
  load.
- scan_out[0] from slice 7 (-94.5 ps here, -66.7 ps at sign-off), through
  two BUFx3 over 300 um.
- A few ps on paths inside u_detector and the ring.

Hold read -47.2 ps (sym_in_valid to u_framing/pilot at SS). With both
corners loaded this is pessimistic. Sign-off, one corner at a time, read
-21.3 ps on the same path.

The rounds
----------

The first round, on the routed database:

- clock-tree edits for the port-register window and the clock-pin slew
  (below);
- a delay cell on the reset input of each reset synchronizer's test bypass
  (3), which only the shift path passes through;
- sizing and threshold swaps for setup (333 cells), then delay cells for
  hold at a 4 ps margin (152);
- lane repeaters: a run of single-load buffers over more than 150 um, on a
  path within 25 ps of failing or on one within 100 ps whose hops are 30%
  longer than the course, is replaced by BUFx12f repeaters every 100 um along
  the shortest course through the channels (9 runs, 48 repeaters);
- late launches: a launching register whose clock arrives over 100 ps after
  its capture register's moves ahead of its leaf buffer (gain[1], gain[3]
  and gain[9]);
- a BUFx12f amid the three reset synchronizers' bypass gates on test_mode's
  net;
- new guides for the shorted ring link (below).

A scratch session on the sixth database showed what the lane repeaters
gain on placement estimates: west_data[419] to in_data[35] +273.2 ps
through five repeaters (525 um), slice 0 to sym_out_data[22] +231.8 ps
through seven (730 um), scan_out[0] +26.0 ps.

Routing only the changed nets failed. With every other wire in place, the
detailed router counted 556,606 violations a fifth of the way through its
first iteration, at 23.8 GB, where the sixth pass's full route had 2,077 at
the same point::

    Completing 10% with 181648 violations.
    Completing 20% with 556606 violations.

The incremental global route before it had no earlier route in the session,
and which of the two misread the existing wires was not found. Each round
now removes every signal wire and routes the whole top on the incremental
route's guides, as the slice's ECO does, on twelve threads: 49.3 minutes in
the first round and 50.7 in the second, each with no violation.

The second round, on the first round's extracted wires, lifted the six
other gain registers that then led the misses (gain[4] to u_fit,
-104.2 ps) ahead of its hold repair, sized 127 cells and added 14 delay
cells. No lane needed repeaters.

Ring link shorts
----------------

The global route laid gen_slice[7].right_in[2] up M7 in the gcell column
from x = 21.660 to 22.230 um, wholly over slices 0 and 7, with via stacks
from M4 at each pin. Bits 1 and 3 of the same link left their pins on M4
and ran up M5 in the margin (guides in nm)::

    bit 2 M7 via M7 21660 143070 22230 192090
    bit 2 M4 via M5 21660 191520 22230 192090 term 1
    bit 1 M5 via M5 21090 144780 21660 190380

The slices' west edge (21.648 um) lies 12 nm short of the gcell line at
21.660 um, and the slice-edge blockages of ``flow/jtr_top/pdn.tcl`` cover M6
and M7 only in the gcell that the edge cuts, so the pins' own gcell column
keeps M7 open over the slice. The ECO gives the net guides on M4 from each
pin into the margin's gcell column and on M5 up that column, and removes its
wire. Both rounds routed with no violation. The lasting fix belongs to the
floorplan: block the pins' gcell column too where the edge leaves it wholly
over a slice (the west edges of slices 0, 7, 2 and 5).

Clock-tree edits
----------------

Sign-off holds the port registers within 45.45 ps of the mean of all clk_sym
register clock pins. The sixth top had eight beyond it at SS and four clock
pins over the 60 ps slew limit at TT.

.. list-table::
   :header-rows: 1

   * - registers
     - cause
     - edit
   * - u_framing's pilot, strobe_west and valid_west (+98.2 ps at SS)
     - their leaf stood behind three BUFx4 balance buffers (61 ps at TT)
       that the tree stage added on placement estimates
     - the leaf goes ahead of the three buffers, which are removed
   * - u_valid_delay's sym_out_valid and sym_out_strobe (+82.0 ps)
     - 115 um from their branch buffer, with a 73 ps edge
     - a BUFx12 of their own halfway from the level-one buffer, and delay
       cells on the scan link after them (2) and on the two output
       buffers (2 and 1), whose hold the earlier clock takes
   * - u_sym_reset_sync's stages (+90.3 ps)
     - the leaf buffer 136 um from its branch buffer, 133 ps input edge
     - a BUFx12 a third of the way out feeds it, and the leaf, one size
       up, moves to two thirds
   * - sym_out_data[1023] (-53.5 ps, 144.9 ps edge)
     - left on the parent net of its column of leaves, 92 um from the
       driver
     - joins the leaf buffer beside it
   * - lock-up latches 7, 3 and 0 (96.1, 61.0 and 60.1 ps edges)
     - each alone at the end of a long fabric-clock wire
     - a BUFx8 on each branch

In a scratch session with these edits on placement estimates and every other
net on its routed parasitics, no port register lay beyond the window at SS,
TT or FF, and no register clock pin was over 60 ps at TT (worst 46.6 ps).

The window's mean in sign-off is that of every clk_sym register. The tree
stage's balance (``mean_arrival`` over ``port_register_ids`` in
``flow/cell_edits.tcl``) aims at the port registers' own mean and leaves out
the reset synchronizer's stages, 535.8 ps against sign-off's 546.5 ps at TT.

Figures
-------

.. list-table::
   :header-rows: 1

   * - stage (extracted, both corners in one session)
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - DRC
     - area with the slices (um2), utilization
   * - sixth pass, routed
     - -191.1
     - -2,220.6
     - -47.2
     - 6 shorts
     - 160,162, 72%
   * - after the first round
     - -104.2
     - -1,279.7
     - -10.7
     - 0
     - not recorded
   * - after the second round (finish)
     - -106.6
     - -1,382.9
     - -4.0
     - 0
     - 160,181, 72%
   * - sign-off (func)
     - -106.6 (SS)
     - -1,383 (SS)
     - +13.3 (SS), -4.0 (FF)
     - routing and drc pass
     - not recorded

Every lane closed in the first round. What is left is u_fit's multiplier.
The finish report's ten worst paths start at gain[0], gain[6] and gain[8]
(-106.6 ps), registers that neither round lifted. Each round takes the
launch register of the paths that it lists, and the second round's 20 paths
an endpoint most likely all came from the registers that it did lift, since
paths from one register to one endpoint through different gates count
apart. The next round must lift the whole group of late gain registers by
start point, or the balance buffer ahead of the u_regs_sym north leaves
(clock_balance_clk_sym_16) must go, as three went ahead of u_framing's leaf.
The hold misses of -4.0 to -2.4 ps are scan links between
u_regs_sym's pilots registers, whose launch clock comes 25 to 70 ps before
the capture's at FF.

The finish report also lists 17 pins over the 0.32 ns slew limit at SS
(place24934/A at 448.7 ps the worst). They were in the sixth pass too,
behind test_mode's 1.558 ns. They sit on lanes whose paths have more than
100 ps of slack, which the ECO does not replan, and the ECO has no
electrical repair of its own.

Sign-off
--------

The whole run with ``--record`` (ten threads, 71 minutes, 3,805 s of it in
drc, recorded at 950465d) ends SIGNOFF FAIL: 27 checks pass, clocks fails,
and slack and electrical are open.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, size, design, placement, structure, crossings, grid, bench,
       parasitics, corners, coverage, equiv, macros, rtl, lvs, gatesim,
       power (301.0 mW), exceptions, constrained, sdc, ir (1.313% VDD,
       1.263% VSS), routing (0 violations, 0 opens), mutants, drc, levels,
       goals, faults
     - pass
   * - slack
     - open: setup -106.6 ps at SS on 31 of 15,574 endpoints (1.383 ns in
       all), gain[0] to u_fit; hold -4.0 ps at FF on 4 endpoints (scan
       links between u_regs_sym pilots registers); setup met at TT and FF,
       hold met at SS and TT, the shift-mode removal met
   * - electrical
     - open: 17 pins over 0.32 ns at SS, place24934/A at 0.449 ns the worst
   * - clocks
     - fail: the port-register window passes in every mode and corner (0
       of 2,055 beyond it, 8 in the sixth pass), but 9 of 6,476 register
       clock pins are over 60 ps of slew at TT, u_regs_sym/gain[9] at
       188.4 ps

The nine pins are the gain registers that the late-launch step moved onto
the leaves' input net (net33262), which wire33263 drives from the middle
column channel with a slow edge. The clocks row had been taken out of the
pending list ahead of the run, since the ECO was to close it, so the new
miss reads as a fail, and it stands in the list since. Moving a register
ahead of its leaf buffer gains the leaf's delay, but puts its clock pin on a
net built to drive leaf buffers, and the ECO checked neither the pin's slew
nor which launch registers were still late. The next round must give the
late group a leaf buffer of its own on that net and take every late
register of the group at once, by start point rather than by path.

The IR figures and hot spots match the sixth pass's map: 9.19 mV VDD at the
centre of slice 4 and 8.84 mV VSS at wire33260 in the middle column
channel. The picture ``runs/top_final.png`` was drawn from this pass's
routed top.

Own checks
----------

SLVT 13.7% slice, 12.9% top, 13.6% block; slice utilization 52.8%; the six
plain channels at 11.976 um; latency 111 cycles; idle standard-cell power
1.2% of full load (top 4.6%); clock-pin slew not applicable; scan shift
passes through every chain at both levels (top with its slices: 50,892
flops). Flat timing fails: func and idle setup -106.6 ps at SS, hold
-4.0 ps at FF; shift hold -4.0 ps at FF on the same scan links. The shift
removal miss of the sixth pass is gone.

Not done
--------

- The global-route stage still buffers lanes along the router's detours,
  and the ECO mends them afterwards. The lasting fixes are left to a pass
  from the floorplan: electrical repair on the lanes' straight course, the
  slice-edge gcell blockage at the ring links' pins, and the tree stage's
  balance aimed at the mean of every register, as sign-off reads the
  window.
- ``make signoff`` had still not run end to end at one commit.
