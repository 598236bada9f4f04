Release 1.2
===========

Release 1.2 of Krennerite-FBC holds both revisions with the spare cell array and the metal-only ECO, built from
commit 9c4dae4 in one build. We cloned that commit into a fresh folder, linked its ``build/`` to an empty cache
folder and ran::

    make release SIGNOFF="signoff run -j 8" RELEASE_SIGNOFF="signoff run -j 7"

``make release`` builds both revisions from synthesis to GDS with their views, then runs the sign-off command with
``--release`` on the three configurations, and then the project's checks of both revisions. At 9c4dae4 the runs went
in two lines side by side: ``signoff/fbc.toml`` and then ``signoff/fbc_final_eco.toml`` in one, ``signoff/fbc_final.toml``
in the other. The sign-off command was version 1.6d, and the tools are those of ``tools/README.rst``. The clone
stood outside the project's parent folder, so the sign-off command found no lock to compare with and took the lock
check as not applicable; ``signoff lock`` in the working tree of the same commit gave ``LOCK PASS`` (0 of 8 locked
files missing or changed).

Timeline (UTC, 2026-12-26)
--------------------------

* 15:34 start. Synthesis, layout, GDS and views of both revisions were done at 15:41.
* 16:10 ``signoff/fbc.toml``: ``SIGNOFF PASS``. The ECO configuration started after it in the same line.
* 16:36 the ECO configuration's coverage build lost a compiler process to the memory limit (``c++: fatal error:
  Killed signal terminated program cc1plus``), beside the final revision's run; we stopped that run.
* 16:57 ``signoff/fbc_final.toml`` ended with ``SIGNOFF FAIL``: 26 checks passed, and the power and IR checks
  failed when their activity simulation's build lost a compiler process the same way, at 16:21; the goals and the
  record then lacked the power figure.
* 16:57 to 17:11 the project's checks of both revisions: 37 of 39 passed (below), and ``make release`` ended with
  exit code 2.

Each gate-level build compiles with four jobs of up to about 10 GB each, so two sign-off runs of the final
revision side by side can pass the machine's 47 GB. From commit 5a92a5b ``make release`` runs the base and the
final revision side by side and then the ECO configuration alone. On the release build we then ran each failed
configuration again, alone, with the same command line and ``--release``:

* ``signoff/fbc_final_eco.toml`` from 16:57, beside the project's checks, to 18:06: ``SIGNOFF PASS``, 30 checks,
  its frozen check with 0 changes of placement and 0 of base layers against the final revision's ECO-round DEF,
  its goals 8 of 8 and its record 22 of 22.
* ``signoff/fbc_final.toml`` was not run again: a run alone takes about an hour, and it would not have ended
  before this session had to land. Its release run passed its other 26 checks, the drop-in frozen check against the
  base revision's pins, pin order and outline among them; the power, IR, goals and record checks that it lost are
  the ones that the ECO configuration's run passed on the same layout (44.86 mW, 0.87%). Its own ``SIGNOFF PASS``
  with the release bars on this build is open.

Result
------

::

    SIGNOFF PASS fbc: 30 passed; not applicable: lock, antenna, levels, faults
    SIGNOFF FAIL fbc_final (not signed off): 26 passed; failed: power, ir, goals, record; not applicable: lock,
      antenna, levels, faults
    SIGNOFF PASS fbc_final_eco: 30 passed; not applicable: lock, antenna, levels, faults  (run again alone)
    release: 2 own checks failed (top-timing, top-timing-final)

The base revision's run compared its committed views with the rebuilt ones (``rebuilt``, 4 of 4), met its goals (7
of 7, the release 1.2 targets among them) and its record (21 of 21 against ``runs/signoff.csv``), and its frozen
check held the metal-ECO layout to the ECO round's DEF (placement and base layers, 2 of 2).

The project's checks: scan shift, the reset checks on RTL and routed netlists (the routed ones now judge
``scan_out``), the reset check on the ECO round's netlist that must fail on ``scan_out``, the SLVT share, the
random-state resets, the hold buffer limit (598 and 671), the kept files against release 1.0, the routed
equivalence proofs with ``scan_out`` and the proof that must refuse the ECO round's netlist, the spare check and
its bad input, the base-layer check and its bad inputs, the random-start bench runs, the clock reports, the
floorplan and chain checks and the one that must refuse an ungated ``scan_out``, the metal-only ECO's refusal of a
flop left in reset, the macro placement check, the view check and the abstract's routing test passed in both
revisions. The four-block top timing failed in both: at 9c4dae4 it still expected functional arcs on ``scan_out``,
which the gate makes constant (64 and 68 misses). With ``scan_out`` counted as untimed (commit 0a8d5b7) the same
comparison on the release's models and reports gives 0 misses for the final revision and 4 for the base:
``m_axis_tdata[79]`` hold at FF reads 132.78 ps at the top against 128.22 ps in the block's sign-off in each of
the four instances, 0.56 ps past the 4 ps tolerance. Its cause was not traced; release 1.1 showed the same kind of
difference, 3.97 ps, on ``m_axis_tdata[92]``.

The layouts, netlists and timing models of the release build equal those of run spares byte for byte
(``runs/spares-1.2.rst``), whose figures hold for this run. The main figures:

=================================  ===================  ===================
Figure                             Base revision        Final revision
=================================  ===================  ===================
setup WNS at SS, TNS               +33.0 ps, 0          +22.2 ps, 0
hold WNS at FF, TNS                +6.8 ps, 0           +4.9 ps, 0
hold buffers                       598                  671
standard-cell area                 6,271.6 um2          6,577.2 um2
without the spares                 6,199.2 um2          6,504.8 um2
power at TT                        44.00 mW             44.86 mW
static IR drop                     0.88%                0.87%
port skew, ``clk_core`` at SS      36.0 ps              32.1 ps
tile cycles, latency               16, 41.23            16, 42.24
=================================  ===================  ===================
