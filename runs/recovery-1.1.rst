Hold buffer, area and power recovery for release 1.1
=====================================================

Release 1.0 signed off both revisions with 3,199 hold buffers in the base and 1,955 in the final revision, many of
them at ends that already met the repair's margin. For release 1.1 we changed the layout from the clock tree on,
in both revisions, and kept the RTL, the synthesized netlists, the floorplan and the placement as released. The base
carries 775 hold buffers and the final revision 721, and both draw less power on less area than in release 1.0, with
more setup slack at SS.

.. image:: ../doc/layout_base_1.1.png
   :width: 400
   :alt: Routed layout of the base revision, run recovery

.. image:: ../doc/layout_final_1.1.png
   :width: 400
   :alt: Routed layout of the final revision, run recovery

The pictures show the routed layouts of run recovery (``make picture-routed`` with ``ROUTED_PICTURE`` naming the file,
and ``FINAL_DIR=build/final-rev`` for the final revision). Every figure below names its run. Release 1.0 is the
clean-clone run of commit 6719a35 (``runs/release-1.0.rst``). The trials ran in scratch folders on the working tree
after 90a5777, on 8 threads, each from the committed scripts with the changes listed. Run recovery is ``make gds views
layout-final views-final`` in the build folder with the flow of commit 7135ac4, then the sign-off command with
``--record`` on both configurations and the project's checks in the working tree of commit cf76de5. Commit f297631 holds
the views and the record that it wrote. Its layouts equal those of trial 17 byte for byte, and run release-1.1 rebuilt
them from a clean checkout (``runs/release-1.1.rst``).

Timer correlation
-----------------

Hold repair works on the layout tool's timer, which sign-off does not read. ``make hold-correlation`` times a
routed layout three ways (the ECO stage's own extraction, sign-off's FF parasitics, and the global route database
with the router's estimate) and compares the hold slack of every endpoint at FF with sign-off's report, by class
of endpoint. Run hold-correlation-1 read the two layouts of release 1.0. The difference is the layout timer's slack
less sign-off's, so a positive difference means the layout timer is optimistic. The table gives the worst 50
sign-off endpoints of each class (all of them where a class has fewer), in ps, as mean, range and spread (standard
deviation), base revision first.

=================  ============================================  ============================================
Class              Own extraction, mean (min to max) spread      Global route estimate, mean (min to max) spread
=================  ============================================  ============================================
pixel inputs       +0.5 (-0.1 to +1.3) 0.2, +1.5 (+1.1 to +1.9)  -0.2 (-6.2 to +6.9) 3.6, -12.6 (-13.9 to -11.2)
other input ports  +0.7 (+0.2 to +1.2) 0.4, +0.4 (-7.1 to +2.1)   -0.7 (-3.5 to +1.3) 1.4, -6.1 (-14.2 to -3.0)
macro inputs       +1.7 (+0.9 to +3.1) 0.5, +1.4 (0.0 to +2.8)    +7.7 (+1.1 to +12.9) 2.6, +5.7 (+1.7 to +12.7)
scan links         +0.4 (0.0 to +1.0) 0.3, +0.4 (-0.7 to +0.9)    +0.6 (-2.4 to +3.0) 1.3, +0.7 (-0.9 to +6.6)
output ports       +0.3 (0.0 to +0.6) 0.2, +0.1 (-0.2 to +0.8)    +5.7 (+4.5 to +6.4) 0.4, +5.5 (+4.5 to +6.4)
other              +0.5 (+0.1 to +1.3) 0.2, +0.6 (0.0 to +1.8)    0.0 (-1.0 to +2.0) 0.5, +1.5 (-0.9 to +4.8)
=================  ============================================  ============================================

With sign-off's own parasitics every endpoint of both revisions lies within -0.8 and +0.9 ps of sign-off once the
timer's joint-input model is off, so nearly all of the difference comes from extraction and from the estimate.
The joint-input model, on by default, only lowers slack. It moves 2,336 endpoints of the base and 2,507 of the final
revision, by up to 45.6 ps, and explains the known case of ``u_out_cdc.read_pointer[2]/D`` in the final revision
(-7.1 ps with the own extraction, -8.6 ps with sign-off's parasitics, +1.3 and +0.1 ps with the model off). The flow
keeps the model on, which can only add buffers.

Over all 21,892 and 22,645 endpoints the own extraction reads at most 5.5 ps (base) and 6.4 ps (final,
``u_tile_asm.phase[0]/D``) more than sign-off. The ECO stage therefore repairs hold to 7 ps, and any end under
7 ps on its extraction now starts an ECO round. At global route the estimate errs more. Its largest difference on
any class but the macro inputs is +6.9 ps (the base's pixel inputs). Apart from those pixel inputs, whose spread of
3.6 ps gives a bound of 10.4 ps, the largest bound (the difference plus one spread) is 7.9 ps, on the final
revision's scan links, which hold most of the block's ends near the margin.
Global route repairs to 8 ps. The macro inputs (up to +12.9 ps) and the base's pixel inputs (a bound of 10.4 ps)
are left to the ECO stage, which sees them on extracted wires. A uniform 16 ps, which would cover the macro inputs
too, padded about 3,300 scan links that sit at 14 to 17 ps at global route (trial 3).

Changes
-------

- Base clock tree: the clock tree stage now sources ``flow/port_clock.tcl`` and ``flow/macro_clock.tcl`` in both
  revisions, so the base gets the pixel port branch and the macro clock taps of the final revision.
- Hold repair pads only ends that miss its margin: 5 ps in the clock tree stage, 8 ps at global route and 7 ps in
  the ECO stage, from the correlation above. In release 1.0 the repair also kept slack in hand at ends that met a
  5 ps margin.
- Hold repair alone may use the delay cells HB1 and HB2. HB3 and HB4 add over 24 ps each at FF, and on the final
  revision's pixel inputs, whose chains must land between the hold and the setup bound, they cost 19 ps of setup
  (trial 8 against trial 5).
- The clock tree and global route stages repair setup to 35 ps before their hold repair. In run recovery the clock
  tree stage's hold repair then took the estimated setup WNS from +28.3 to +22.5 ps in the base and from +32.1 to
  +26.8 ps in the final revision. With 25 ps the final revision's pixel inputs ended at +23.6 ps in the flow
  (trial 12), close to the +21.5 ps that it must keep. At global route the repair resized about 1,000 cells and
  left the worst path, the ``pix_ready`` output, as it was.
- The clock tree may use BUFx6f and BUFx8. Offered nothing below BUFx12f, the builder had put that on every leaf.
  With the smaller buffers it takes them for most leaves, and the clock network draws 0.59 mW less in the base
  (trial 10 against trial 5) at about the same insertion.
- Scan chains keep their members, and each chain's leaf groups now follow in falling order of their clock arrival.
  See the scan links below.

Trials
------

Each trial ran the clock tree, global route, detailed route and ECO stages of both revisions from the release's
placement, with the change of its row on top of the row it names. Buffers, flow slack and area come from the ECO stage's
report and ``make hold-buffers``. Sign-off columns come from ``--only`` runs of the slack and power checks, with some of
the clocks, electrical and placement checks, on a copy of the configuration that names the trial's DEF, where one was
run. Each cell gives the base first.

=====  ============  ===============  ==============  ============  ==============  =============  ============
Trial  Hold buffers  Flow setup (ps)  Flow hold (ps)  Area (um2)    Sign-off setup  Sign-off hold  Power (mW)
=====  ============  ===============  ==============  ============  ==============  =============  ============
1      917, 808      +33.6, +34.9     +3.0, +3.4      6,275, 6,560  +36.0, +34.3    +1.3, +2.2     44.63, 45.54
2      792, 641      +35.3, +35.3     +1.5, +3.7      6,274, 6,554  --, --          --, --         --, --
3      4,345, 4,194  +34.0, +34.5     +11.5, +8.2     6,536, 6,815  --, --          --, --         --, --
4      4,339, 4,180  +34.9, +18.4     +12.8, +12.5    6,535, 6,806  --, --          --, --         --, --
5      956, 764      +34.2, +35.2     +7.1, +7.2      6,287, 6,564  +36.2, +33.5    +6.2, +6.8     44.68, 45.58
6      957, 764      +34.5, +35.4     +9.1, +7.1      6,286, 6,564  --, --          --, --         --, --
7      957, 764      +34.0, +35.4     +9.4, +7.1      6,286, 6,564  --, --          --, --         --, --
8      582, 504      +32.4, +15.9     +8.1, +8.0      6,245, 6,536  +34.1, +18.5    +7.0, +7.9     44.48, 45.41
9      590, 504      +34.2, +15.9     +7.2, +8.0      6,245, 6,536  --, --          --, --         --, --
10     1,119, 1,064  +29.9, +33.8     +7.2, +8.1      6,251, 6,535  +31.1, +34.7    +6.7, +7.6     44.09, 44.95
11     --, 662       --, +26.5        --, +8.1        --, 6,536     --, --          --, --         --, --
12     --, 488       --, +23.6        --, +8.0        --, 6,532     --, --          --, --         --, --
13     --, 670       --, +34.0        --, +7.8        --, 6,538     --, --          --, --         --, --
14     567, 478      +31.1, +29.5     +7.8, +8.0      6,245, 6,531  +33.0, +31.6    +6.8, +7.9     44.49, 45.42
15     779, 682      +25.7, +20.2     +7.1, +9.3      6,209, 6,486  +27.8, --       +6.0, --       43.91, --
16     941, 855      +26.7, +30.8     +7.3, +9.5      6,221, 6,498  +29.2, +31.9    +6.1, +8.6     43.95, 44.81
17     775, 721      +27.0, +31.1     +7.1, +8.0      6,211, 6,490  --, --          --, --         --, --
=====  ============  ===============  ==============  ============  ==============  =============  ============

=====  ===============================================================================================
Trial  Change
=====  ===============================================================================================
1      port branch and macro taps in the base, padding only ends under the margin, margins 5, 5 and 2 ps
2      1, chains in falling order of leaf arrival
3      2, 16 ps at global route, 7 ps in the ECO stage
4      3, joint-input model off in the flow
5      2, 11 ps at global route, an ECO round on any end under 7 ps
6, 7   5, power recovery at global route with a setup margin of 30 and 20 ps
8      5, every delay cell (HB1 to HB4) free for hold repair
9      8, a setup margin of 30 ps given to hold repair
10     5, BUFx6f and BUFx8 offered to the clock tree
11     8, HB1 and HB2 only (final revision)
12     8, setup repair to 25 ps at clock tree and global route (final revision)
13     11, setup repair to 25 ps (final revision)
14     8, setup repair to 35 ps
15     14, BUFx6f and BUFx8 offered to the clock tree
16     15, HB1 and HB2 only
17     16, 8 ps at global route, the settings of the flow
=====  ===============================================================================================

In trials 6 and 7 the repair's power recovery resized no cell. The base came out one hold buffer apart from
trial 5 and the final revision unchanged. Trial 9 equals trial 8,
so hold repair does not take a setup margin. Trial 4 lost 16 ps of setup in the final revision, and the flow keeps
the timer's default. Trial 1's sign-off hold of +1.3 and +2.2 ps shows why the margins matter: with 5 ps at
global route and 2 ps in the ECO stage the base lost 1.7 ps between the flow and sign-off.

Hold buffers by class
---------------------

``make hold-buffers`` on the layouts of release 1.0 and of run recovery, with the stage that added each buffer:

=================  ======================  =================  =====================  =================
Class              Base, 1.0               Base, 1.1          Final, 1.0             Final, 1.1
=================  ======================  =================  =====================  =================
pixel inputs       638 (495, 143, 0)       360 (315, 45, 0)   462 (366, 96, 0)       378 (315, 63, 0)
other input ports  28 (20, 8, 0)           13 (11, 2, 0)      20 (9, 11, 0)          14 (11, 3, 0)
macro inputs       1,822 (1,750, 42, 30)   84 (72, 12, 0)     256 (137, 119, 0)      182 (141, 41, 0)
scan links         539 (303, 228, 8)       117 (76, 38, 3)    575 (295, 280, 0)      89 (60, 29, 0)
other              172 (8, 164, 0)         201 (81, 118, 2)   642 (80, 562, 0)       58 (27, 31, 0)
total              3,199 (2,576, 585, 38)  775 (555, 215, 5)  1,955 (887, 1,068, 0)  721 (554, 167, 0)
=================  ======================  =================  =====================  =================

Each cell gives the total and, in brackets, the buffers added in the clock tree stage, at global route and in the
ECO stage. The 1.0 columns read run release-1.0's layouts, the 1.1 columns run recovery's. Of the base's
775 buffers 750 are HB1 or HB2, and 693 of the final revision's 721.

Classes over 200 buffers
~~~~~~~~~~~~~~~~~~~~~~~~

Pixel inputs (360 and 378). The 46 pixel port registers sit on their own branch, 16 and 12 ps before the tree's
mean at FF, the earliest branch that ``flow/port_clock.tcl`` finds within the port skew bar (sign-off reads 32.4 and
31.8 ps of 45.5 ps at SS). They are clocked 104 and 103 ps after the pin edge at FF, so with a minimum input delay
of 0 each input needs about 125 ps of delay at FF. ``make pixel-ports`` finds 7 to 9 delay cells on each of the 45
inputs, 137 to 158 ps of early delay at FF and 34 ps or more of setup slack at SS. These buffers are what the port
budget needs. They are now mostly HB1 and HB2, and all hold buffers of the base draw 0.08 mW against 0.33 mW in
release 1.0.

Other, base (201). The registers that these buffers feed include 90 entries of the four pixel FIFOs
(``u_tile_asm.g_fifo[*].entry``), loaded from the capture registers on the early port branch, 75 coefficient slots
of the tile buffer (``u_tile_buf.g_slot``), loaded from the transform's output registers, and 50 of the packer's
queue words (``u_bit_packer.g_queue``). Each is a register
loaded from another register through little or no logic. Over the 100 worst hold paths into each group, the capture
clock comes after the launch clock on 100, 99 and 100 of them, by 27.8, 8.6 and 11.8 ps on average at FF. The FIFO
group follows from the port branch, which clocks its launch registers early. Each of these ends missed the margin at
global route. The final revision carries 58 in this class, and they feed 51 of the same FIFO entries. We did not move
the FIFO registers onto the port branch, which would only pass the skew on to the next stage.

Scan links (release 1.0: 539 and 575). ``make scan-links`` lists every link with the leaf nets and FF arrivals of
its two registers. On release 1.0's final layout all 493 link buffers sat on the 761 links between leaves, none on
the 10,126 links within a leaf, since only a shared leaf takes the derate off the two clock paths. In the order
of the old chain, half of the links between leaves were captured later than they launched. With the leaf groups
in falling order of arrival:

===============================  ==========================  ==========================
Links between leaves             Release 1.0                 Recovery
===============================  ==========================  ==========================
base: links, buffered, buffers   746, 382, 449               815, 63, 67
final: links, buffered, buffers  761, 380, 493               820, 39, 41
===============================  ==========================  ==========================

No link within a leaf carries a buffer in either run, and the chains keep their lengths (seven of 1,482 and one of
157 registers in the base, seven of 1,534 and one of 157 in the final revision).

The links between leaves are longer, and the routed wire grew by about 11 mm (3.8%) in the final revision (trial 2
against trial 1). Trial 1 to trial 2 took the scan link class from 247 to 89 buffers in the base and from 240 to
83 in the final revision.

Area, power and timing
----------------------

Sign-off figures of release 1.0 and run recovery. Power is sign-off's, on the workload run's activity at TT, and
includes the fakeram's specified 35.3 mW, so the standard cells' share is what changed.

===============================  =============  =============  =============  =============
Figure                           Base, 1.0      Base, 1.1      Final, 1.0     Final, 1.1
===============================  =============  =============  =============  =============
setup WNS at SS, TNS             +3.2 ps, 0     +29.3 ps, 0    +21.5 ps, 0    +31.5 ps, 0
hold WNS at FF, TNS              +9.4 ps, 0     +5.8 ps, 0     +10.1 ps, 0    +6.6 ps, 0
hold buffers                     3,199          775            1,955          721
placed standard cells            34,839         32,598         35,499         34,399
standard-cell area               6,462.0 um2    6,211.3 um2    6,648.8 um2    6,489.9 um2
total power                      44.666 mW      43.946 mW      45.588 mW      44.802 mW
clock network power              2.729 mW       2.200 mW       2.969 mW       2.339 mW
leakage power                    1.389 mW       1.377 mW       1.389 mW       1.377 mW
power of the hold buffers        0.325 mW       0.083 mW       0.293 mW       0.087 mW
port skew at SS                  11.5 ps        32.4 ps        36.3 ps        31.8 ps
clock skew                       22.8 ps        52.8 ps        56.5 ps        55.0 ps
static IR drop                   0.88%          0.88%          0.92%          0.87%
SLVT share (make slvt-share)     3.9%           7.0%           3.3%           6.3%
routed wire                      282.8 mm       295.6 mm       290.3 mm       303.6 mm
tile cycles, latency             16, 41.23      16, 41.23      16, 42.24      16, 42.24
===============================  =============  =============  =============  =============

The 1.0 columns are run release-1.0, the 1.1 columns run recovery, whose figures run release-1.1 repeated.

The clock network's share of the power falls from 6.1% to 5.0% in the base and from 6.5% to 5.2% in the final
revision, and the leakage's share stays at 3.1%. Of the leakage, 1.289 mW is the fakeram's at both releases, and
the standard cells' falls from 0.100 to 0.088 mW. Without the fakeram's specified 35.3 mW the standard cells draw
8.63 mW against 9.35 mW in the base (7.7% less) and 9.48 against 10.27 mW in the final revision (7.7% less).

The SLVT share grows from 3.9% to 7.0% and from 3.3% to 6.3%, within the limit of 25%. In the base the setup repair
to 35 ps and the smaller clock buffers each added about 590 SLVT cells (3.6% in trial 5, 5.4% in trial 14, 7.0% in
trial 16). The standard cells' leakage still fell.
The base's port skew grows from 11.5 to 32.4 ps because its pixel port registers now sit on the early branch, as
in the final revision, within the bar of 45.5 ps.

What was not run
----------------

- The trials were given to sign-off only for the listed checks, and trials 2, 3, 4, 6, 7, 9, 11, 12, 13 and 17,
  and the final revision of trial 15, not at all. Run recovery and run release-1.1 ran every check on the layouts
  of trial 17.
- The margins come from release 1.0's layouts. On the new layouts the flow's hold WNS of +7.1 and +8.0 ps became
  +5.8 and +6.6 ps at sign-off, and ``make hold-correlation`` on run recovery's layouts found the own extraction at
  most 5.3 and 5.55 ps more optimistic than sign-off on any endpoint, inside the ECO stage's 7 ps.
- The macro-input and power figures rest on the typical-only fakeram views and the specified macro power, and are
  estimates.
- Per-class hold margins are not available in the repair, so the ECO stage catches the macro inputs.
