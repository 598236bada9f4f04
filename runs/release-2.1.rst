Release 2.1
===========

Release 2.1 of Krennerite-FBC signs off the 1.2 GHz grade of both revisions with the corrected bench, built from
commit 35c9e0f in one build. We cloned that commit into a fresh folder beside the project's lock, linked its
``build/`` to an empty cache folder and ran ``make release`` with no settings. It first asks the sign-off command to
compare the lock, then builds the 1.1 GHz grade's layouts of both revisions to the metal-only ECO stage and on to
the final DEFs and netlists, the reference syntheses, and the grade's two revisions to GDS with their views and
reference syntheses. It runs the sign-off command with ``--release`` on ``signoff/fbc_1200.toml`` and
``signoff/fbc_1200_final.toml`` one at a time, then ``--only bench,coverage,mutants,gatesim`` on the 1.1 GHz grade's
``signoff/fbc.toml``, ``signoff/fbc_final.toml`` and ``signoff/fbc_final_eco.toml`` one at a time, each with its own
``--out``, and last the project's checks of both grades. The sign-off command was version 1.6d, run as ``signoff run
-j 8`` (the release's pinned count, written to ``build/signoff/release/command.txt``), and the tools are those of
``tools/README.rst``.

Timeline (UTC, 2026-12-27)
--------------------------

* 12:52 start: the lock compared (``LOCK PASS``). Both grades' layouts, GDS, views and reference syntheses were
  done at 13:06.
* 13:36 ``signoff/fbc_1200.toml --release``: ``SIGNOFF PASS``, 31 checks.
* 14:32 ``signoff/fbc_1200_final.toml --release``: ``SIGNOFF PASS``, 31 checks.
* 14:46 ``signoff/fbc.toml --only bench,coverage,mutants,gatesim``: 4 of 4 passed.
* 15:24 ``signoff/fbc_final.toml``, the same four checks: 4 of 4 passed.
* 16:05 ``signoff/fbc_final_eco.toml``, the same four checks: 4 of 4 passed.
* 16:05 to 16:14 the project's checks of both grades: 41 of 41 passed. ``make release`` ended with exit code 0 and
  ``release: 0 failed``.

Result
------

::

    LOCK PASS
    release: the sign-off command is signoff run -j 8
    SIGNOFF PASS fbc_1200: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fbc_1200_final: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PARTIAL fbc (not signed off): 4 passed; not run: lock, design, size, ...
    SIGNOFF PARTIAL fbc_final (not signed off): 4 passed; not run: lock, design, size, ...
    SIGNOFF PARTIAL fbc_final_eco (not signed off): 4 passed; not run: lock, design, size, ...
    release: 0 own checks failed
    release: 0 failed

The three 1.1 GHz runs are ``--only`` runs, which sign-off calls partial; the release counts each as passed only
when it exits with 0 and its verdict line reads 4 passed with nothing failed or open. ``tb/pending`` is empty, so
nothing was open under ``--release``. In both grade configurations the lock (3 of 3), ``rebuilt`` (4 of 4), size,
design, structure, placement, grid, parasitics, electrical, crossings, slack (48 of 48), corners, frozen (3 of 3),
lvs, equiv, bench (16 of 16), coverage, macros, clocks, exceptions, constrained, sdc, rtl, routing, gatesim (24 of
24), power, drc, ir and mutants passed, the goals 7 of 7 (base) and 8 of 8 (final), and the record matched
``runs/signoff.csv`` in 21 of 21 and 22 of 22 figures. Antenna, levels and faults were not applicable, as in release
2.0.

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
cycles per tile, latency           16, 41.96 cycles              16, 42.85 cycles
line and branch coverage           644 of 644, 216 of 216        706 of 706, 230 of 230
mutants caught (all, control)      27 of 30 (1 proved            27 of 30 (1 proved
                                   equivalent, 1 set aside),     equivalent), 17 of 20
                                   17 of 20
gate-level runs                    24 of 24                      24 of 24
=================================  ============================  ============================

Timing and area equal those of runs ``grade-signoff`` and ``release-2.0`` in every digit; power comes from the
corrected bench's workload activity and differs from the recorded figures by 0.0002 mW (base) and 0.001 mW (final
revision), and the latencies are the corrected bench's (41.98 and 43.00 cycles in release 2.0). The mutant
survivors are those that ``doc/verification.rst`` reasons, number for number: 0, 6, 14, 92, 100 and 109 in the base,
0, 6, 14, 92, 100 and 102 in the final revision.

The 1.1 GHz grade's bench items, with the same bench at 909 ps:

==============================  =========  ===========  ======================================  ==========
Configuration                   Bench      Coverage     Mutants (all, control)                  Gate level
==============================  =========  ===========  ======================================  ==========
``signoff/fbc.toml``            16 of 16,  644 of 644,  27 of 30 (1 proved equivalent, 1 set    24 of 24
                                41.23      216 of 216   aside), 17 of 20
``signoff/fbc_final.toml``      16 of 16,  706 of 706,  27 of 30 (1 proved equivalent), 17 of   24 of 24
                                42.24      230 of 230   20
``signoff/fbc_final_eco.toml``  16 of 16,  706 of 706,  27 of 30 (1 proved equivalent), 17 of   24 of 24
                                42.24      230 of 230   20
==============================  =========  ===========  ======================================  ==========

The bench figures (16 cycles per tile, worst latency 41.23 and 42.24 cycles) and the coverage and mutant figures
are those of release 1.3, with the same six survivors in each revision.

The layouts
-----------

The release build's layouts are those of release 2.0 and release 1.3. ``check-kept`` found the 1.2 GHz grade's
metal-only ECO DEFs of both revisions equal to release 2.0's digests (``runs/release-2.0.sha256``), and the 1.1 GHz
grade's metal-only ECO DEFs, ECO-round DEFs, synthesized netlists and floorplan DEFs of both revisions equal to the
digests of releases 1.0, 1.2 and 1.3 (10 of 10 ``OK``); ``check-kept-bad`` refused a moved cell in each of the two
kept DEFs that it alters. The grade's GDS-stage DEFs, which sign-off read, are copies of its metal-only ECO DEFs and
gave the same digests:

::

    c1a35524eed2c5c4652413fe0dc89a2c907c4580bc06c14614777b4c0498c03c  build/grade-1200/final/fbc.def
    3b50ba86ef2f20e001362775856c2e53a8e6d7fc9d388abec5c0596819e96e85  build/grade-1200/final-rev/fbc.def

The project's checks
--------------------

The 41 project checks ran after the sign-off runs and read the grade runs' reports. All passed:

* the 16 checks of the RTL, the bench and the kept files: ``check-kept`` and ``check-kept-bad``, the reset checks
  and random-state resets of both revisions (12 of 12 runs each), the bench from random starts (36 of 36 runs
  each), the raw limit runs with the refusal of release 1.2's rule and 17 of 17 raw mutants caught in each
  revision, and the back end's unit bench with its bad codeword refused;
* the 12 grade checks of the base and the 13 of the final revision: scan shift through all 8 chains (0
  mismatches), reset checks of the routed netlist, SLVT share (9.7% and 11.1%), hold buffers (696 and 517 within
  1,300), routed equivalence, spare report, base layers (0 of 17 layers differ from the ECO round's), clock report,
  floorplan and chain checks, the views against the RTL with pin access of four blocks (796 nets, 0 unrouted, 0 DRC
  markers), the final revision's macro check, and the four-block top at 833 ps with 0 misses in 1,472 (base) and
  1,480 (final) port checks against these sign-off runs.

Before the release
------------------

On the working build, with the same sources, ``signoff run --only bench`` passed 16 of 16 in all four
configurations of both grades (at 833 ps with ``--record``, which wrote the grade's two latencies), and ``--only
coverage,mutants`` on both grade configurations gave the coverage and mutant figures above
(``doc/verification.rst``, section The bench at 833 ps). The four-state simulator showed ``reset_core`` (seed 9) and
``reset_both`` (seed 11) failing at 833 ps on release 2.0's bench and passing on this one in both revisions, and the
24 runs at 909 ps printing the same ``BENCH`` lines on both benches.
