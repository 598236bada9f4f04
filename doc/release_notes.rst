Krennerite-FBC release notes
============================

Release 2.2
-----------

Release 2.2 mends the output stream after a core reset and lays out both revisions of both grades afresh from the
current RTL, in the outline, pins and macro placement frozen at RTL freeze. Release 2.1 rebuilds from commit b0ebea7,
release 2.0 from 29a47f8, release 1.3 from c94fbde, release 1.2 from 9c4dae4, release 1.1 from f297631 and release
1.0 from 6719a35.

What changed at the ports:

* After ``rst_core_n`` alone, a packet that is open on ``m_axis`` is completed with padding beats up to its header's
  count however long the receiver holds ``m_axis_tready`` low. In release 2.1 ``axis_out`` padded only while the
  crossed reset was seen, which ends two ``clk_fabric`` edges after the pin rises, so a receiver that took no beat
  in that time got the next tile's header as a payload beat of the open packet, and that packet never got
  ``m_axis_tlast``. Release 2.1's layouts of both grades did this in both revisions.
* The timing models of all four layouts change, since each layout is new (``doc/port_changes.rst``). The abstracts,
  pins, pin order, outline and macro placement are those of release 2.1.

What changed inside:

* ``axis_out`` has a register that holds the padding on until the last padding beat is loaded, and reads nothing
  from the crossing FIFO meanwhile. The base revision's ``slot_free`` assertion in ``tile_buf`` tests the rows still
  to be read, as the final revision's did; it stopped any simulation whose two tiles met at a spacing of 34 cycles,
  and it is not in the netlist.
* The bench's ``reset_core`` run ends with five stalls of a raw packet across a core reset of 25 ns, and ``gaps``
  with pairs of one-band tiles 16 to 99 cycles apart. Both fail on release 2.1's RTL.
* The 1.1 GHz grade no longer keeps release 1.2's base layers with the raw decision's metal-only change list. Both
  grades are synthesized from the current RTL, every layout takes its floorplan from release 1.0's, made again from
  that release's netlist and held to its digest by ``make check-kept``, and the metal-only ECO stage carries only
  ``changes/scan_out.txt``. What served only the layouts on the old base layers stays in the tree and runs at commit
  b0ebea7 (README, section Building and testing).
* The 1.2 GHz grade's pixel ready register may take its own clock branch behind a chain of up to three buffers,
  since the new tree's tap levels above the port registers lay too far apart for one buffer to reach the port bar.
* The placement stages of the layout flow rerun when any constraint file changes, not only the functional one.

What was run: sign-off runs ``signoff-2.2`` with ``--record`` on the four configurations, one after another but
for the last two, which overlapped, in the working checkout of commit 5e15d2f and its build folder
(``runs/padding-2.2.rst``). Each gave ``SIGNOFF PASS`` with 30 checks: ``signoff/fbc.toml`` (setup +27.0 ps, hold
+5.9 ps), ``signoff/fbc_final.toml`` (+31.5, +6.5 ps), ``signoff/fbc_1200.toml`` (+14.5, +6.0 ps) and
``signoff/fbc_1200_final.toml`` (+23.7, +6.4 ps), with 100% of lines and branches and 27 of 30 mutants
caught (17 of 20 in control logic) in each, the survivors being the six reasoned in each revision. The project's
checks of both grades' layouts and the shared checks of the RTL and bench passed on those runs, 67 in
all. CI's nine steps other than ``verify`` passed on clean clones of commits 93a0934 and af715d5 with an empty
``HOME`` in about 6 minutes each, and all ten steps of ``make ci`` (``.ci/run``) gave 10 passed, 0 failed in 11.2
minutes on a clean clone of commit 2a6cf45. ``make release`` was not run.

Open:

* ``make release`` has not been run on release 2.2, so its sign-off runs are not release runs on a clean clone.
* At 833 ps 16 core cycles carry 10.67 output beats, and the final revision's packets reach 11, so a long run of
  the largest tiles cannot keep one tile per 16 cycles (design review, case H7).
* The 1.2 GHz grade's pixel ready register stands about 41 ps before the tree's mean at SS, near the 41.65 ps bar,
  and its setup margin rests on that branch. Which tap levels a new tree offers changes from layout to layout.
* The 1.1 GHz grade's new layouts hold 949 and 785 hold buffers, against 598 and 671 in release 1.3, within the
  limit of 1,300.
* Every other open item of release 2.1 stays open (README, section Open).

Release 2.1
-----------

Release 2.1 corrects the bench's clock start and signs the 1.2 GHz grade off. The layouts, RTL and constraints of
both grades are those of release 2.0; release 2.0 rebuilds from commit 29a47f8, release 1.3 from c94fbde, release
1.2 from 9c4dae4, release 1.1 from f297631 and release 1.0 from 6719a35.

What changed:

* The bench reads ``+period_ns`` when its variables are set up, before any process starts, so every ``clk_core``
  edge, the first included, follows the run's period, and so do the edges that pin changes avoid, the reset
  placement and the latency and rate figures. Before, the clock process took its first half period from the 909 ps
  default, and at 833 ps every edge lay 38 ps off, so ``reset_core`` (seed 9) and ``reset_both`` (seed 11) put a
  reset fall on a rising edge. No stimulus or check changed.
* The bench checks its own clocks: a run stops with an error when the first two rising edges of ``clk_core`` or
  ``clk_fabric`` are not where its edge arithmetic puts them. On a copy with release 1.3's clock process it stopped
  at 1,288 ps at 833 ps.
* The final revision's bench patch is regenerated for the moved context; its additions are unchanged. ``tb/pending``
  is empty, and ``runs/signoff.csv`` takes the grade's bench latencies at 833 ps (41.96 and 42.85 cycles).
* ``make release`` runs the sign-off command with 8 threads unless ``RELEASE_JOBS`` (or ``RELEASE_SIGNOFF``) is
  given on make's command line or in the environment, and writes the command to the release folder; the other
  targets take ``SIGNOFF_JOBS`` or ``SIGNOFF`` the same way. The release also runs the bench, coverage, mutant and
  gate-level checks of the 1.1 GHz grade's three configurations, and ``make check-kept`` holds the grade's
  metal-only ECO DEFs to release 2.0's digests (10 kept files).
* CI runs its sign-off step in the background beside the other steps.

What was run: ``make release`` on a clean clone of commit 35c9e0f beside the lock with an empty build folder, with
the sign-off command at its pinned 8 threads (``runs/release-2.1.rst``, run ``release-2.1``). Release 2.1 rebuilds
from that commit. ``LOCK PASS``; ``SIGNOFF PASS`` with ``--release`` on ``signoff/fbc_1200.toml`` and
``signoff/fbc_1200_final.toml``, 31 checks each, with the grade's timing and area figures of release 2.0 in every
digit, coverage of 100% of lines and branches and 27 of 30 mutants caught (17 of 20 in control logic) in both
revisions; the bench, coverage, mutant and gate-level checks of ``signoff/fbc.toml``, ``signoff/fbc_final.toml``
and ``signoff/fbc_final_eco.toml`` passed with the figures of release 1.3; ``check-kept`` found the grade's
metal-only ECO DEFs at release 2.0's digests and the 1.1 GHz grade's kept files at those of releases 1.0, 1.2 and
1.3 (10 of 10); and the project's 41 checks of both grades passed. CI on a clean clone of commit 35c9e0f with an
empty ``HOME`` gave 10 passed, 0 failed in 12.5 minutes beside two sign-off runs, and on one of commit d44cef4
(the same sources) in 10.3 minutes alone.

Open:

* At 833 ps 16 core cycles carry 10.67 output beats, and the final revision's packets reach 11, so a long run of
  the largest tiles cannot keep one tile per 16 cycles (design review, case H7).
* The pixel ready register stands about 40 ps before the tree's mean at SS, near the 41.65 ps bar; its setup
  margin rests on that branch.
* The six mutant survivors of each revision stay, reasoned in ``doc/verification.rst``.
* Every other open item of release 2.0 and release 1.3 stays open (README, section Open).

Release 2.0
-----------

Release 2.0 adds the 1.2 GHz grade of both revisions: ``clk_core`` at 833 ps with the same RTL, function, bench,
outline, pins and macro placement, laid out afresh from the current RTL (``runs/grade-1200.rst``). The 1.1 GHz
grade is unchanged and rebuilds bit for bit from this tree; release 1.3 itself rebuilds from commit c94fbde,
release 1.2 from 9c4dae4, release 1.1 from f297631 and release 1.0 from 6719a35.

What changed:

* The grade's constraints (``constraints/fbc_1200_*.sdc``) follow its limits: 833 ps, the pixel budgets at 542 ps,
  the core scan ports at 417 ps, the reset and crossing bounds at 833 ps. Synthesis reads them.
* The grade is built by ``make grade-TARGET`` (``grade.mk``), every 1.1 GHz grade target with the grade's
  constraints, design files, sign-off configurations (``signoff/fbc_1200.toml``, ``signoff/fbc_1200_final.toml``)
  and build folders. The layout stages read the grade's settings (``flow/grade_1200.tcl``) through a hook whose
  defaults are the 1.1 GHz grade's.
* The grade's base takes the 1.1 GHz grade's floorplan by the frozen floorplan stage, so pins, pin order, edges,
  macros and keep-outs are release 1.3's. The pixel ready register gets a clock branch of its own at the
  port-register bar, the capture registers keep theirs, the tree takes larger sink clusters and the ECO round
  repairs setup to 15 ps. No RTL changed.
* ``make check-kept`` also holds the 1.1 GHz grade's metal-only ECO DEFs of both revisions to release 1.3's
  digests, and ``check-kept-bad`` refuses a moved cell in either kept DEF.
* The four-block top, the port-change table, the views and the path-class report run for the grade. The back end's
  unit bench has a target (``make back-end-unit``, ``-bad``), and ``runs/signoff.csv`` took the reference
  synthesis's cell count of the 1.1 GHz grade's base.
* ``make release`` runs the grade's two configurations one after the other with the grade's checks, then rebuilds
  the 1.1 GHz grade and holds it to release 1.3's digests. CI checks the grade through placement.

What was run: the sign-off runs ``grade-signoff`` of both revisions and the grade's checks on the layouts of commit
84a4fdc (``runs/grade-1200.rst``), and ``make release`` on a clean clone of commit 29a47f8 beside the lock with an
empty build folder (``runs/release-2.0.rst``). Release 2.0 rebuilds from that commit. The release rebuilt the
grade's layouts byte for byte and the 1.1 GHz grade's to release 1.3's digests. Both configurations ended
``SIGNOFF FAIL`` with 27 checks passed, failing only the pending bench items (bench, coverage, gate-level
simulation, mutants), which fail under ``--release``. Their figures equal run ``grade-signoff``'s, and the project's
41 checks of both grades passed on the release's runs. An earlier release run of commit b716199 stopped short and
is replaced by this one.

Open:

* The bench as released fails ``reset_core`` and ``reset_both`` at 833 ps, for a fault of its own (its clock starts
  from the default period), and coverage, sign-off's mutant runs and gate-level simulation fail with them; they
  stand in ``tb/pending`` (``doc/verification.rst``, section The bench at 833 ps). So neither grade configuration
  reads ``SIGNOFF PASS``, and coverage and mutants were not measured at 833 ps.
* At 833 ps 16 core cycles carry 10.67 output beats, and the final revision's packets reach 11, so a long run of
  the largest tiles cannot keep one tile per 16 cycles (design review, case H7).
* The pixel ready register stands about 40 ps before the tree's mean at SS, near the 41.65 ps bar; its setup
  margin rests on that branch.
* Every open item of release 1.3 stays open for the 1.1 GHz grade.

Release 1.3
-----------

Release 1.3 makes the block's first functional change on frozen base layers. With fallback enabled a tile now goes
raw when its coded size is at least 640 bits, so a tile of exactly 640 bits, which saved nothing coded, is sent raw
with size 640 and the raw bit set. Every layer below the first metal of both revisions is release 1.2's, and the
change is made by the metal-only ECO stage. Both revisions were rebuilt from commit c94fbde on a clean checkout
beside the lock with an empty build folder (run record ``runs/release-1.3.rst``). All three sign-off configurations passed the release
bars in that run, one after another, and the project's 44 checks of both revisions passed. Release
1.2 rebuilds from commit 9c4dae4, release 1.1 from f297631 and release 1.0 from 6719a35.

What changed (``runs/eco-1.3.rst``):

* ``rtl/band_stats.sv`` compares ``coded_size >= RAW_SIZE``; the final revision takes the line unchanged through its
  patches. The base layers are built from release 1.2's RTL (``rtl-1.2/``), so both synthesized netlists and the
  floorplan DEFs still equal release 1.0's, and the ECO round's DEFs equal release 1.2's, which ``make check-kept``
  now holds by digest. The current RTL is synthesized only as sign-off's reference.
* A second change list in each revision, ``changes/raw_at_640.txt`` and ``changes/raw_at_640_final.txt``, ties the
  input of the size comparison that tells S = 640 from the larger sizes to a spare group's tie-high net. No spare
  gate is taken, no cell moves, and the changed gates keep at least 130 ps of setup slack at SS. The list format
  gained the line ``tie <place> high|low``, and the stage reads its lists in order.
* The routed netlists are proved equal to the changed RTL, with the reference synthesis's stages as hints, and are
  refused against release 1.2's RTL at the raw bit alone.
* The bench's model and both benches take the new rule; the base bench gains the run ``raw_edge`` (seed 13) and
  the final one extends ``fallback_final``, with tiles of 639, 640 and 641 bits and changes of fallback between
  stripes of such tiles. Both fail on release 1.2's ``band_stats`` (``make bench-raw-bad``, ``-final``), and 17
  hand-made mutants of the comparison are all caught (``make bench-raw-mutants``, ``-final``).
* The hand-off views take their parasitics from the same extraction as sign-off, which removed the four-block top's
  miss of release 1.2 on ``m_axis_tdata[79]`` (``runs/top-trace-1.3.rst``). Port arcs moved by up to about 4 ps;
  the document Port changes of releases 1.2 to 2.2 gives them.
* ``make release`` refuses a checkout where the sign-off command finds no lock, and runs the three sign-off
  configurations one at a time.

====================================  =======================  =======================  =======================  =======================
Figure (sign-off)                     Base, 1.2                Base, 1.3                Final, 1.2               Final, 1.3
====================================  =======================  =======================  =======================  =======================
setup at SS, hold at FF               +33.0, +6.8 ps           +33.0, +6.8 ps           +22.2, +4.9 ps           +22.2, +4.9 ps
hold buffers                          598                      598                      671                      671
standard-cell area (without spares)   6,272 (6,199) um2        6,272 (6,199) um2        6,577 (6,505) um2        6,577 (6,505) um2
power at TT (without spares)          44.00 (44.00) mW         44.00 (44.00) mW         44.86 (44.86) mW         44.86 (44.86) mW
port skew on ``clk_core`` at SS       36.0 ps                  36.0 ps                  32.1 ps                  32.1 ps
static drop                           0.88%                    0.88%                    0.87%                    0.87%
SLVT share                            5.7%                     5.7%                     7.0%                     7.0%
====================================  =======================  =======================  =======================  =======================

The base layers fix the cells, so every figure but the wires' equals release 1.2's; the metal-only ECO routed 26
(base) and 29 (final) nets again. Both revisions still code one tile per 16 cycles, with a latency of 41.23 and
42.24 cycles, and keep their scan chains, their order and their clock gates. The abstracts are unchanged and the
timing models are new (integration notes, section Changes from release 1.2).

Signed off
~~~~~~~~~~

================================  ========================================================================
Configuration                     Result
================================  ========================================================================
``signoff/fbc.toml``              ``SIGNOFF PASS`` with the release bars, 31 checks, lock compared
``signoff/fbc_final.toml``        ``SIGNOFF PASS`` with the release bars, 31 checks, lock compared
``signoff/fbc_final_eco.toml``    ``SIGNOFF PASS`` with the release bars, 31 checks, lock compared
project checks                    44 of 44 passed on both revisions
================================  ========================================================================

Open
~~~~

* The tied input's stuck-at-1 fault and about 20 pin faults of the gates that the change left driving nothing can
  no longer be tested; no fault coverage was measured.
* Sign-off's mutant draw has no mutant of the raw comparison; 17 hand-made mutants stand in
  (``make bench-raw-mutants``, ``-final``), which ran after the release run on the same sources.
* The routed proofs against release 1.2's RTL end without an answer (exit 2) rather than with a difference; the
  check reads from the job's report that the raw bit's register is the one compare point left undecided.
* The models clock every register about 2 ps later at the top than sign-off, because of the clock pin's wire.
* The final revision's setup slack at SS stays +22.2 ps, 2.2 ps above the target.
* The open items of release 1.2 stand as before, except the final revision's release-bar pass and the four-block
  top's miss, which release 1.3 closes. The README lists every open item.

Release 1.2
-----------

Release 1.2 puts a designed array of spare cells into both revisions and ends the flow with a scripted metal-only
ECO stage, and proves both on one real fix: each ``scan_out`` pin is now gated by ``scan_en``, so it is 0 outside
shift, as the RTL has it, where release 1.1 showed the last register of its chain, an unknown value after reset.
The RTL (frozen at 2cec4d7), the final revision's patches, both synthesized netlists, the floorplan DEF, the pins,
their order and the macro placement are release 1.1's. Both revisions were rebuilt from commit 9c4dae4 on a clean
checkout with an empty build folder (run record ``runs/release-1.2.rst``). The base revision passed the release bars
in that run. The final revision's two sign-off runs, side by side, lost compiler processes to the machine's memory,
and the ECO configuration was run again alone on the same build and passed. The final revision's configuration
passed 26 checks, the drop-in frozen check among them, and lost power and IR; those passed in the ECO
configuration's run on the same layout, and its own release-bar pass is open. Release 1.1 rebuilds from commit f297631 and release 1.0
from commit 6719a35.

What changed, in both revisions (``runs/spares-1.2.rst``):

* A spare stage after scan insertion places 34 groups of 18 LVT cells (tie cells, inverters, a buffer, a delay
  cell, gates of two and three inputs, an XOR, an AO22 mux and two reset flops) on a 20 um grid, 612 cells and
  72.38 um2, before global placement, fixed and don't-touch, with every input tied through the group's own tie
  cells. Every standard cell lies within 21.8 um of a spare of each function. The placement, the clock trees and
  the routing that follow are new.
* The metal-only ECO stage reads ``changes/scan_out.txt``, takes eight ``AND2x2`` spares, reroutes only the changed
  nets and adds, moves and resizes no cell. Sign-off's frozen check (``signoff/fbc.toml`` and the new
  ``signoff/fbc_final_eco.toml``) and the project's base-layer check of the GDS layers below the first metal show
  the base layers unchanged.
* The routed equivalence proofs now include ``scan_out`` with ``scan_en`` at 0 and refuse the ECO round's netlist,
  which lacks the change; the routed reset check judges ``scan_out``; sign-off's equivalence compares it too.
* ``make release`` runs three sign-off configurations: from 5a92a5b the base and the final revision side by side,
  then the final revision's ECO configuration alone.

====================================  ==================  =======================  ==================  =======================
Figure (sign-off)                     Base, 1.1           Base, 1.2                Final, 1.1          Final, 1.2
====================================  ==================  =======================  ==================  =======================
setup at SS, hold at FF               +29.3, +5.8 ps      +33.0, +6.8 ps           +31.5, +6.6 ps      +22.2, +4.9 ps
hold buffers                          775                 598                      721                 671
standard-cell area (without spares)   6,211 um2           6,272 (6,199) um2        6,490 um2           6,577 (6,505) um2
power at TT (without spares)          43.95 mW            44.00 (44.00) mW         44.80 mW            44.86 (44.86) mW
port skew on ``clk_core`` at SS       32.4 ps             36.0 ps                  31.8 ps             32.1 ps
static drop                           0.88%               0.88%                    0.87%               0.87%
SLVT share                            7.0%                5.7%                     6.3%                7.0%
====================================  ==================  =======================  ==================  =======================

Power is in mW and includes the fakeram's specified 35.3 mW; the spares' leakage at TT is 0.76 uW. Both revisions
still code one tile per 16 cycles, with a latency of 41.23 and 42.24 cycles, and keep their scan chains of 1,482
and 1,534 registers. The timing models in ``views/`` are new and the abstracts unchanged; the integration notes (section Changes from
release 1.1) and the document Port changes of releases 1.2 to 2.2 (section From release 1.1 to release 1.2) list what a chip team sees change at the
ports.
The chains' order changed, so scan patterns must be generated again.

Signed off
~~~~~~~~~~

================================  ========================================================================
Configuration                     Result
================================  ========================================================================
``signoff/fbc.toml``              ``SIGNOFF PASS`` with the release bars, 30 checks, in the release run
``signoff/fbc_final.toml``        26 passed; power and IR lost to memory, so goals and record failed; open
``signoff/fbc_final_eco.toml``    ``SIGNOFF PASS`` with the release bars, 30 checks, run again alone
project checks                    37 of 39 passed; the four-block top timing failed in both revisions
================================  ========================================================================

Open
~~~~

* ``signoff/fbc_final.toml`` has no release-bar pass of its own on the release build (see above).
* The four-block top timing fails in both revisions at 9c4dae4, since it still expected functional arcs on the
  gated ``scan_out``; with those counted as untimed (0a8d5b7) the final revision has no miss and the base revision
  4, ``m_axis_tdata[79]`` hold at FF 0.56 ps past the 4 ps tolerance, cause not traced.
* The final revision's setup slack at SS fell to +22.2 ps with the new placement, 2.2 ps above the release's
  target of +20 ps.
* The spare array can pad about 35 ps of hold at FF near a fix; a fix that needs more takes new base layers. A spare
  flop taken by a later list is not scanned unless the list wires a scan multiplexer for it.
* The nearest free ``AND2x2`` lies up to 47.8 um from some cells after the first list; ``AND3x1`` and ``AO21x1``
  spares serve within 21.8 um.
* The open items of release 1.1 stand as before, except the unknown ``scan_out``. The README lists every open item.

Release 1.1
-----------

Release 1.1 takes back most of the hold buffers of release 1.0 in both revisions, with the area and power that they
cost, and gives no setup margin away. The RTL, the synthesized netlists, the floorplan, the pins, the placement and
the abstract are release 1.0's. Both revisions were rebuilt from commit f297631 on a clean checkout with an empty
build folder, and both passed the sign-off command's release bars and the project's checks in that one run (run
record ``runs/release-1.1.rst``). Release 1.0 rebuilds from commit 6719a35.

What changed, in both revisions from the clock tree on (``runs/recovery-1.1.rst``):

* The base revision takes the final revision's clock tree changes: an early branch for the pixel port registers and
  clock taps for the macros.
* Hold repair pads only the ends that miss its margin, 8 ps at global route and 7 ps in the ECO stage, set from a
  measured correlation of the layout's timer with sign-off. It may use the delay cells HB1 and HB2.
* The clock tree may use BUFx6f and BUFx8 leaf buffers, and the clock network draws about 0.6 mW less.
* The scan chains keep their registers and lengths, and follow the leaves of the clock tree from late to early.
* ``make release`` runs the release bars once per configuration, side by side, followed by the project's checks,
  which now also prove each routed netlist equal to its RTL and hold the kept files to release 1.0's.

====================================  ==================  ==================  ==================  ==================
Figure (sign-off)                     Base, 1.0           Base, 1.1           Final, 1.0          Final, 1.1
====================================  ==================  ==================  ==================  ==================
setup at SS, hold at FF               +3.2, +9.4 ps       +29.3, +5.8 ps      +21.5, +10.1 ps     +31.5, +6.6 ps
hold buffers                          3,199               775                 1,955               721
standard-cell area                    6,462 um2           6,211 um2           6,649 um2           6,490 um2
power at TT (clock network, leakage)  44.67 (2.73, 1.39)  43.95 (2.20, 1.38)  45.59 (2.97, 1.39)  44.80 (2.34, 1.38)
static drop                           0.88%               0.88%               0.92%               0.87%
====================================  ==================  ==================  ==================  ==================

Power is in mW and includes the fakeram's specified 35.3 mW. Both revisions still code one tile per 16 cycles, with
a latency of 41.23 and 42.24 cycles. The timing models in ``views/`` are new, and ``doc/integration.rst`` (section
Changes from release 1.0) lists what a chip team sees change at the ports and in the clock insertion. The chains'
order changed, so scan patterns must be generated again.

Signed off
~~~~~~~~~~

============================  ========================================================================
Configuration                 Result
============================  ========================================================================
``signoff/fbc.toml``          ``SIGNOFF PASS`` with the release bars, 30 checks
``signoff/fbc_final.toml``    ``SIGNOFF PASS`` with the release bars, 31 checks
project checks                0 failed on either layout
============================  ========================================================================

Open
~~~~

* The pixel inputs keep about 370 hold buffers in each revision, which the port budget needs, and the base 201
  more on register transfers behind later capture clocks.
* The router's estimate on the macro inputs is not covered by the global route margin, and the ECO stage repairs
  them on extracted wires.
* The SLVT share rose to 7.0% and 6.3%, within the limit of 25%.
* The open items of release 1.0 that concern the views, the fakeram macros, the outline and the mutants stand as
  before. The README lists every open item.

Release 1.0
-----------

Release 1.0 hands both revisions of Krennerite-FBC to chip integration. Both were rebuilt from commit 6719a35 on a
clean checkout with an empty build folder, and both passed the whole sign-off and its release bars in that one run
(run record ``runs/release-1.0.rst``).

The release contains:

* the base revision (exponential-Golomb orders), RTL in ``rtl/`` as frozen at commit 2cec4d7
* the final revision (Golomb-Rice orders added), the patches of ``eco/`` applied to the base's sources by ``make
  final-source``
* the benches, constraints, layout scripts and sign-off configurations that rebuild both layouts to GDS
* the abstract and the SS, TT and FF timing models of each revision, committed in ``views/base/`` and
  ``views/final/``, which sign-off holds to the ones built from the released layouts
* the database, GDS, netlist, SPEF and mode constraints of each revision, which ``make views`` and ``make
  views-final`` build from the layouts and which are not committed
* the integration notes (Krennerite-FBC integration notes) and the interface note

Signed off
~~~~~~~~~~

============================  ========================================================================
Configuration                 Result
============================  ========================================================================
``signoff/fbc.toml``          ``SIGNOFF PASS`` with 29 checks, and with the release bars 30 checks
``signoff/fbc_final.toml``    ``SIGNOFF PASS`` with 30 checks, and with the release bars 31 checks
project checks                0 failed on either layout
============================  ========================================================================

The base revision meets 1.1 GHz at SS with +3.2 ps of setup and +9.4 ps of hold slack, the final revision with
+21.5 ps and +10.1 ps. Both code one tile per 16 cycles, with a latency of 41.23 and 42.24 cycles. Power at the
typical corner is 44.7 mW and 45.6 mW, and the static drop 0.88% and 0.92%, both estimates that rest on the
specification's fixed macro power.

Open
~~~~

* The fakeram macros have typical timing views only and no layout. Every path through them is an estimate, and the
  chip's GDS must supply the memories under their names.
* No chip floorplan has read the views. The project's own four-block top routed every pin and timed every port
  within 4 ps of the block's sign-off, without a top clock tree, top wires or shift mode. For an input port the
  block's value is an upper bound of its slack, since sign-off lists one path per endpoint.
* The final revision fills 49.7% of the frozen outline, planned at 52%, because its logic grew 6.4% and not 8%.
* The base revision keeps 3.2 ps of setup margin at SS, and about 1,000 hold buffers in each revision pad ends that
  already met the repair's margin.
* Six mutants survive in each revision, each reasoned unobservable at the ports, and the random-state reset runs
  are on the RTL only.

The README lists every open item.
