Design review
=============

The plan was reviewed before design work, by working concrete cases through
it. Each row gives the failing case as it stood in the plan, its severity,
the fix that the specification now carries, and the test or run that covers
it. Bench runs are named by their ``+test=`` argument. Rows 11 to 15 come
from a second review of the plan. Rows 16 to 19 come from the layout's own
runs (view probe, IR maps, flat timing).

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - With ``rst_sym_n`` low the enable is low, every root clock gate is
       closed, and the synchronous-reset flops behind it never see an edge,
       so ``sym_out_valid`` is unknown after reset.
     - high
     - Gate enable is enable or reset active or BIST busy; reset, enable and
       BIST state sit in an ungated group at each slice root; minimum reset
       lengths cover the whole chain.
     - four-state reset simulation; runs ``reset_sym``, ``reset_both``
   * - 2
     - BIST is started with the datapath disabled, but its controller and
       the SRAM clocks sit behind the closed slice gate, so done never rises.
     - high
     - BIST busy opens the slice gate; a start while enabled or in reset and
       an enable while BIST runs end with ERROR; the datapath restarts as at
       enable afterwards.
     - run ``bist``; the same run on the final netlist
   * - 3
     - Disabling in mid-traffic freezes ``sym_out_valid`` high in the east
       register, and about 100 stale valids leave after re-enable or a
       framing restart.
     - high
     - The valid and strobe path is ungated and cleared while disabled, in
       reset and on a restart; only the data bits are gated.
     - runs ``enable``, ``idle``, ``framing``
   * - 4
     - Writes to symbol registers get OKAY in the synchronizer window after
       ``rst_sym_n`` falls and are applied after release; configuration copies
       diverge after one reset; a handshake cut in its third or fourth phase
       reads a stale acknowledge.
     - high
     - Symbol writes complete on the acknowledge with their outcome, and end
       with ERROR when the symbol side is in reset or goes into reset before
       serving them; either reset clears the symbol configuration and both
       copies; each handshake half restarts waiting for the far side to read
       idle.
     - runs ``reset_sym``, ``reset_fab``, ``reset_both`` (reset swept across
       all four phases of both handshakes, access in the first cycle after
       each reset)
   * - 5
     - Slice 7's last lane needs symbol 0 of the next row and slice 0's first
       lanes need symbols 30 and 31 of the previous row, so with equal link
       timing lanes 0, 1 and 31 use the wrong symbols.
     - high
     - Every slice works one cycle after the read through an alignment
       register; one top register on the link from slice 7 to slice 0; slice
       7 bypasses its alignment register on ``nbr_right_in``.
     - run ``lanes`` (lanes 0, 1, 15, 16 and 31)
   * - 6
     - With mu measured from the earlier middle tap, tau = 0 samples every
       symbol half a symbol early, at the eye crossing.
     - high
     - Sub-filters on the nodes mu = -3/2, -1/2, 1/2, 3/2, evaluated in
       v = mu - 1/2, so tau = 0 returns tap n exactly.
     - run ``identity``; model tests at tau = 0 and tau = +-1/4
   * - 7
     - A pilot row with valid low feeds invalid samples to the estimator and
       bends four segments with no status.
     - medium
     - A pilot-phase row without valid repeats the previous knot and is
       counted; a strobe without valid never restarts framing.
     - run ``framing``; model framing tests
   * - 8
     - The slice was sized without its SRAMs, scan and repair growth, and
       would sit at 61% before scan.
     - medium
     - Utilization is taken as the sign-off tool counts it, on the final
       layout; the slice core is sized from the first synthesis and
       placement.
     - floorplan check script on the placed and final slice
   * - 9
     - The south row is rotated, so grouped ``in_`` and ``out_`` pins put 640
       wires over a south slice in a 25 um channel.
     - medium
     - ``in_`` and ``out_`` pins interleaved bit by bit; channel demand read
       at mid-slice as well as between slices.
     - top global-route congestion report
   * - 10
     - The SRAM's Liberty energy (1.345 pJ a clock edge) would be counted on
       top of the 1.5 mW per macro, and one source point per bump overstates
       the drop.
     - medium
     - Power analysis reads a run-time copy of the SRAM view without internal
       power, with 1.5 mW per macro; bumps are given as the M9 strap points
       under each pad; 2.4% split as 1.9% top and 0.5% slice.
     - sign-off power and IR at both levels, SRAM power read back per
       instance
   * - 11
     - Carrier recovery follows this block, so pilots arrive with a carrier
       phase; the real part of the plain detector term scales with its
       cosine, vanishes at 90 degrees and reverses at 180.
     - high
     - Pair sums kept complex and derotated by each polarization's own pilot
       correlation before the real part is taken (specification,
       Estimator).
     - run ``track`` (90 and 200 degrees); model carrier-phase tests
   * - 12
     - The first write after ``rst_fab_n`` rises is accepted by the bus while
       the register port's address-phase flops are still held by the
       synchronized reset, and completes OKAY with no effect.
     - high
     - The address-phase capture is reset by the bus reset itself, and the
       data phase waits until the register port has left reset.
     - run ``reset_fab`` (write in the first cycle after release, read back)
   * - 13
     - The top's IR run would load its grid with the top's own cells only,
       none of the slices' current.
     - medium
     - Each slice instance is loaded with the slice's own power-virus power
       at its M6 pins.
     - top IR run, total current compared with the sum of the levels
   * - 14
     - Top chains stitched by location change between ``clk_fab`` and
       ``clk_sym`` with no lock-up latch, and a crossing hold exception would
       hide the shift paths.
     - medium
     - Chains grouped by clock with a lock-up latch at each change of clock
       and at each slice entry; crossing exceptions name functional
       synchronizer and held-data paths only.
     - scan shift simulation through every chain; shift-mode hold at both
       corners
   * - 15
     - A disable or framing restart leaves an old pilot estimate in flight,
       which becomes the first knot of the new framing and bends block 0.
     - medium
     - At enable and at a restart all older work from the tap-off to
       ``coef_load`` is discarded.
     - run ``enable`` (re-enable compared with a fresh start); run
       ``framing`` (strobe two cycles after another)
   * - 16
     - The top times each slice through its Liberty view, and chip
       integration times the top through the top's. ``write_timing_model``
       leaves the 5% derate out of the input checks and gives the early
       clock-to-output from the late path, so at SS the slice's view read up
       to 26 ps more setup and 25 ps more hold slack at its inputs than its
       netlist, and the top's view 53 ps.
     - high
     - Each view is moved to its netlist's port slacks, rise and fall, in
       two passes, with a late and an early view per corner; the top reads
       the slice's with ``-max`` and ``-min``.
     - ``check-views`` in ``make own-checks`` (1 ps bound);
       ``runs/views_calibration.rst``
   * - 17
     - The views are scalar in the input transition and were written with
       sharp edges, while the tenth top brought up to 85 ps to the slice
       clock pins and up to 645 ps to their data pins at SS, which slows the
       slice's first stages and its clock tree.
     - high
     - A slew budget shared by both levels, 100 ps at data pins and 60 ps at
       the clock pin; each check is read at the budget's worst slew, and the
       views carry the budget as ``max_transition``, with the kit's 320 ps
       on the test controls, which have no port slack.
     - the top's sign-off (electrical, on the slice pins); ``check-views``
   * - 18
     - The IR maps before and after hot-spot repair came from different
       layouts (the first slice map at 994fb04 against the fourth slice's,
       the top's second pass against its sixth), so they show the passes'
       differences, not a repair.
     - medium
     - A repair stage at each level solves the power-virus IR of one
       database before and after its local straps, with the same instance
       powers, and draws both maps on one scale.
     - ``runs/ir_repair.rst``; ``make slice-ir-repair``,
       ``make top-ir-repair``
   * - 19
     - Flat timing of the tenth pass passed by +1.9 ps of setup at SS
       (``west_data[450]`` into slice 3) and +0.9 ps of hold at FF inside
       slice 4, whose own sign-off read +4.8 ps: hold inside a slice reads
       4 to 6 ps worse flat than alone, and the top closed the input path on
       a view that read it 26 ps too good.
     - medium
     - The slice's ECO rounds hold hold at 8 ps; the top is rebuilt on the
       moved views, whose input checks carry the derate and the slew budget.
     - ``make check-flat-timing`` on the rebuilt top (open, see
       ``signoff/pending``)

