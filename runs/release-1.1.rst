Release 1.1
===========

Release 1.1 of Krennerite-FBC holds both revisions, built from commit f297631 in one run. We cloned that commit into
a fresh folder beside the project, linked its ``build/`` to an empty cache folder and ran::

    make release SIGNOFF="signoff run -j 8" RELEASE_SIGNOFF="signoff run -j 7"

``make release`` builds both revisions from synthesis to GDS with their views, then runs the sign-off command with
``--release`` on ``signoff/fbc.toml`` and ``signoff/fbc_final.toml`` side by side, and then the project's checks of
both revisions, which read those two runs' reports. The release bars run every check of a plain run and compare the
main figures with ``runs/signoff.csv``, which run recovery had recorded from the same layouts. The sign-off command
was version 1.6d, and the tools are those of ``tools/README.rst``.

The run started at 10:49 UTC on 2026-12-26. Synthesis, layout, GDS and views of both revisions were done at 10:55. The
release runs then took 26 minutes (base, to 11:21) and 65 minutes (final revision, to 12:00) side by side, the project's
checks 8 minutes, and ``make release`` ended at 12:08 with exit code 0, 79 minutes after the start.

Result
------

::

    SIGNOFF PASS fbc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fbc_final: 31 passed; not applicable: antenna, levels, faults
    release: 0 own checks failed
    release: 0 failed

Each configuration compared its copies with the lock (``lock`` passed), held the committed views to the rebuilt
ones (``rebuilt``, 4 of 4), met its goals (7 of 7 and 8 of 8, the recovery targets among them) and its record (17 of
17 and 19 of 19 against ``runs/signoff.csv``). The final revision's frozen check passed on the new base DEF. The
project's 27 checks of both revisions passed: scan shift, the reset checks on RTL and routed netlists, the SLVT
share, the random-state resets, the hold buffer limit (775 and 721), the kept files against release 1.0, the
routed equivalence proofs, the random-start bench runs (33 and 36), the clock reports, the floorplan checks, the
macro placement check, the view check, the abstract's routing test and the four-block top timing (1,536 port checks
of each revision, 0 misses, against the release runs' own reports).

Both layouts, both synthesized and both routed netlists and the timing models equal those of run recovery byte for
byte, so every figure of ``runs/recovery-1.1.rst`` holds for this run. The main figures:

=================================  ===================  ===================
Figure                             Base revision        Final revision
=================================  ===================  ===================
setup WNS at SS, TNS               +29.3 ps, 0          +31.5 ps, 0
hold WNS at FF, TNS                +5.8 ps, 0           +6.6 ps, 0
hold buffers                       775                  721
standard-cell area                 6,211 um2            6,490 um2
power at TT                        43.95 mW             44.80 mW
static IR drop                     0.88%                0.87%
tile cycles, latency               16, 41.23            16, 42.24
=================================  ===================  ===================

Later commits change the documents (the run records, the README, the release note and the integration and
verification notes) and, in d93de0e, one comment in each of ``flow/cts.tcl`` and ``flow/global_route.tcl``. Both
revisions run again from the clock tree stage with that commit gave the same DEFs, netlists and timing models byte
for byte.
