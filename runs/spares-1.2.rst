Spare cells and the metal-only ECO for release 1.2
==================================================

Release 1.1 had no spare cells, so a fix found after the base layers were frozen could only be made by a new
placement. Release 1.2 puts a spare cell array into both revisions before global placement and ends the flow with a
metal-only ECO stage, and proves both on one fix that the project's own checks had found: ``scan_out`` showed the
last register of its chain in functional mode, an unknown value after reset. Both revisions are signed off on their
metal-ECO layouts.

.. image:: ../doc/layout_base_1.2.png
   :width: 480
   :alt: Routed base revision of run release-1.2, macros in blue and spare groups in red

The picture is ``make picture-spares`` on the base revision's release layout.

Runs
----

Every figure below names its run.

* Run spares: ``make gds views layout-final views-final`` in the working build folder with the flow of commit
  e2e1401 (8 threads), then ``make spare-report``, ``spare-report-final``, ``base-layers``, ``base-layers-final``
  and ``hold-buffers-limit`` (``-final``) on those layouts.
* Run signoff-plain: the sign-off command without ``--release`` on ``signoff/fbc.toml`` and
  ``signoff/fbc_final.toml`` of commit 1d68225 on the layouts of run spares. Both passed every check but the record,
  which lacked the new goals' figures. A third run on ``signoff/fbc_final_eco.toml`` beside them was stopped after
  its coverage build ran out of memory with three sign-off runs side by side; its frozen, equivalence and slack
  checks had passed.
* Run record: the sign-off command with ``--record`` on the checks that give the main figures, for the three
  configurations, on the same layouts (commit 9c4dae4 holds the record).
* Run release-1.2: ``make release`` on a clean clone of commit 9c4dae4 (``runs/release-1.2.rst``). Its ECO-round and
  metal-ECO DEFs, netlists and timing models equal those of run spares byte for byte (compared with ``cmp``).

The spare array
---------------

The spare stage placed 34 groups of 18 cells in both revisions, on the 20 um grid of the specification (section
Spare cells); 20 of the 54 grid points lie inside the macros and hold no group. Run spares, ``make spare-report``:

=====================================  ==============================  ==============================
Figure                                 Base revision                   Final revision
=====================================  ==============================  ==============================
groups, cells                          34, 612                         34, 612
spare area                             72.38 um2, 1.15% of 6,271.56    72.38 um2, 1.10% of 6,577.20
                                       um2 of standard cells           um2 of standard cells
leakage at TT                          0.763 uW                        0.763 uW
largest reach, all spares              21.73 um (``AND3x1``)           21.73 um (``AND3x1``)
smallest of the functions' reaches     20.06 um (flop)                 20.06 um (flop)
largest reach of free ``AND2x2``       47.76 um                        39.28 um
spares taken                           8 ``AND2x2``                    8 ``AND2x2``
places against the spare stage         612 equal                       612 equal
=====================================  ==============================  ==============================

The reach is the largest Manhattan distance from the centre of any placed standard cell (32,466 in the base, 34,560
in the final revision; fillers, taps and spares excluded) to the centre of the nearest spare of a function. Every
function of the mix reaches every cell within 20.06 to 21.73 um in both revisions, against the target of 25 um.
The standard-cell area counts every placed core cell with the spares and without fillers, decaps and taps.

The change list and the spares it took
--------------------------------------

``changes/scan_out.txt`` holds 24 lines: for each of the eight ``scan_out`` pins, take the nearest free ``and2``
spare, insert it before the pin's output buffer with the old net on its A input, and connect its B input to the
nearest copy of ``scan_en``. The stage wrote ``11_metal_eco.changes`` in each flow folder (run spares):

=========  ====================================  ====================================
Pin        Base revision (distance from the pin  Final revision
           buffer)
=========  ====================================  ====================================
0          ``spare_c4_r0_and2_1``, 11.30 um      ``spare_c5_r0_and2_1``, 16.54 um
1          ``spare_c4_r0_and2_0``, 11.52 um      ``spare_c4_r0_and2_1``, 6.66 um
2          ``spare_c5_r0_and2_1``, 16.00 um      ``spare_c4_r0_and2_0``, 8.41 um
3          ``spare_c5_r0_and2_0``, 10.46 um      ``spare_c5_r0_and2_0``, 1.55 um
4          ``spare_c6_r0_and2_1``, 18.23 um      ``spare_c6_r0_and2_1``, 16.24 um
5          ``spare_c6_r0_and2_0``, 4.61 um       ``spare_c6_r0_and2_0``, 28.71 um
6          ``spare_c5_r1_and2_0``, 29.50 um      ``spare_c7_r0_and2_0``, 17.86 um
7          ``spare_c5_r1_and2_1``, 28.10 um      ``spare_c5_r1_and2_0``, 31.12 um
=========  ====================================  ====================================

The stage routed 24 nets again in the base revision and 26 in the final one: the eight pin nets, the eight nets
that the gates now drive, the four or five ``scan_en`` copies that the gates load and the four or five tie nets
that lost a pin. Its detailed
route ended with no violation and no antenna violation, and it took under 10 s. No cell was added, removed, moved
or resized: the stage counts the instances before and after, and the checks below compare the layouts.

Base layers
-----------

=============================================  ==============================  ==============================
Check (run)                                    Base revision                   Final revision
=============================================  ==============================  ==============================
sign-off frozen check, placement and base      passed, 2 of 2 (release-1.2,    passed, 2 of 2 (release-1.2,
layers against the ECO round's DEF             ``signoff/fbc.toml``)           ``signoff/fbc_final_eco.toml``)
``make base-layers`` (spares)                  17 layers below M1 compared,    17 layers compared, 0 differ
                                               0 differ
``make base-layers-bad`` (spares)              one cell moved: 14 of 17        n/a
                                               layers differ; one INVx1 made
                                               INVxp67: 5 of 17 differ
=============================================  ==============================  ==============================

Timing, hold buffers, area and power
------------------------------------

Before and after the metal-only ECO, by the layout timer with its own extraction (run spares, the stage reports
``10_eco.timing.rpt`` and ``11_metal_eco.timing.rpt``). TNS was 0 in every case.

=======================================  ===========  ===========  ===========  ===========
Figure (layout timer, WNS)               Base, ECO    Base, metal  Final, ECO   Final, metal
                                         round        ECO          round        ECO
=======================================  ===========  ===========  ===========  ===========
func setup, ``clk_core``                 +31.8 ps     +31.8 ps     +20.7 ps     +20.7 ps
func hold, ``clk_core``                  +7.0 ps      +7.0 ps      +7.2 ps      +7.2 ps
shift setup, ``clk_core``                +4,634.8 ps  +4,599.1 ps  +4,622.1 ps  +4,589.8 ps
shift hold, ``clk_core``                 +7.0 ps      +7.0 ps      +7.2 ps      +7.2 ps
=======================================  ===========  ===========  ===========  ===========

Only the shift paths to ``scan_out`` pass the new gates; in functional mode ``scan_out`` is a constant. The ECO
round's layout was not signed off on its own. Sign-off on the metal-ECO layouts, against release 1.1:

=======================================  ===========  ================  ===========  ================
Figure (sign-off)                        Base, 1.1    Base, 1.2         Final, 1.1   Final, 1.2
=======================================  ===========  ================  ===========  ================
setup WNS at SS, TNS                     +29.3, 0 ps  +33.0, 0 ps       +31.5, 0 ps  +22.2, 0 ps
hold WNS at FF, TNS                      +5.8, 0 ps   +6.8, 0 ps        +6.6, 0 ps   +4.9, 0 ps
hold buffers (``make hold-buffers``)     775          598               721          671
standard-cell area                       6,211 um2    6,271.6 um2       6,490 um2    6,577.2 um2
area without spares                      n/a          6,199.2 um2       n/a          6,504.8 um2
power at TT                              43.95 mW     44.001 mW         44.80 mW     44.862 mW
power without spares' leakage            n/a          44.000 mW         n/a          44.861 mW
=======================================  ===========  ================  ===========  ================

Release 1.1's figures are those of run release-1.1. The metal-only ECO adds no cell, so its hold buffers and area
are those of the ECO round. Against release 1.1, area without spares is -0.19% (base) and +0.23% (final), and power
without the spares' leakage +0.12% and +0.13%, within the 1% of the targets. The final revision's setup slack fell
by 9.3 ps with its new placement and stays 2.2 ps above the target of +20 ps.

What was learned
----------------

* The first build tied only the spares' signal pins, so the flops' clock pins were left on no net, and sign-off's
  early check would have refused 68 register clock pins without a clock. Every input is now tied, and the spare
  check fails on an input on no net.
* The database refuses to take a pin off a don't-touch net, so the stage clears the flag of the tie net for each
  disconnection and sets it again.
* The scan order's cleanup of buffers without loads tried to remove the spare buffers, and the database stopped
  the clock tree stage on their don't-touch flag. The cleanup now skips the spares.
* The ECO round copied the routed database when it had nothing to repair, and the copy kept its source's date, so
  the stage reran in every build. The copy now gets a fresh date.
* Three sign-off runs side by side ran out of memory in the coverage build, so the release runs them two at a time.
