Release 2.0
===========

Release 2.0 of Krennerite-FBC adds the 1.2 GHz grade of both revisions, built from commit 29a47f8 in one build. We
cloned that commit into a fresh folder beside the project's lock, linked its ``build/`` to an empty cache folder
and ran ``make release``. It first asks the sign-off command to compare the lock, then builds the 1.1 GHz grade's
layouts of both revisions to the metal-only ECO stage, the grade's two revisions to GDS with their views and
reference syntheses, runs the sign-off command with ``--release`` on ``signoff/fbc_1200.toml`` and
``signoff/fbc_1200_final.toml`` one at a time, then the grade's checks of both revisions, ``check-kept`` against
release 1.3's digests and the checks of the RTL and the bench. The sign-off command was version 1.6d, and the tools
are those of ``tools/README.rst``.

The sign-off command ran with the Makefile's ``signoff run -j 4``: ``SIGNOFF`` was given in the environment, which
the Makefile's own assignment overrides, so the runs took longer than those of release 1.3 at ``-j 8``. Their
figures equal those of run ``grade-signoff`` (below).

Timeline (UTC, 2026-12-27)
--------------------------

* 07:14 start: the lock compared (``LOCK PASS``). The 1.1 GHz grade's layouts of both revisions to the metal-only
  ECO stage, and the grade's synthesis, layouts, GDS, views and reference syntheses, were done at 07:28.
* 08:25 ``signoff/fbc_1200.toml``: ``SIGNOFF FAIL``, 27 checks passed.
* 10:41 ``signoff/fbc_1200_final.toml``: ``SIGNOFF FAIL``, 27 checks passed.
* 10:41 to 10:54 the project's checks of both grades: 41 of 41 passed. ``make release`` ended with exit code 2 and
  ``release: 2 failed``, the two sign-off runs.

Result
------

::

    LOCK PASS
    SIGNOFF FAIL fbc_1200 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
        not applicable: antenna, levels, faults
    SIGNOFF FAIL fbc_1200_final (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
        not applicable: antenna, levels, faults
    release: 0 own checks failed
    release: 2 failed

Every failed check is a pending item of ``tb/pending``, which ``--release`` fails rather than leaves open. In both
revisions the bench passed 14 of its 16 items and failed ``reset_core`` (seed 9) and ``reset_both`` (seed 11)
with the error that the verification note describes (section The bench at 833 ps); coverage stopped at the same
``reset_core`` run, gate-level simulation failed the same two runs on the synthesized and the final netlist from
every start state (20 of 24 passed), and the mutant runs could not start because ``reset_core`` fails on the RTL
with no mutant on. The base's bench error, as sign-off printed it::

    fail run/test=reset_core,seed=9: BENCH FAIL with 1 errors, after: BENCH ERROR at 2192911 ps:
        pix_ready is high while rst_core_n is low
    fail run/test=reset_both,seed=11: BENCH FAIL with 1 errors, after: BENCH ERROR at 1965502 ps:
        pix_ready is high while rst_core_n is low

The other checks passed in both configurations: the lock, ``rebuilt`` (the committed grade views against the
rebuilt ones, 4 of 4), placement, size, design, structure, frozen (pins, pin order and outline, 3 of 3), lvs,
equiv, grid, crossings, parasitics, electrical, slack (48 of 48), corners, power, macros, routing, ir, rtl,
exceptions, constrained, clocks, sdc and drc. The goals passed 7 of 7 (base) and 8 of 8 (final), and the record
matched ``runs/signoff.csv`` in 21 of 21 and 22 of 22 figures.

=================================  ============================  ============================
Figure (sign-off, this run)        Base                          Final revision
=================================  ============================  ============================
setup WNS at SS, TNS               +21.0 ps, 0                   +12.4 ps, 0
hold WNS at FF                     +6.9 ps                       +6.3 ps
standard-cell area                 6,329 um2 (6,256.7 without    6,581.1 um2 (6,508.7 without
                                   spares)                       spares)
power at TT                        44.81 mW (9.49 mW of          45.87 mW (10.55 mW of
                                   standard cells)               standard cells)
timed endpoints                    43,815                        45,321
cycles per tile, latency           16, 41.98 cycles              16, 43.00 cycles
synthesized cells                  29,431                        31,217
=================================  ============================  ============================

These figures equal those of run ``grade-signoff`` (``runs/grade-1200.rst``) in every digit. The release build's
layouts are those that were signed off there: both revisions' metal-only ECO DEFs and GDS-stage DEFs of the grade
compared equal byte for byte with the working build's, and ``check-kept`` found the 1.1 GHz grade's metal-only ECO
DEFs, ECO-round DEFs, synthesized netlists and floorplan DEFs of both revisions equal to the digests of releases
1.0, 1.2 and 1.3 (8 of 8 ``OK``).

The project's checks
--------------------

The 41 project checks ran after both sign-off runs and read their reports. All passed:

* the 16 checks of the RTL, the bench and the kept files: ``check-kept`` and ``check-kept-bad``, the reset checks
  and random-state resets of both revisions, the bench from random starts (36 of 36 runs each), the raw limit runs
  with the refusal of release 1.2's rule and 17 of 17 raw mutants caught in each revision, and the back end's unit
  bench with its bad codeword refused;
* the 12 grade checks of the base and the 13 of the final revision: scan shift through all 8 chains (0
  mismatches), reset checks of the routed netlist, SLVT share (9.7% and 11.1%), hold buffers (696 and 517 within
  1,300), routed equivalence (no difference found), spare report, base layers (0 of 17 layers differ from the ECO
  round's), clock report, floorplan and chain checks (the final revision's against the grade base's floorplan), the views against the RTL (199 ports, 0 faults) with pin access
  of four blocks (796 nets, 0 unrouted, 0 DRC markers), the final revision's macro check, and the four-block top at
  833 ps with 0 misses in 1,472 (base) and 1,480 (final) port checks against these sign-off runs.

Earlier run of commit b716199
-----------------------------

A first release run, from commit b716199, rebuilt the same layouts byte for byte. Its base run ended ``SIGNOFF
FAIL`` with 26 checks passed, because besides the pending bench items the frozen check could not find its start
layout, ``build/final/fbc.def``, the 1.1 GHz grade's GDS-stage copy, which the release does not build. Commit
bdb4f2a takes the 1.1 GHz grade's metal-only ECO DEF, which the release builds and ``check-kept`` holds to release
1.3's digest, as the start. The final revision's run of that release was ended by the session's stop after 16
checks, before its verdict and the project's checks. The run above replaces it.
