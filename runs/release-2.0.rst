Release 2.0
===========

Release 2.0 of Krennerite-FBC adds the 1.2 GHz grade of both revisions, built from commit b716199 in one build. We
cloned that commit into a fresh folder beside the project's lock, linked its ``build/`` to an empty cache folder
and ran ``make release``. It first asks the sign-off command to compare the lock, then builds the 1.1 GHz grade's
layouts of both revisions to the metal-only ECO stage, the grade's two revisions to GDS with their views and
reference syntheses, runs the sign-off command with ``--release`` on ``signoff/fbc_1200.toml`` and
``signoff/fbc_1200_final.toml`` one at a time, then the grade's checks of both revisions, ``check-kept`` against
release 1.3's digests and the checks of the RTL and the bench. The sign-off command was version 1.6d, and the tools
are those of ``tools/README.rst``.

Timeline (UTC, 2026-12-27)
--------------------------

* 04:33 start: the lock compared (``LOCK PASS``). The 1.1 GHz grade's layouts of both revisions to the metal-only
  ECO stage, and the grade's synthesis, layouts, GDS, views and reference syntheses, were done by 04:50.
* 05:34 ``signoff/fbc_1200.toml``: ``SIGNOFF FAIL``, 26 checks passed.
* 05:35 ``signoff/fbc_1200_final.toml`` started. By 06:40 it had passed lock, rebuilt, placement, size, structure,
  design, frozen (the grade base's pins, pin order and outline), grid, lvs, equiv, electrical, parasitics, corners,
  slack, macros and crossings, 16 checks, and was running the bench, coverage, gate-level and mutant runs. This
  record was committed then, before the session's stop, which ends the run: its verdict and the release's own
  project checks were not reached.

Result
------

::

    LOCK PASS
    SIGNOFF FAIL fbc_1200 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim, frozen;
        not applicable: antenna, levels, faults
    (signoff/fbc_1200_final.toml: 16 checks passed, the run not finished)

The release build's layouts equal those that were signed off in run ``grade-signoff`` (``runs/grade-1200.rst``):
both revisions' metal-only ECO DEFs of the grade compared equal byte for byte, and the 1.1 GHz grade's metal-only
ECO DEFs, ECO-round DEFs and synthesized base netlist gave release 1.3's digests. The base revision's figures equal
those of run ``grade-signoff`` in every digit: setup +21.0 ps at SS, hold +6.9 ps at FF, 6,329 um2 of standard
cells (6,256.7 without spares), 44.81 mW at TT (9.49 mW of standard cells), 16 cycles per tile and 41.98 cycles of
latency, and its record check matched ``runs/signoff.csv`` in 21 of 21 figures and its goals 7 of 7.

With ``--release`` the pending items fail rather than stand open: the bench's ``reset_core`` and ``reset_both`` at
833 ps, coverage, gate-level simulation and sign-off's mutant runs, all for the bench's clock offset
(``tb/pending``, verification note, section The bench at 833 ps). The base's frozen check could not run: its start
layout, ``build/final/fbc.def``, is the 1.1 GHz grade's GDS-stage copy, which the release does not build. Commit
bdb4f2a takes the 1.1 GHz grade's metal-only ECO DEF, which the release builds and ``check-kept`` holds to
release 1.3's digest, as the start; on the same layouts that check then passed 3 of 3 (pins, pin order, outline)
in a run of its own (``signoff run signoff/fbc_1200.toml --only frozen``). The release was not run again.

The project's checks of the release run come after both sign-off runs. The same 41 checks were run in the
working build on the same layouts (byte for byte) against run ``grade-signoff``: the 12 grade checks of the base
(``make grade-checks``) and the 13 of the final revision (``make grade-checks-final``), with the four-block top at
833 ps without a miss in 1,472 and 1,480 port checks, and the 16 checks of the RTL, the bench and the kept files
(``check-kept`` and ``check-kept-bad`` against release 1.3's digests, the reset checks and random starts, the raw
limit runs and their 17 mutants in each revision, the back end's unit bench and their bad inputs). All 41 passed.
