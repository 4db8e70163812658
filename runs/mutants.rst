Mutant survivors
================

The sign-off draws 30 mutants over all modules and 20 in control logic at
each level, and the draw did not move between the runs below. At d6eef20
the bench caught 29 and 15 of them at the top and 27 and 16 at the slice
(``signoff run signoff/jtr_top.toml --only mutants`` and the same for the
slice). We answered the survivors with new checks in the bench, one proof,
and a written reason where neither reaches. The design was not changed.

Caught by new checks
--------------------

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - check that catches it
   * - top 91
     - the configuration acknowledge rises one ``clk_sym`` cycle late
     - idle run: thirty symbol writes started at six ``clk_sym`` phases
       must take 5 or 6 wait states, and both must occur (the mutant never
       gives 5)
   * - top 98
     - the sticky bits of the status snapshot follow the live bits instead
       of holding
     - framing run: a sticky bit read set must have its counter, read
       right behind it, count the event too
   * - slice 18
     - lane 0 never reports a clamp
     - track run: case ``clamp_first``, whose only clamp is symbol 0 of its
       first pilot row

Proved equal in function
------------------------

Slice mutant 17 holds bit 1 of ``early_c`` at 0 in the unshifted
difference of lane 3's C3 partial product, which adds 2 to a sum whose
units are 4,096. No 8-bit taps bring that sum within 2 of a rounding
step, so C3 never changes. The miter is
``tests/cases/proof_farrow_late_partial.sv``::

    yosys -p "read_slang tests/cases/proof_farrow_late_partial.sv; prep -top proof_farrow_late_partial; sat -prove same 1"

It ends with SUCCESS. With ``-G SHIFTED_TERM=1`` the stuck bit moves to the
shifted difference and the proof fails, as it must (taps 88, 98, -110,
-59).

Survivors
---------

.. list-table::
   :header-rows: 1

   * - level, mutant
     - change
     - reason it survives
   * - top 15
     - the symbol side's copy of ``rst_fab_n`` is released one ``clk_sym``
       edge early
     - Equal in function for a fabric reset of the stated length. Only the
       hold of the configuration responder ends one edge earlier, and the
       fabric side raises no request until its own port has left reset.
       No proof was run (two clocks and a reset-length assumption).
   * - top 92
     - the memory test's drain count starts at 1
     - The test ends one cycle early and skips the check of its last read
       (word 0 in the last element). It shows only with a fault there or by
       timing ``BIST_BUSY`` to one ``clk_sym`` cycle, which the status copy
       (up to 40 ``clk_fab`` cycles old) does not allow.
   * - top 104
     - the status acknowledge is held high while a request waits unserved
     - It differs only just after a symbol reset, when the synchronizer's
       reset value reads a request. The one-cycle acknowledge meets a
       fabric side that holds its request low, so at most the first
       snapshot after the reset is later.
   * - top 109
     - slice 4's row flags clear while enabled, so slice 4 never reports
       a clamp
     - A case that clamps in slice 4 alone needs mu out of range at
       symbols 16 to 19 of a row and nowhere else. The spline bends too
       slowly for an excursion that narrow unless its knots go far out of
       range, and no such case was found.
   * - slice 3
     - the tap-off beat count is not cleared by a disable or reset
     - Equal at the top's ports. The top captures a beat only 2 to 5 cycles
       after a counted strobe, whose pilot restarts the beats first. No
       proof was run.
   * - slice 90
     - ``pilot_q`` is not cleared while the slice is disabled
     - Equal at the top's ports for the same reason as slice 3: a stale
       pilot starts beats that no counted strobe asks for. No proof was
       run.
   * - slice 99
     - the SRAM read enable stays high through the memory test
     - Only extra reads during the test, whose data reach the slice output
       while ``sym_out_valid`` is low. The sign-off's analysis of reads that
       no output uses does not finish on this design.
   * - slice 100, 103
     - the last element writes, or no element reads
     - Both change only what a faulty SRAM shows. They are left to the
       memory test's fault-injection bench.

Figures
-------

.. list-table::
   :header-rows: 1

   * - level
     - mutants, all
     - mutants, control
     - lines
     - branches
   * - top, d6eef20
     - 29 of 30
     - 15 of 20
     - 100%
     - 99.6%
   * - top, after
     - 29 of 30
     - 17 of 20
     - 100% (723)
     - 100% (229)
   * - slice, d6eef20
     - 27 of 30
     - 16 of 20
     - 100%
     - 100%
   * - slice, after
     - 28 of 30
     - 16 of 20
     - 100% (226)
     - 100% (50)

The figures after come from ``signoff run ... --only bench,coverage,mutants``
on both levels at 81df739, where every bench run passed. Slice mutant 17
still counts as a survivor there, since the sign-off does not read our
proof. Gate-level simulation was not run with the new runs. The top's bench
runs take about 2 s together at RTL.
