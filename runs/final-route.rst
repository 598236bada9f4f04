Final revision in the frozen floorplan
======================================

The final revision's layout runs the base's stages in ``build/flow-final`` from the base's floorplan DEF. Its
first stage reads the die, rows, tracks, pin shapes, blockages, taps and the pixel fence from that DEF and places
each macro at the base's location and orientation by name. The power grid and every later stage are the base's
scripts. The clock tree stage adds the pixel port branch and, from commit 1e3a194, the macro clock taps
(``hold-buffers.rst``). Every stage ran on 8 threads, and the flow took 97 s from the first stage to the GDS.

.. image:: ../doc/layout_final.png
   :width: 480
   :alt: Routed layout of the final revision

First layout
------------

Run final-route-1 (commit 3d7191b, pixel port branch only) routed with no overflow and no router violation. Its
clock tree stage met setup by +25.0 ps and the ECO stage needed no round. ``signoff --only
frozen,placement,macros,grid,routing,slack,clocks,electrical`` passed all eight checks, with setup +8.5 ps, hold
+8.4 ps and a port-register skew of 33.9 ps. The frozen check found the pins, their order and the outline equal to
the base's routed layout, and ``make check-macros-final`` found every macro at the base's place and orientation.
Hold repair added 3,483 buffers, 1,818 of them on the macros' inputs.

Macro clock taps
----------------

The macro inputs were the largest class of hold buffers, and ``hold-buffers.rst`` traces them to macros clocked
together with the registers that drive them, against the fakeram's 50 ps of hold. With the macro clock taps at
15 ps before the tree's mean (commit 1e3a194) the same flow gave:

=======================================  ================  ================
Figure                                   final-route-1     final-route
=======================================  ================  ================
Setup WNS after the ECO stage (flow)     +7.2 ps           +19.1 ps
Hold WNS after the ECO stage (flow)      +8.9 ps           +10.3 ps
Hold buffers                             3,483             1,955
Standard cells and taps                  not recorded      37,704
Utilization (floorplan check)            50.7%             49.7%
SLVT share                               2.8%              3.3%
Overflow, router violations              0, 0              0, 0
=======================================  ================  ================

Sign-off
--------

The whole sign-off of ``signoff/fbc_final.toml`` ran on the final-route layout at commit 1e3a194. Every check
passed but two::

    PASS  frozen       3 of 3 items passed
    PASS  slack        48 of 48 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
    figures: ... cell_area_um2=6648.8 power_mw=45.588 setup_slack_ns=0.021503 hold_slack_ns=0.010098 synth_cell_growth=1.0641
    SIGNOFF FAIL fbc_final (not signed off): 28 passed; failed: mutants, record

- The record check failed because ``runs/signoff.csv`` had no figures of the final revision yet.
- The mutants of the whole design caught 25 of 30 against the 26 required (the control draw caught 17 of 20). Two
  survivors are new. Mutant 15 turns candidate 21 into 17 where ``band_stats`` gives the header's code bits, and
  mutant 16 inverts the test for candidate 21 where a Golomb-Rice escape's length is formed. No tile of the bench
  chose candidate 17 or 21, and no Golomb-Rice candidate with escapes won in the unit that the mutant changes.

Fix
---

The final bench got ladder tiles in its ``escape`` and ``mixed`` runs (commit 6e32d92). They steer one band at a
time to a chosen candidate, so that every band chooses candidates 17 to 21 where it can and bands 0 to 2 choose
Golomb-Rice orders 4 to 8 with an escape in each lane. Both mutants then failed their run in the simulator, and the
RTL passed all twelve. The verification note gives the counts reached. ``runs/signoff.csv`` took the final
revision's figures from ``make signoff`` on a clean clone of commit 6099ba1, whose layouts were equal byte for byte
to these.

``make signoff-final`` then ran the whole sign-off of the final revision again on the same layout, with 8 jobs, in
51 minutes, and the project's checks after it::

    PASS  mutants      2 of 2 items passed
    PASS  record       19 of 19 items passed
    figures: bench_tile_cycles=16 bench_tile_latency_cycles=42.24 synth_cells=31030 ... setup_slack_ns=0.021503 hold_slack_ns=0.010098
    SIGNOFF PASS fbc_final: 30 passed; not applicable: antenna, rebuilt, levels, faults

=====================================  ================  ================
Figure                                 Base (route-2)    Final
=====================================  ================  ================
Setup, SS                              +3.2 ps           +21.5 ps
Hold, FF                               +9.4 ps           +10.1 ps
Synthesized cells                      29,162            31,030
Standard-cell area                     6,462 um2         6,649 um2
Utilization (floorplan check)          48.3%             49.7%
Hold buffers                           3,199             1,955
Power, typical corner, workload        44.7 mW           45.6 mW
Static IR drop                         0.88%             0.92%
Clock skew, port-register skew (SS)    22.8, 11.5 ps     56.5, 36.3 ps
Mutants caught, all and control        27/30, 17/20      27/30, 17/20
Tile cycles, latency                   16.00, 41.23      16.00, 42.24
=====================================  ================  ================

The six survivors of the final draw are reasoned in the verification note. The clock skew is larger than the
base's because the pixel port registers are clocked early on purpose, within sign-off's port bar of 45.5 ps.
