``make signoff`` at 464ee24
===========================

The build clone of the clean rebuild (``runs/clean_rebuild.rst``) was moved
to 464ee24, which holds the hand-off views of the top (66b7727) and the
threshold-swap stage's review findings (a shared list reader and comments,
no change in what the stage does). ``make top`` ran the threshold-swap stage
again (12.8 minutes on eight threads), since its inputs' content had
changed. Its ``eco_vt.odb`` has the same md5 as before, so the finish, the
GDS and the top's views kept their stamps.

``make signoff`` then found all 49 stages current and ran the two sign-offs
and the own checks (the slice's sign-off 19 minutes on cores 8 to 14, the
top's 69 minutes on cores 0 to 7, drc 3,122 s of it):

- ``SIGNOFF PASS jtr_slice: 27 passed; not applicable: frozen, antenna,
  rebuilt, levels, goals, faults, record``.
- ``SIGNOFF PASS jtr_top: 30 passed; not applicable: frozen, antenna,
  rebuilt, record``, with setup +10.86 ps and hold +4.54 ps as recorded.
- Every own check passed with the tenth pass's figures.
- ``make signoff`` exited without an error, ``runs/signoff.csv`` came out
  unchanged, and ``git status`` was clean after the run.
