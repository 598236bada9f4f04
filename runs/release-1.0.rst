Release 1.0
===========

Release 1.0 of Krennerite-FBC holds both revisions, built from commit 6719a35 in one run. We cloned that commit into
a fresh folder beside the project, linked its ``build/`` to an empty cache folder and ran::

    make release SIGNOFF="signoff run -j 8" SIGNOFF_RECORD=--record RELEASE_SIGNOFF="signoff run -j 7"

``make release`` first runs ``make signoff``: synthesis, layout and GDS of the base revision, its views, the sign-off
command on ``signoff/fbc.toml`` and the project's checks, which end with the final revision's synthesis, layout,
views, its sign-off command on ``signoff/fbc_final.toml`` and its own checks. Only when all of that passed does it
run the sign-off command with ``--release`` on both configurations side by side. The sign-off command was version
1.6d, and the tools are those of ``tools/README.rst``.

The run started at 01:34 UTC on 2026-12-26. ``make signoff`` ended at 03:06 (92 minutes). The release runs then took 29
minutes (base) and 63 minutes (final revision) side by side, and ``make release`` ended at 04:09 with exit code 0,
155 minutes after the start.

Trial on the signed-off layouts
-------------------------------

Before the release we ran the sign-off command with ``--release`` on both configurations in the working copy at
commit eaaa226, on the layouts of the runs ``route-2`` and ``final-route`` as they stood in its build folder (run
release-trial, 7 threads each, side by side). Neither configuration then listed a committed view. Both passed, so
the release bars needed no change to the design or the bench::

    SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS fbc_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base revision's trial took about 24 minutes and the final revision's about 59.

Sign-off
--------

Each configuration read the locked limits and compared its copies with the lock (``lock`` passed). Both layouts
were equal, DEF for DEF, to those of the runs ``route-2`` and ``final-route``, and both synthesized netlists to
theirs, so ``runs/signoff.csv``, which the run recorded again, came out unchanged.

::

    SIGNOFF PASS fbc: 29 passed; not applicable: frozen, antenna, levels, faults, record
    SIGNOFF PASS fbc_final: 30 passed; not applicable: antenna, levels, faults, record
    signoff-final: 0 failed
    signoff: 0 failed
    SIGNOFF PASS fbc: 30 passed; not applicable: frozen, antenna, levels, faults
    SIGNOFF PASS fbc_final: 31 passed; not applicable: antenna, levels, faults
    release: 0 failed

The last two ``SIGNOFF PASS`` lines are the release runs. In them ``record`` passed too (17 of 17 and 19 of 19
items), and the mutants drew the same survivors as in the first runs.

The record check is not applicable in the first two runs because they wrote ``runs/signoff.csv``. The release runs
compared their figures with it. The lines of the base revision's sign-off run:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        48 of 48 items passed, 124 s
    PASS  clocks       16 of 16 items passed, 564 s
    PASS  rtl          7 of 7 items passed, 694 s
    PASS  drc          3 of 3 items passed, 1263 s
    PASS  ir           2 of 2 items passed, 1268 s
    PASS  mutants      2 of 2 items passed, 1525 s
    figures: bench_tile_cycles=16 bench_tile_latency_cycles=41.23 synth_cells=29162 die_area_um2=23543
      core_area_um2=21947 cell_area_um2=6462 wire_length_um=2.828e+05 power_mw=44.666 period_ns=0.909
      setup_slack_ns=0.003159 hold_slack_ns=0.009426 timed_endpoints=43823 exceptions=12 excepted_endpoints=1250
      max_delays_ns=5.909

and of the final revision's:

::

    PASS  rebuilt      4 of 4 items passed, 1 s
    PASS  frozen       3 of 3 items passed, 114 s
    PASS  slack        48 of 48 items passed, 129 s
    PASS  gatesim      24 of 24 items passed, 3138 s
    PASS  mutants      2 of 2 items passed, 3314 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: bench_tile_cycles=16 bench_tile_latency_cycles=42.24 synth_cells=31030 die_area_um2=23543
      core_area_um2=21947 cell_area_um2=6648.8 wire_length_um=2.9031e+05 power_mw=45.588 period_ns=0.909
      setup_slack_ns=0.021503 hold_slack_ns=0.010098 timed_endpoints=45329 exceptions=12 excepted_endpoints=1282
      max_delays_ns=5.909 synth_cell_growth=1.0641 free_area_utilization_pct=49.177

Project checks
--------------

Every check of the project passed on both layouts:

===========================  ==========================================================================
Revision                     Checks
===========================  ==========================================================================
base                         scan-shift, reset-check, reset-check-routed, slvt-share, reset-random,
                             bench-random, clock-report, check-floorplan-final, views-check,
                             views-pin-access, top-timing
final                        scan-shift-final, reset-check-final, reset-check-routed-final,
                             slvt-share-final, reset-random-final, check-floorplan-frozen,
                             clock-report-final, check-macros-final, bench-random-final, views-check
                             (in views-final), views-pin-access-final, top-timing-final
===========================  ==========================================================================

The view checks found all 199 ports in five views of each revision with no fault, the routing test routed 796 nets
to four blocks with no marker on each, and the four-block top compared 1,536 port checks of each revision with no
miss.

Figures
-------

============================================  =====================  =====================
Figure                                        Base revision          Final revision
============================================  =====================  =====================
Setup slack, SS, functional                   +3.2 ps                +21.5 ps
Hold slack, FF                                +9.4 ps                +10.1 ps
Setup slack, SS, shift                        +657 ps                +626 ps
Synthesized cells                             29,162                 31,030
Placed cells (sign-off's count)               34,839                 35,499
Standard-cell area                            6,462 um2              6,649 um2
Power, TT, workload (estimate)                44.7 mW                45.6 mW
Static drop, worst rail (estimate)            0.88% (6.2 mV)         0.92% (6.4 mV)
Clock skew, port-register skew                22.8 ps, 11.5 ps       56.5 ps, 36.3 ps
Mutants caught, all and control logic         27/30, 17/20           27/30, 17/20
Line and branch coverage                      100%, 100%             100%, 100%
Tile cycles, latency                          16.00, 41.23           16.00, 42.24
============================================  =====================  =====================

The mutant survivors were 0, 6, 14, 92, 100 and 109 in the base revision and 0, 6, 14, 92, 100 and 102 in the
final revision, each reasoned in the verification note. Power and drop rest on the specification's fixed macro
power, and every path through a fakeram macro on its typical-only view, so those figures are estimates.

Not checked
-----------

The release ran no fault of the project's own (``faults`` is not applicable: none is listed). The GDS files differ
from those of the earlier runs only in the dates of their library and cell header records, as a record-by-record
comparison showed. The items of the README's Open list stay open.
