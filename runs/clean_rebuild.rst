Clean rebuild: ``make signoff`` from a fresh clone
==================================================

``make signoff`` was started on a fresh clone of de13be2, with no build
folder, on the default cores. Its flow files are those of 0dd4184. The run
took more than one session, with the stage stamps in between.

Slice
-----

The slice's stages took 92 minutes (detailed route 21.4, ECO 42.2). Every
hand-off file came out as the signed-off slice's: the GDS, the LEF abstract,
the three Liberty views and the netlist have the same md5, and the SPEF
differs only in its date line. The placed and clock-tree databases match byte
for byte. The global-route and routed databases differ in their bytes but
not in their DEF dumps, which were compared. The ECO and final databases
differ in their bytes and were not dumped. The slice's whole sign-off with
``--record`` ends SIGNOFF PASS jtr_slice with 27 checks, and
``runs/signoff.csv`` came out unchanged (setup 0 ps, hold +4.84 ps, 66,718
cells after synthesis, 33.007 mW).

Top
---

.. list-table::
   :header-rows: 1

   * - stage
     - time (minutes)
     - against the signed-off build
   * - synthesis, floorplan, grid, placement, clock tree
     - not recorded
     - netlist, placed and clock-tree databases the same byte for byte
   * - global route
     - 97.3
     - database bytes differ, DEF dump the same file
   * - detailed route
     - 67.0
     - the same md5
   * - four ECO rounds (fifteen cores, ``TOP_ECO_CPUS=0-14``)
     - 180.0
     - ``eco.odb`` the same md5
   * - threshold-swap stage (at c272542)
     - 12.5
     - ``eco_vt.odb`` the same md5, the same swap list
   * - finish, GDS
     - 1.3 and 0.6
     - ``final.v`` and ``final.gds`` the same md5

The tenth pass's commit (93153da) changed only the threshold-swap stage and
the own checks' bad cases after the ECO rounds, so the clone was moved to
c272542 (records only after 93153da) before that stage ran. Every earlier
stage of both levels was skipped by its stamp. ``make signoff`` then ran the
threshold-swap stage, the finish, the GDS, both sign-offs with ``--record``
and the own checks, and exited without an error:

- ``SIGNOFF PASS jtr_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record``.
- ``SIGNOFF PASS jtr_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, record`` (drc 3,142 s of the run).
- ``runs/signoff.csv`` came out unchanged, and ``git status`` was clean
  after the run.
- Every own check passed: SLVT share, utilization 52.8%, channels, latency
  111, idle power 1.2%, flat timing (``FLAT TIMING PASS: no negative setup
  or hold slack in any mode or corner``), shift exemption, reset bypass,
  shift reset capture, and the scan shift of every chain at both levels
  (slice 8 chains, 5,555 flops; top 8 chains, 50,892 flops).

Every level was therefore built from committed files of one checkout to GDS
and signed off by ``make signoff``. The clone's first stages ran at de13be2,
and the stages that c272542 changed (the threshold-swap stage and all after
it) ran at c272542. No stage's inputs differ between the two commits except
those that ran again.

The stages' own times add up to about nine hours on this machine (the slice
92 minutes; the top's global route 97, detailed route 67, ECO rounds 180,
sign-off about 60), so the run does not fit one session.
