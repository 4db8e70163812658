Eleventh pass: two RTL mends and the test controls' slew
=========================================================

Verification of the top against ``doc/interface.rst`` found two faults in
the RTL, and the slice views had carried no slew limit on the test
controls since dda8489. This pass mends all three, adds a bench test for
each RTL fault, and rebuilds both levels from synthesis on a new build
machine, in a build clone at 3a6cdc2's files.

Pilot words of a row in flight
------------------------------

The detector read the live ``PILOT_X0`` and ``PILOT_Y0`` in each of its
four passes. Symbol 15 of each polarization is derotated in two passes (the
last symbol of the first half row and the first symbol of pair 15-16), so a
write applied at the ``clk_sym`` edge between them gave one row two
different pilots 15, and a knot that fits neither pattern. The detector now
takes the four pilot words when the row starts (e3e7e45). ``GAIN`` is read
in one cycle a row and needs no copy.

Refused write answered OKAY in a symbol reset
---------------------------------------------

``config_refused`` was cleared by the symbol reset at the edge at which the
responder dropped its acknowledge, while the fabric side read it up to two
``clk_fab`` edges later and saw a served write with the flag at 0. The
responder's request synchronizer was also set at once by the reset, so a
write still waiting was served in the first cycle of the reset. Now the
flag has no reset, the request synchronizer has none, a reset disarms the
responder, the acknowledge follows the request in reset too, and the
fabric side answers a served write by its outcome even in the cycle in
which it first sees the symbol side in reset (fc53115, b42ae8c).

Tests
-----

Both tests went into existing bench runs, since the sign-off takes at most
twelve: ``test=track`` writes ``PILOT_X0`` and then ``PILOT_Y0`` 128 times
each, 15 ``clk_fab`` cycles apart, so that every cycle of a block sees a
change in each direction twice, and checks every row's knot against the
knots of the old and the new words (c83ff5f). ``test=reset_sym`` sweeps the
fall of ``rst_sym_n`` in steps of 0.125 ns over both kinds of refused
write, from one cycle before the address phase to one after completion,
145 trials, each of which must end with ERROR and leave ``CTRL``,
``STATUS`` and ``BIST_RESULT`` at 0 (b52168a).

``signoff run signoff/jtr_top.toml --only design,bench`` in a scratch
clone with the RTL of 5288f46 and the new bench gave 14 of 16 items::

    fail run/test=track: BENCH FAIL test=track output in cycle 3890, row 3 of block 21, fits none of the knots its pilot rows may give: {-190}, {1024}, {-190}, {-190}
    fail run/test=reset_sym: BENCH FAIL test=reset_sym CTRL.ENABLE while the memory test runs answered OKAY with rst_sym_n falling 7.12 ns into it

Copies of the bench that ran on after a miss counted 29 of the 145 refused
writes answered OKAY (falls 7.12 to 10.75 ns after the address edge) and 8
of the 256 pilot writes giving a mixed row. On the mended RTL both runs
pass: 145 of 145 ERROR, and all 9,338 rows of the stream fit.

The reset-release proof of top mutant 15 now checks the first cycle of a
symbol reset too and passes; with the responder from before fc53115 it
fails at step 27 (``runs/mutants.rst``).

Test controls
-------------

The slice views now give ``scan_en`` and ``test_mode`` the kit's 320 ps
``default_max_transition`` (4ff7e72), and the top's electrical repair on
global-route wires frees ``test_mode`` as well as ``scan_en``.

Slice
-----

The slice's stage inputs are those of 47cd3a6 up to its views. Its ECO
rounds took the same cells as before (284 and 54 delay cells, setup 0.0 ps
and hold +10.4 ps after the first round), and the whole sign-off in the
build clone (``signoff run signoff/jtr_slice.toml -j 3 --record``, three
threads) ended::

    SIGNOFF PASS jtr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... power_mw=33.042 period_ns=0.909 setup_slack_ns=0 hold_slack_ns=0.011452

with every figure in ``runs/signoff.csv`` equal to the committed row. The
slow view's ``scan_en`` and ``test_mode`` carry ``max_transition : 320``.

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 41,637 cells, 6,596 flops (128 of them the pilot copy)
   * - repair after placement
     - 1,665 buffers on 980 nets for slew
   * - clock tree (10.9 min)
     - setup -69.1 ps at SS on 65 endpoints after repair
       (``gen_slice[4].u_slice/in_data[100]``); 2,789 hold endpoints took
       5,147 hold buffers, against 1,045 in the rebuild at 47cd3a6
   * - global route
     - 2,234 slew buffers on 1,699 nets; hold repair then started at
       -878.3 ps (TNS -62,849 ps, 174 endpoints), worst at
       ``u_regs_fab/copy_enable``'s scan input from
       ``u_regs_fab/config_index[1]``, and had not finished its first
       iteration after 2 h 20 min, so the run was stopped

The two ``clk_fab`` registers of that hold path sit in one chain, so a miss
of that size means about 900 ps of clock skew between them. On the clock
tree stage's database, with placement parasitics, the same path meets hold
at FF by +18.2 ps (capture clock 349.8 ps, launch 308.3 ps, two hold
buffers), so the miss comes from the global route stage's own edits or its
wires. Its cause is not yet found. The top's later stages, its sign-off and the own checks over the
block did not run in this pass.
