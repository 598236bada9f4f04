Release 1.3
===========

Release 1.3 of Krennerite-FBC holds both revisions on release 1.2's base layers with the raw decision changed in
metal, built from commit c94fbde in one build. We cloned that commit into a fresh folder beside the project's lock,
linked its ``build/`` to an empty cache folder and ran::

    make release SIGNOFF="signoff run -j 8" RELEASE_SIGNOFF="signoff run -j 8"

``make release`` first asks the sign-off command to compare the lock (``LOCK PASS``), then builds both revisions
from synthesis to GDS with their views and the reference syntheses, runs the sign-off command with ``--release`` on
``signoff/fbc.toml``, ``signoff/fbc_final.toml`` and ``signoff/fbc_final_eco.toml`` one at a time, and then the
project's checks of both revisions. The sign-off command was version 1.6d, and the tools are those of
``tools/README.rst``.

A first release run, from commit 602a8ed, gave ``SIGNOFF PASS`` on the base revision and failed the final
revision's goals: the change of its targets had left release 1.2's goals beside release 1.3's, and sign-off refused
goals named twice (``free_area_utilization_pct``, ``cell_area_without_spares_um2``, ``power_without_spares_mw``).
Its other 30 checks passed. We stopped that run during its third configuration, fixed the goals (commit c94fbde) and
ran the release again from a new clone and an empty build folder. The base revision's figures of both runs are equal
but for the bench's simulation time, and so are the layouts.

Timeline (UTC, 2026-12-26)
--------------------------

* 21:34 start: the lock compared (``LOCK PASS``). Synthesis, layout, GDS and views of both revisions, and the
  reference syntheses of the current RTL, were done at 21:39.
* 21:59 ``signoff/fbc.toml``: ``SIGNOFF PASS``, 31 checks.
* 22:45 ``signoff/fbc_final.toml``: ``SIGNOFF PASS``, 31 checks.
* 23:45 ``signoff/fbc_final_eco.toml``: ``SIGNOFF PASS``, 31 checks.
* * 23:46 to 00:03 the project's checks of both revisions: 44 of 44 passed, and ``make release`` ended with exit code 0.

Result
------

::

    LOCK PASS
    SIGNOFF PASS fbc: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fbc_final: 31 passed; not applicable: antenna, levels, faults
    SIGNOFF PASS fbc_final_eco: 31 passed; not applicable: antenna, levels, faults
    release: 0 own checks failed
    release: 0 failed

Each configuration compared the lock (the limits file), its committed views with the rebuilt ones (``rebuilt``, 4 of
4), its goals, the release 1.3 targets among them (9, 10 and 10 of them), and its record against
``runs/signoff.csv`` (21, 22 and 22 figures within 2%). The frozen checks of ``signoff/fbc.toml`` and
``signoff/fbc_final_eco.toml`` held each metal-ECO layout to its ECO round's DEF, with placement and base layers
unchanged: 0 cells added, moved, removed or resized, and 26 (base) and 29 (final) nets routed again.
``signoff/fbc_final.toml``'s frozen check held the final revision to the base's pins, pin order and outline (3 of
3). Sign-off's ``equiv`` proved each metal-ECO netlist equal to the reference synthesis of the current RTL, and its
``rtl`` check proved it against the current RTL, with 34 of the base's 32,672 compare points over 20,000 random
cycles as in release 1.2. The bench passed its twelve runs in each revision, coverage was 100% of lines and
branches, and the mutants were caught 27 of 30 and 17 of 20 in control logic, with the six survivors of release 1.2.

=================================  ===================  ===================  ===================  ===================
Figure                             Base, 1.2            Base, 1.3            Final, 1.2           Final, 1.3
=================================  ===================  ===================  ===================  ===================
setup WNS at SS, TNS               +33.0 ps, 0          +33.0 ps, 0          +22.2 ps, 0          +22.2 ps, 0
hold WNS at FF                     +6.8 ps              +6.8 ps              +4.9 ps              +4.9 ps
shift at SS (setup), FF (hold)     met                  +618.3, +6.8 ps      met                  +622.4, +4.9 ps
hold buffers                       598                  598                  671                  671
standard-cell area (no spares)     6,271.6 (6,199.2)    6,271.6 (6,199.2)    6,577.2 (6,504.8)    6,577.2 (6,504.8)
power at TT (no spares)            44.00 (44.00) mW     44.00 (44.00) mW     44.86 (44.86) mW     44.86 (44.86) mW
port skew, ``clk_core`` at SS      36.0 ps              36.0 ps              32.1 ps              32.1 ps
static drop                        0.88%                0.88%                0.87%                0.87%
SLVT share                         5.7%                 5.7%                 7.0%                 7.0%
tile cycles, latency               16.00, 41.23         16.00, 41.23         16.00, 42.24         16.00, 42.24
=================================  ===================  ===================  ===================  ===================

Area in um2; power includes the fakeram's specified 35.3 mW, and the figures without spares take out their 72.38
um2 and 0.76 uW. The release 1.2 figures are those of run release-1.2. The hold buffers and the SLVT share come
from the project's checks of this run, the rest from sign-off's reports.

The project's checks read the layouts of this build and the release runs' reports. Among the 44 that passed:

* ``make check-kept``: both synthesized netlists and floorplan DEFs equal release 1.0's digests, and both ECO-round
  DEFs equal release 1.2's (``runs/release-1.2.sha256``); ``check-kept-bad`` refused a moved cell.
* ``make base-layers`` and ``-final``: 0 of 17 GDS layers below the first metal differ between the ECO round and the
  metal-ECO layout (``base-layers: gds PASS: 0 of 17 layers differ``); the moved and the resized copies failed on 14
  and 5 layers.
* ``make equivalence-routed`` and ``-final``: equivalent (exit 0) to the current RTL; ``-rule-bad`` and its final
  twin: refused against release 1.2's RTL with ``_7872_[0]@1`` and ``_8442_[0]@1``, the register
  ``u_band_stats.result_raw``, as the one undecided compare point.
* ``make top-timing`` and ``-final``: ``1472 port checks compared, 0 misses`` in each revision.
* ``make bench-raw`` and ``bench-raw-bad`` with their final twins, the scan shift through every chain, the reset
  checks on RTL and routed netlists, the spare check (reach as after release 1.2's list), the hold buffer limit
  (598 and 671), the SLVT share (5.7% and 7.0%), the random-start bench runs (36 and 36), the clock reports, the
  floorplan, chain and macro checks, the view check and the abstract's routing test.

``make bench-raw-mutants`` and ``-final`` were added after commit c94fbde and are not among the 44; run on the same
sources they caught 17 of 17 mutants of the raw comparison in each revision (``doc/verification.rst``).

