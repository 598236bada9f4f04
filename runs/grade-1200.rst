1.2 GHz grade
=============

The 1.2 GHz grade runs ``clk_core`` at 833 ps with the same RTL, bench, outline and pins as the 1.1 GHz grade of
release 1.3. This record gives the gap that the grade's layout had to close, the closure runs that closed it, and
the sign-off runs of both revisions. The grade's constraints, budgets and plan are in the design specification,
section 1.2 GHz grade. The runs were made in one build folder from commit dce8e07 on and are called run
``grade-1200``.

The gap
-------

Release 1.3's routed layouts of both revisions were timed by sign-off with the grade's constraints
(``make grade-measure``: ``signoff/fbc_1200_on_1.3.toml`` and ``fbc_1200_final_on_1.3.toml``, timing only):

==========  ==========================================================================================
Revision    Sign-off at 833 ps
==========  ==========================================================================================
base        setup -5.1 ps at SS, 9 of 21,453 endpoints miss by 27.3 ps in all, line-buffer data into
            the transform; ``pix_ready`` +6.1 ps; hold +6.8 ps at FF
final       setup -14.6 ps at SS, 33 of 22,190 endpoints miss by 189.5 ps in all, the same class;
            ``pix_ready`` -4.8 ps; hold +4.9 ps at FF
==========  ==========================================================================================

Sign-off also refused the first grade constraints' 416 ps on the core scan ports, since 50% of 833 ps is 416.5 ps.
They now take 417 ps.

The worst path of each class, from sign-off's SPEF timed by the layout tool on the same layout
(``scripts/path_classes_routed.tcl``). Slack, launch and delays are in ps at SS. Launch is the data's arrival at the
start point's output (clock insertion and clock-to-output, or the input delay), cells and wires split the data
path's delay after it, and SLVT is the share of SLVT cells on the data paths of the class's 200 worst endpoints.
"Other core paths" is the worst of ``clk_core`` to ``clk_core``.

Base revision of release 1.3 at 833 ps:

===================================  =====  =====  =========  ======  =====  =====  ======
Class                                Slack  Depth  Wire (um)  Launch  Cells  Wires  SLVT %
===================================  =====  =====  =========  ======  =====  =====  ======
pixel ready                          6.1    1      4.2        217.3   40.2   0.5    100.0
pixel inputs                         31.1   8      26.8       545.4   340.5  1.2    0.0
packer offset loop                   54.3   13     105.4      260.9   647.0  2.2    0.5
band statistics                      36.1   16     121.1      245.8   657.0  14.7   1.8
selector                             17.9   16     120.9      293.3   628.3  13.6   9.9
line-buffer data into the transform  -5.1   15     19.4       272.2   685.3  2.3    19.0
line-buffer writes                   458.0  0      91.0       317.8   85.9   10.1   0.0
staging writes                       481.6  0      50.2       316.0   61.6   8.4    0.0
staging reads                        558.3  0      35.9       393.1   0.0    4.2    0.0
crossing                             433.7  8      18.5       69.1    310.7  1.3    0.0
crossing back                        625.8  2      30.6       75.7    98.7   3.1    0.0
output stream                        307.8  1      67.5       203.6   86.3   0.3    0.0
clock-gate enables                   122.6  12     169.2      277.3   466.9  17.4   29.5
other core paths                     -5.1   15     19.4       272.2   685.3  2.3    16.5
===================================  =====  =====  =========  ======  =====  =====  ======

Final revision of release 1.3 at 833 ps:

===================================  =====  =====  =========  ======  =====  =====  ======
Class                                Slack  Depth  Wire (um)  Launch  Cells  Wires  SLVT %
===================================  =====  =====  =========  ======  =====  =====  ======
pixel ready                          -4.8   1      3.5        228.5   39.9   0.4    100.0
pixel inputs                         15.2   8      29.4       544.6   368.6  1.3    0.0
packer offset loop                   50.1   13     36.0       278.6   651.5  1.6    0.5
band statistics                      45.5   15     57.2       312.2   595.9  4.8    4.1
selector                             54.1   14     111.9      311.2   571.6  12.7   18.6
line-buffer data into the transform  -14.6  14     10.8       269.0   707.7  1.8    24.7
line-buffer writes                   449.0  0      95.5       329.6   87.7   10.2   0.2
staging writes                       454.4  1      133.1      248.2   159.1  11.4   0.0
staging reads                        565.0  0      47.1       391.6   0.0    6.9    0.0
crossing                             415.3  8      17.7       76.6    321.7  1.2    21.5
crossing back                        652.3  0      54.3       111.6   34.9   3.4    5.9
output stream                        324.6  1      56.7       191.7   81.5   0.3    0.0
clock-gate enables                   84.2   9      305.8      296.5   443.8  32.2   21.0
other core paths                     -14.6  14     10.8       269.0   707.7  1.8    16.9
===================================  =====  =====  =========  ======  =====  =====  ======

Where the time goes:

* The deep internal classes (the transform's first level, band statistics, the selector, the packer's offset loop)
  are cell delay: 13 to 16 levels and 600 to 700 ps of cells, with 2 to 15 ps of wire. They lose the 76 ps of the
  period one for one, and only the line-buffer data into the transform goes below 0. Synthesis for 833 ps and
  repair can take that back without an RTL change.
* ``pix_ready`` is clock: 217 to 229 ps of its 258 to 269 ps arrive before the register's output switches, the
  insertion of the pixel port branch plus 57.6 ps of clock-to-output of ``DFFASRHQNx1``, the only flop with an
  asynchronous reset. An inverter and the port buffer add 40 ps, which no sizing shortened by more than 1 ps. Its
  budget fell by 49 ps with the period, and only an earlier clock on its register can recover it.
* The pixel inputs keep +15 to +31 ps, most of their 340 to 370 ps being hold buffers that the capture registers'
  insertion at FF requires.
* The macros, staging, crossings, the output stream and the clock-gate enables keep over 80 ps.

Closure runs
------------

A run of the whole flow, synthesis to the metal-only ECO stage, took about two minutes on 8 threads, so each run
was judged at the ECO round's routed layout, class by class, with the layout tool's own extraction
(``make grade-classes``, ``grade-classes-final``). The placement stage times the ports against an ideal 200 ps of
insertion and shows nothing of the pixel port branch, which is where the grade's gap lay. Runs a to k were trials
of the final revision's clock tree on 3 or 4 threads in scratch folders, judged the same way. Slack in ps at SS.

==========  ==========================================================  ============  ============  ============
Run         Change                                                      Pixel ready   Pixel inputs  Worst other
==========  ==========================================================  ============  ============  ============
grade-1     the grade's constraints and synthesis, the 1.1 GHz          -5.3          +13.3         +42.3
            grade's settings (base)
grade-2     port branch aimed at SS, optional first buffer; ECO setup   +6.3          +26.4         +58.4
            margin 15 ps
grade-3     branch within 3 ps of the 5% bar instead of 5 ps            +8.6          +37.2         +18.9
grade-4     the pixel ready register on a branch of its own             +19.2, +7.3   +33.9, +4.1   +61.8, +43.6
grade-5     the base on the 1.1 GHz grade's frozen floorplan (pins)     +18.9, +5.4   +19.8, +16.2  +70.7, +21.1
a           final: branches up to the 5% bar                            +5.4          +16.2
b           final: tree clusters of 32 sinks within 40 um               +1.3          +9.7
c           final: clusters of 40 within 50 um, branches to the bar     +9.7          +23.8
e           final: clock-pin slew aim 50 ps instead of 70 ps            +5.4          +16.2
f           final: tree buffers BUFx12f and up                          +10.2         +7.2
g           final: own branch may tap any tree net within 40 um         +5.4          +16.2
h           final: clusters of 48 within 60 um                          +17.8         +9.0
j           final: tree buffers BUFx8 and up                            +19.7         +8.5
k           final: run c with the capture branch aimed at FF            +12.9         +28.7
grade-6     run c's settings, both revisions                            +21.4, +9.7   +6.9, +23.8   +59.6, +46.6
grade-7     run k's settings, both revisions                            +23.9, +12.9  +16.3, +28.7  +43.9, +18.8
==========  ==========================================================  ============  ============  ============

Two figures give the base revision first and the final revision second. "Worst other" is the worst of the other
classes, mostly the transform's first levels. Runs b, e, f and g keep grade-5's 3 ps of the bar, and runs h and j are run k's settings
with the change named.

What each step found:

* grade-1. Synthesis for 833 ps (29,431 cells, 5.0% SLVT, against 29,110 for 909 ps) and the 1.1 GHz grade's repair
  closed every internal class with at least 42 ps. Only ``pix_ready`` missed: its branch stood 24.5 ps before the
  tree's mean at SS, since the candidate one tap level earlier, 53 ps before it, broke the 5% bar.
* grade-2, grade-3. The branch aimed at the earliest arrival at SS, the side where ``pix_ready`` binds, and a first
  buffer ahead of the branch buffer gave offsets between two tap levels. The branch went to -34.6 and then -38.0 ps
  of the mean. The first sign-off trial of grade-3 read ``pix_ready`` +7.6 ps. Routing had moved the port registers
  5.1 ps back toward the mean, against 3.6 ps in both revisions of release 1.3. That trial also failed the frozen
  check: 185 pins had moved, since the floorplan script places pins from the netlist's connections.
* grade-4. On the shared branch each of the 46 registers sits a few ps from the branch's mean. The ``pix_ready``
  register now gets a buffer of its own, chosen in the same way for its own arrival.
* grade-5. The grade's base takes the 1.1 GHz grade's floorplan DEF by the frozen floorplan stage, as the final
  revision takes its base's, so pins, pin order, edges, macros, blockages and taps are release 1.3's.
* a to k. In the final revision the tree's mean arrival at SS was about 12 ps later than in the base, so
  ``pix_ready`` stayed under 10 ps even with its register at the bar. The branches were then allowed up to the bar
  itself, on the strength of the 3.6 to 5.1 ps that routing gives back. Larger sink clusters (c) took about 3 ps
  off the mean. Clusters of 48 (h) and stronger tree buffers (f, j) gave ``pix_ready`` more but cost the pixel inputs
  their hold-bound room. Other taps near the register (g) all arrived later than the shared taps, and a lower slew
  aim (e) changed nothing. Run k gives the capture registers the branch that is earliest at FF, as in the 1.1 GHz
  grade, and the ``pix_ready`` register the one earliest at SS. Run i, k with a skew
  aim of 35 ps, gave k's figures exactly.
* grade-7 carries run k's settings to both revisions. ``flow/grade_1200.tcl`` holds them.

The classes of grade-7, the layouts that were signed off, by the layout tool's extraction. SLVT is the share on the
data paths of each class's 200 worst endpoints; the whole layout has 9.7% (base) and 11.1% (final revision) by
``make slvt-share``. Synthesis for 833 ps put 5.0% of the cells in SLVT, against 2.3% for 909 ps, and repair
took the rest where setup needed it: the line-buffer data into the transform, the selector, the clock-gate enables
and the crossing have 26 to 47% SLVT on their worst paths, the macro and port paths almost none.

Base revision:

===================================  =====  =====  =========  ======  =====  =====  ======
Class                                Slack  Depth  Wire (um)  Launch  Cells  Wires  SLVT %
===================================  =====  =====  =========  ======  =====  =====  ======
pixel ready                          23.9   1      2.5        202.0   37.8   0.3    100.0
pixel inputs                         16.3   9      26.3       545.0   366.9  1.3    4.0
packer offset loop                   98.9   11     16.8       272.6   573.8  2.1    1.4
band statistics                      95.0   11     110.4      300.7   548.3  11.6   5.7
selector                             105.8  17     8.4        257.3   585.0  1.5    24.6
line-buffer data into the transform  43.9   17     17.9       264.0   646.2  2.3    31.2
line-buffer writes                   453.8  0      81.8       318.8   88.3   7.3    0.7
staging writes                       470.9  0      70.8       333.4   80.9   17.1   0.0
staging reads                        549.9  0      81.9       395.7   0.0    10.0   0.0
crossing                             410.1  8      27.0       80.9    322.5  1.4    19.4
crossing back                        591.6  2      40.3       90.3    117.7  2.5    0.0
output stream                        348.4  1      48.5       181.4   67.8   0.4    0.5
clock-gate enables                   149.9  11     93.4       284.0   411.1  10.0   28.7
other core paths                     16.3   9      26.3       545.0   366.9  1.3    24.1
===================================  =====  =====  =========  ======  =====  =====  ======

Final revision:

===================================  =====  =====  =========  ======  =====  =====  ======
Class                                Slack  Depth  Wire (um)  Launch  Cells  Wires  SLVT %
===================================  =====  =====  =========  ======  =====  =====  ======
pixel ready                          12.9   1      3.9        211.9   38.9   0.3    100.0
pixel inputs                         28.7   8      28.5       546.0   354.3  1.4    7.9
packer offset loop                   98.5   11     10.6       270.1   593.1  1.4    1.3
band statistics                      110.2  16     106.2      269.2   570.4  11.3   11.3
selector                             89.5   14     77.8       308.4   558.4  7.8    26.2
line-buffer data into the transform  18.8   16     29.9       259.4   669.1  3.5    46.9
line-buffer writes                   445.0  0      94.3       337.6   79.5   11.0   0.0
staging writes                       472.4  0      80.0       325.0   99.5   12.5   0.0
staging reads                        550.0  0      75.2       400.1   0.0    7.4    0.0
crossing                             381.3  8      65.0       113.5   318.9  1.4    26.5
crossing back                        647.3  2      21.4       75.4    79.7   1.2    9.5
output stream                        336.1  1      55.8       188.2   73.1   0.5    0.3
clock-gate enables                   189.1  9      56.9       281.9   412.9  7.2    34.1
other core paths                     12.9   1      3.9        211.9   38.9   0.3    36.5
===================================  =====  =====  =========  ======  =====  =====  ======

Sign-off
--------

``make grade-signoff SIGNOFF_RECORD=--record`` and ``make grade-signoff-final`` on the grade-7 layouts (commit
84a4fdc), the two runs partly side by side, run ``grade-signoff``:

=========================================  =====================  =====================  ==================
Figure                                     Base                   Final                  Target
=========================================  =====================  =====================  ==================
setup at SS                                +21.0 ps (pixel        +12.4 ps (pixel        at least +10 ps,
                                           inputs), TNS 0         ready), TNS 0          TNS 0
``pix_ready`` output setup at SS           +23.1 ps               +12.4 ps
hold at FF                                 +6.9 ps                +6.3 ps                passing
hold buffers (``make hold-buffers``)       696                    517                    at most 1,300
standard-cell area without spares          6,256.7 um2 (+0.9%)    6,508.7 um2 (+0.1%)    at most +10%
standard-cell power at TT                  9.49 mW (+9.3%)        10.55 mW (+10.5%)      at most +20%
static drop                                0.88%                  0.89%                  at most 3%
port skew, ``clk_core`` at SS              35.8 ps                35.6 ps                41.65 ps
mean ``clk_core`` arrival at SS            176 ps                 184 ps
SLVT share                                 9.7%                   11.1%                  at most 25%
tile cycles, latency (``workload``)        16, 41.98 cycles       16, 43.00 cycles       16, 48 (final 44)
synthesized cells                          29,431                 31,217
=========================================  =====================  =====================  ==================

Both runs passed lock, rebuilt, size, structure, design, frozen (pins, pin order and outline against release
1.3's base DEF, and the final revision against the grade's base), equiv, rtl, crossings, grid, placement, lvs,
parasitics, electrical, slack, corners, clocks, constrained, exceptions, sdc, macros, routing, power, ir, drc and
goals, and wrote their figures to ``runs/signoff.csv``. Each ended ``SIGNOFF FAIL``: the bench's
``reset_core`` and ``reset_both`` runs fail at 833 ps for the bench's own clock offset, coverage stops at the
first, gate-level simulation fails both from every start state, and sign-off's mutant runs are refused before any
mutant (verification note, section The bench at 833 ps). These items stood in ``tb/pending`` until release 2.1
corrected the bench's clock start; its release run passed them on the same layouts (``runs/release-2.1.rst``).

The project's checks of the grade passed on these layouts (``make grade-checks``, ``grade-checks-final``):
the scan shift of all eight chains, the routed reset check, the SLVT share, the hold-buffer limit, the routed
netlist's proof against the RTL, the spare report (every function within 21.8 um), the base-layer XOR of the
metal-only ECO (0 of 17 layers), the clock report, the floorplan check (47.3% and 49.2% utilization), the macro
check of the final revision, the views and their pin access, and the four-block top at 833 ps with 0 misses in
1,472 (base) and 1,480 (final revision) port checks. The base's first top run named ``scan_in[0]`` as untimed
where this layout's chain starts at a scan multiplexer on ``scan_in[5]``; each grade and revision now names its
own. The 1.1 GHz grade's layouts rebuilt from the same tree to release 1.3's digests after each change of the
shared flow scripts (``make check-kept``).

The failing lines of both logs; the gate-level and mutant rows joined ``tb/pending`` after these runs::

    ERROR mutants      0 of 1 items passed, 2452 s
    FAIL  gatesim      20 of 24 items passed, 2452 s
    SIGNOFF FAIL fbc_1200 (not signed off): 26 passed; failed: mutants, gatesim; open: bench, coverage;
        not applicable: antenna, levels, faults, record

    ERROR mutants      0 of 1 items passed, 6946 s
    FAIL  gatesim      20 of 24 items passed, 7092 s
    SIGNOFF FAIL fbc_1200_final (not signed off): 26 passed; failed: mutants, gatesim; open: bench, coverage;
        not applicable: antenna, levels, faults, record
