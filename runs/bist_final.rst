Memory test on the final netlists
=================================

The memory test was simulated on the final netlists of both levels: the
top's netlist with its eight slices as the slice's own final netlist, run
from reset through ``BIST.START`` to ``BIST_RESULT`` over the AHB-Lite
port. It ran once fault-free from each of three start states and once with a
fault in each of the 16 register files. Every run passed: ``BIST_RESULT``
reads 0x000000FF fault-free, and with a fault it sets the done bits of all
eight slices and the fail bit of exactly the faulty slice and SRAM.

Set-up
------

* Netlists: ``build/jtr_top/final.v`` (md5 0029c4168c849a3974a92bd3ee8c5790)
  and ``build/jtr_slice/final.v`` (md5 1fea41c8de1cd32e48796d7737d69de9),
  from the layout build of commit 9749b58. That layout will be rebuilt, so
  these figures hold for this build only.
* Bench, model and scripts at commit ca4396f: ``tb/bist_tb.sv``, the
  register file model ``tb/fakeregfile_128x64.sv`` with its fault plusargs,
  ``scripts/bist.sh`` and ``tests/cases/bist_runs.txt``.
* Cells: 159 kit cells modelled from their TT Liberty functions
  (``scripts/netlist_cells.py``), with the project's own models of the
  clock gate and the register file. Zero delay, so timing is left to
  sign-off.
* Simulator: Verilator 5.046, two-state. Flops and memories start at zero,
  and in the runs ``fault_free_ones`` and ``fault_free_random`` at ones and
  at a random state (seed 5).
* Command: ``make bist-final`` on cores 11 and 12, which a sign-off run
  shared. The build took 1,390 s (Verilator reports 5.5 GB) and the 19 runs
  55 s together.

Each run simulates 5.099 us. ``STATUS.BIST_BUSY`` read low 5,433
``clk_sym`` cycles after the ``BIST.START`` write completed, against the
specification's 5,422 cycles for the test itself. The difference is the
write's crossing to the symbol side, the status copy and the polling.

Faults
------

A fault sits in one cell of one register file, which the model finds by its
own instance path. A stuck-at cell reads and stores its stuck value. A
coupling fault acts when a write changes the aggressor cell (on either edge,
or on the rising or falling edge alone), and then flips the victim cell or
forces it to 0 or 1. A victim in the same word takes the fault after the
write.

.. list-table::
   :header-rows: 1

   * - run
     - fault (word, bit)
     - BIST_RESULT
   * - fault_free, fault_free_ones, fault_free_random
     - none
     - 0x000000FF
   * - stuck0_slice0_x
     - stuck at 0 (0, 0)
     - 0x000001FF
   * - stuck1_slice0_y
     - stuck at 1 (64, 31)
     - 0x000002FF
   * - flip_slice1_x
     - (40, 7) flips when (90, 50) changes
     - 0x000004FF
   * - stuck1_slice1_y
     - stuck at 1 (127, 63)
     - 0x000008FF
   * - flip_slice2_x
     - (64, 16) flips when (64, 17) changes
     - 0x000010FF
   * - force0_slice2_y
     - (1, 33) forced to 0 when (1, 32) rises
     - 0x000020FF
   * - stuck0_slice3_x
     - stuck at 0 (126, 1)
     - 0x000040FF
   * - flip_slice3_y
     - (13, 3) flips when (12, 3) changes
     - 0x000080FF
   * - force1_slice4_x
     - (99, 61) forced to 1 when (100, 60) rises
     - 0x000100FF
   * - force1_slice4_y
     - (120, 62) forced to 1 when (2, 2) changes
     - 0x000200FF
   * - stuck1_slice5_x
     - stuck at 1 (50, 31)
     - 0x000400FF
   * - force0_slice5_y
     - (5, 9) forced to 0 when (127, 63) falls
     - 0x000800FF
   * - force1_slice6_x
     - (33, 63) forced to 1 when (33, 0) falls
     - 0x001000FF
   * - flip_slice6_y
     - (0, 63) flips when (127, 0) falls
     - 0x002000FF
   * - force0_slice7_x
     - (45, 0) forced to 0 when (45, 63) changes
     - 0x004000FF
   * - stuck0_slice7_y
     - stuck at 0 (77, 40)
     - 0x008000FF

The lines of ``make bist-final``::

    final fault_free BIST_RESULT 0x000000ff expected 0x000000ff simulated 5.099 us PASS
    final fault_free_ones BIST_RESULT 0x000000ff expected 0x000000ff simulated 5.099 us PASS
    final fault_free_random BIST_RESULT 0x000000ff expected 0x000000ff simulated 5.099 us PASS
    final stuck0_slice0_x BIST_RESULT 0x000001ff expected 0x000001ff simulated 5.099 us PASS
    final stuck1_slice0_y BIST_RESULT 0x000002ff expected 0x000002ff simulated 5.099 us PASS
    final flip_slice1_x BIST_RESULT 0x000004ff expected 0x000004ff simulated 5.099 us PASS
    final stuck1_slice1_y BIST_RESULT 0x000008ff expected 0x000008ff simulated 5.099 us PASS
    final flip_slice2_x BIST_RESULT 0x000010ff expected 0x000010ff simulated 5.099 us PASS
    final force0_slice2_y BIST_RESULT 0x000020ff expected 0x000020ff simulated 5.099 us PASS
    final stuck0_slice3_x BIST_RESULT 0x000040ff expected 0x000040ff simulated 5.099 us PASS
    final flip_slice3_y BIST_RESULT 0x000080ff expected 0x000080ff simulated 5.099 us PASS
    final force1_slice4_x BIST_RESULT 0x000100ff expected 0x000100ff simulated 5.099 us PASS
    final force1_slice4_y BIST_RESULT 0x000200ff expected 0x000200ff simulated 5.099 us PASS
    final stuck1_slice5_x BIST_RESULT 0x000400ff expected 0x000400ff simulated 5.099 us PASS
    final force0_slice5_y BIST_RESULT 0x000800ff expected 0x000800ff simulated 5.099 us PASS
    final force1_slice6_x BIST_RESULT 0x001000ff expected 0x001000ff simulated 5.099 us PASS
    final flip_slice6_y BIST_RESULT 0x002000ff expected 0x002000ff simulated 5.099 us PASS
    final force0_slice7_x BIST_RESULT 0x004000ff expected 0x004000ff simulated 5.099 us PASS
    final stuck0_slice7_y BIST_RESULT 0x008000ff expected 0x008000ff simulated 5.099 us PASS
    BIST PASS: final, 19 runs (build 1390 s, runs 55 s)

Each fault run's log names the one register file that took the fault, for
example::

    FAULT flip of word 0 bit 63 when word 127 bit 0 falls, Y SRAM in slice 6 (bist_tb.dut.gen_slice[6].u_slice.u_payload_buffer/u_sram_y/u_macro.fault_setup)

A run fails when its log has no ``BIST_RESULT`` line, when it times out
(30 minutes), when it does not end in ``BENCH PASS``, or when the number of
faulty register files in its log is not one (zero for a fault-free run). A
missing netlist or a failed build fails the whole target.

Bad case
--------

``tests/cases/bist_wrong_expectation.txt`` puts a stuck-at-1 cell into
slice 3's X register file and tells the bench to expect slice 2's X fail bit
(0x000010FF). ``make bist-bad-final`` ran it on the same build, and
``make bist-bad`` on the RTL. Both failed as they must::

    final stuck1_slice3_x_expected_slice2 BIST_RESULT 0x000040ff expected 0x000010ff simulated 5.099 us FAIL (BENCH FAIL BIST_RESULT 0x000040ff, expected 0x000010ff)
    BAD CASE CAUGHT: final stuck1_slice3_x_expected_slice2 ...

RTL
---

``make bist-rtl`` runs the same 19 lines on the RTL in Icarus 13.0, from an
unknown start (it ignores Verilator's start plusargs). All 19 passed at
ca4396f with the same ``BIST_RESULT`` values, in 5 to 7 s each.

Without a fault plusarg the register file model behaves as before. At
ca4396f the top's ``signoff run signoff/jtr_top.toml --only
lock,design,bench,coverage,mutants`` passed with the figures of the 9749b58
build: the 12 bench runs print the same lines, coverage reads 100% of lines
and 99.6% of branches with the same list of what was not reached, and the
mutant table is the same (29 of 30 and 15 of 20 caught). The slice's run of
the same checks at ca4396f also matches its 9749b58 figures (100% of lines
and branches, 27 of 30 and 16 of 20 mutants caught, the same mutant table).

What was not run
----------------

* No timing. The netlists ran at zero delay with TT cell functions.
* One fault per run and 16 faults in all. Address decoder faults, faults
  on the read data path and faults of the test logic itself were not
  injected. A coupling fault acts only on writes, never on reads.
* The model finds its slice and SRAM by the names ``gen_slice[S]``,
  ``u_sram_x`` and ``u_sram_y``. A netlist that renames them would leave the
  fault out. The fault count in each log and the expected ``BIST_RESULT``
  both catch that.
* The bench checks the test's path from the register port to
  ``BIST_RESULT``. It does not try refused writes, resets in mid-test or a
  second start, which the top-level testbench's ``test=bist`` run covers on
  the RTL.
