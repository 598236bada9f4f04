Hold buffers by the pins they feed, and the pixel port clock
=============================================================

Hold repair added 3,199 buffers to the route-2 layout, about 9% of its 34,839 standard cells. We walked each of
them to the pin that it finally feeds and looked closely at the pixel inputs, whose buffers follow from the clocking
of the pixel ports. The final revision now gives the pixel port registers a clock branch of their own.

Breakdown of route-2
--------------------

``make hold-buffers`` (commit a1ac8cc) read the routed layout of run route-2 in ``build/flow``. Hold repair names
every buffer that it inserts ``hold`` and a serial number. A buffer belongs to the first of the clock tree and
global route DEFs that holds its name, and to the ECO otherwise. The counts per stage equal the repair lines of
the stage logs (23 and 2,553 buffers in the clock tree stage, 2 and 583 at global route, 38 in the ECO). The
``7_cts`` DEF in the flow folder had been written again by a later make of the same stage, and a run of that
stage from the same placement reproduces it byte for byte. From each buffer the walk goes forward through buffers and inverters to
the pins that it feeds. A buffer whose path starts at an input port, through buffers, inverters or a scan
multiplexer, counts for that port, unless it feeds a macro or a scan input.

====================  =====  ============  =====  =====
Class                 Tree   Global route  ECO    Total
====================  =====  ============  =====  =====
pixel inputs          495    143           0      638
other input ports     20     8             0      28
macro inputs          1,750  42            30     1,822
scan links            303    228           8      539
other                 8      164           0      172
total                 2,576  585           38     3,199
====================  =====  ============  =====  =====

The pixel inputs split into 566 buffers on ``pix_data``, 29 on ``pix_type``, 15 each on ``pix_first`` and
``pix_last`` and 13 on ``pix_valid``. The other ports are ``scan_in`` (22) and ``m_axis_tready`` (6). Of the
macro inputs 1,172 feed the two staging macros and 650 the line buffers. The other class ends on the D pins of
scan flip-flops (154) and of reset flip-flops (11), and on seven logic inputs.

Cause of the pixel class
------------------------

``make pixel-ports`` extracted the same layout and timed it at each corner alone::

    slow pixel registers 46, arrival min 182.7 mean 183.4 max 184.1 ps, from the tree mean min 4.5 mean 5.1 max 5.8 ps
    slow pixel inputs setup slack min 3.2 mean 15.3 max 89.8 ps, hold slack min 71.1 mean 129.4 max 139.7 ps
    fast pixel registers 46, arrival min 122.6 mean 123.1 max 123.6 ps, from the tree mean min 8.5 mean 9.0 max 9.6 ps
    fast pixel inputs 45, data delay early min 150.9 mean 184.0 max 189.7 ps, late min 175.1 mean 213.7 max 222.1 ps
    fast pixel inputs setup slack min 171.2 mean 177.4 max 215.4 ps, hold slack min 14.1 mean 47.6 max 53.3 ps
    fast pixel inputs hold buffers 638, min 11.0 mean 14.2 max 15.0 a register

The 46 registers are the 44 capture registers that a ``pix_`` input reaches through buffers, ``capture_valid``
behind its scan multiplexer, and ``pix_ready``. Two causes add up:

- The registers are clocked 123 ps after the pin edge at FF, 9 ps after the tree's mean. With a minimum input
  delay of 0, each input needs (1.05 x 123 + 8 + 5.5) / 0.95 = 150 ps of delay at FF, about eleven BUFx4 cells.
  The clock tree stage put eleven on most inputs and left them 11 ps of hold slack.
- Hold repair at global route then added two to four more buffers to 43 of the 45 inputs, 143 in all, although
  those ends met its 5 ps margin. The repair keeps slack in hand at ends that meet the margin narrowly. The routed
  layout keeps 43 to 53 ps of hold slack at FF there, and the added buffers cost about 70 ps at SS, which left the
  pixel capture registers with the block's worst setup slack at sign-off (+3.2 ps at ``capture_first``).
  ``capture_data[2]`` and ``capture_data[18]`` kept eleven buffers and 14 ps.

The specification (Timing budgets, Pixel port registers) derives the insertion from the first cause. Hold buffers
slow down about 2.1 times from FF to SS and the tree about 1.6 times, so each picosecond of insertion taken off at
FF gains about 0.9 ps of setup at SS, and the registers should be clocked as early as the port skew rule allows.
Sign-off's bar is 5% of the period, 45.5 ps at every corner, and it binds at SS.

Fix
---

In the final revision the clock tree stage sources ``flow/port_clock.tcl`` once the trees and the macro clock
buffers stand, where the flow sets ``PORT_CLOCK_TCL``. The script finds the 46 registers from the ports, moves
their clock pins to a new buffer at their centroid, and tries every net that all their leaves share below the
clock pin with six buffer sizes. It keeps the branch that is earliest at FF while both corners stay within 5% of
the period less 5 ps (40.5 ps) of the mean, estimated on the placement without derates. On the base revision's
placement::

    port clock: BUFx12f_ASAP7_75t_SL from clknet_leaf_4_clk_core, -10.3 ps at SS and -1.7 ps at FF from the mean, slew 29.6 ps
    port clock: BUFx12f_ASAP7_75t_SL from clknet_leaf_0_clk_core, -39.0 ps at SS and -15.2 ps at FF from the mean, slew 30.4 ps
    port clock: BUFx12f_ASAP7_75t_SL from clknet_0_clk_core, -77.4 ps at SS and -36.8 ps at FF from the mean, slew 31.5 ps, out of bounds
    port clock: 46 registers on BUFx12f_ASAP7_75t_SL from clknet_leaf_0_clk_core, -39.0 ps at SS and -15.2 ps at FF from the mean

The scan chains are regrouped after the branch, so the 46 registers form one group on their chain. Without
``PORT_CLOCK_TCL`` the stage wrote the base's ``7_cts`` DEF and chain order again byte for byte.

A first trial on 4 threads kept the specification's 30 ps less 5 ps as the bound. It took the branch from
``clknet_leaf_4_clk_core``, which global route placed 1 ps before the mean at SS and 6 ps after it at FF. The pixel
inputs lost 26 buffers, the rest of the block gained 70, and setup at the capture registers stayed as it was, so we
moved to sign-off's bar.

Results
-------

All runs started from the base revision's placement (``6_detail_place`` of run route-2) and went through the clock
tree, global route, detailed route and ECO stages on 8 threads with the scripts of commit 32d0994. Trial 1 is the
fix. Trial 2 limits hold repair at global route to the ends that miss its margin, by a setting of the router's own
repair, in a scratch copy of the global route script. Trial 3 combines both. Trial 1 run from the committed scripts
gave the same DEF byte for byte as its scratch run. Sign-off ran ``--only slack,clocks,electrical`` on trials 1
and 3 with a copy of the configuration that names their DEF. The pixel figures come from ``make pixel-ports``, the
buffer counts from ``make hold-buffers``.

=======================================  ==============  ==============  ==============  ==============
Figure                                   route-2         Trial 1         Trial 2         Trial 3
=======================================  ==============  ==============  ==============  ==============
Pixel registers from the mean, SS / FF   +5.1 / +9.0 ps  -35.3 / -15.7   +6.0 / +9.8     -35.7 / -15.9
Port-register skew at sign-off, SS       11.5 ps         34.6 ps         not run         34.9 ps
Clock skew at sign-off                   22.8 ps         48.6 ps         not run         48.9 ps
Hold buffers, pixel inputs               638             505             507             380
Hold buffers, other input ports          28              23              23              18
Hold buffers, macro inputs               1,822           1,777           1,750           1,732
Hold buffers, scan links                 539             541             305             305
Hold buffers, other                      172             288             8               92
Hold buffers, total                      3,199           3,134           2,593           2,527
Standard cells                           34,839          34,855          34,233          34,248
Standard-cell area                       6,526 um2       6,530 um2       6,477 um2       6,480 um2
Setup at the capture registers, SS       +3.2 ps         +33.1 ps        +50.3 ps        +80.7 ps
Setup at the ``pix_ready`` output, SS    +4.5 ps         +42.7 ps        +2.4 ps         +42.5 ps
Setup WNS, SS (sign-off)                 +3.2 ps         +33.1 ps        +1.0 ps (flow)  +42.5 ps
Hold WNS, FF (sign-off)                  +9.4 ps         +9.4 ps         +6.2 ps (flow)  +6.4 ps
Setup misses before the ECO              29              0               0               0
Router violations                        0               0               0               0
=======================================  ==============  ==============  ==============  ==============

Sign-off lines of trial 1::

    PASS  electrical   13 of 13 items passed, 224 s
    PASS  slack        48 of 48 items passed, 224 s
    PASS  clocks       16 of 16 items passed, 425 s
    figures: period_ns=0.909 setup_slack_ns=0.033102 hold_slack_ns=0.009416
    port_skew/func/SS/clk_core 0.034624 ns (at most 0.04545), u_tile_asm.capture_type[0]$_DFF_P_/CLK at 0.1382, mean 0.1728

The branch takes three buffers off each pixel input on average and moves the block's worst setup from the pixel
interface, +3.2 ps at the capture registers and +4.5 ps at ``pix_ready``, to +33.1 ps. It leaves the total count
about where it was, because the paths out of ``capture_data`` start 16 ps earlier at FF and took 120 hold buffers
that route-2 did not need. Trial 2 shows the second cause on its own. Without the slack kept in
hand at global route the pixel inputs keep eleven buffers, the scan links lose 234 and the other class 164, but the
``pix_ready`` output stays the worst path of the block at +2.4 ps. Trial 3 has the fewest buffers, 672 under
route-2, and its worst hold at FF falls from +9.4 to +6.4 ps, still on a scan link.

What is open
------------

- Trials 1 and 3 passed only the slack, clocks and electrical checks of sign-off. DRC, LVS, antennas, power, IR
  drop, the scan shift simulation and equivalence were not run on them, and trial 2 was not given to sign-off.
- The trials ran on the base revision's netlist and placement. The final revision's tree will differ, and its
  clock tree stage chooses its own tap and buffer size.
- The branch is chosen on placement estimates. Routing moved it 4 ps later at SS here, inside the 5 ps kept for it.
- Limiting hold repair at global route, as in trials 2 and 3, changes a base flow script and is not part of the
  fix.
- The macro inputs remain the largest class (1,822 buffers). The fakeram views are typical only, with 50 ps of hold
  and the 10% derate, and the clock report of route-2 puts the line-buffer macros up to 69 ps before the tree's
  mean.

Final revision
--------------

``make hold-buffers pixel-ports HOLD_FLOW_DIR=build/flow-final`` read the final revision's routed layout of run
final-route (commit 1e3a194, with the pixel port branch and the macro clock taps of the sections below)::

    class                          cts  global-route           eco   total
    pixel inputs                   366            96             0     462
    other input ports                9            11             0      20
    macro inputs                   137           119             0     256
    scan links                     295           280             0     575
    other                           80           562             0     642
    fast pixel registers 46, arrival min 97.6 mean 98.4 max 98.6 ps, from the tree mean min -20.5 mean -19.8 max -19.5 ps
    fast pixel inputs hold slack min 32.4 mean 37.0 max 56.5 ps

Against route-2 the pixel inputs lose 176 buffers and the macro inputs 1,566, and the block carries 1,955 hold
buffers against 3,199, with 6.4% more logic. The scan links keep about the same count. The other class grows to
642, of which 562 come from hold repair at global route on the D pins of registers. In the base's trials 2 and 3
most such buffers were padding at ends that already met the repair's margin. We did not check that for the final
revision, and the repair setting that stops the padding is not in the flow.

Macro inputs in the final revision
----------------------------------

We read the final revision's routed layout (``build/flow-final``, port clock branch only) with ``make hold-buffers``
and timed each macro at SS and FF with derates on the same extraction. In this layout the line buffers carry 1,248
of the 1,818 macro input buffers and the staging macros 570, so the split of route-2 (1,172 on the staging
macros) does not hold here. The constant write-data bits 63 to 40 of the line buffers and the write masks take no
buffers.

=================================  ==============  ================  =================  ====================
Macro                              FF from mean    Buffers a pin     Input setup, SS    Read setup, SS
=================================  ==============  ================  =================  ====================
``u_stg_ram0``                     -21.8 ps        0.03              +546.5 ps          +634.0 ps
``u_stg_ram1``                     +9.4 ps         4.1               +573.2 ps          +578.5 ps
line buffers, earliest (``[1]``)   -12.6 ps        1.0 to 2.0        +565.2 ps          +639.3 ps
line buffers, latest (``[3]``)     +20.0 ps        2.0 to 3.2        +564.9 ps          +567.5 ps
=================================  ==============  ================  =================  ====================

Cause
~~~~~

Every macro clock buffer hangs on the net above the nearest leaf buffer of the register tree, so each macro is
clocked within about 20 ps of the registers that drive it. The fakeram views ask for 50 ps of hold after the clock
edge, and a register's clock-to-output at FF covers only a small part of that, so each input needs two to four
hold buffers. The count follows the macro's clock: ``u_stg_ram0`` sits 22 ps before the mean at FF and took 4
buffers on 138 pins, while ``u_stg_ram1`` sits 9 ps after it and took 566. Every path into and out of a macro has
more than 540 ps of setup slack at SS, so an earlier macro clock costs nothing that matters.

Fix
~~~

Where the flow sets ``MACRO_CLOCK_TCL``, the clock tree stage sources ``flow/macro_clock.tcl`` once the macro clock
buffers stand and before the port clock branch. Each macro clock buffer is moved up its branch, net by net, until
the macro is estimated 25 ps before the register tree's mean at FF, or to the root net. On the final netlist
every macro ended on ``clknet_0_clk_core``::

    macro clock: u_out_stage.u_stg_ram1.u_macro on macro_clock_buffer_1 from clknet_0_clk_core, -57.6 ps at SS and -26.3 ps at FF from the mean
    macro clock: u_tile_asm.g_ram\[0\].u_lb_ram.u_macro on macro_clock_buffer_2 from clknet_0_clk_core, -43.3 ps at SS and -11.8 ps at FF from the mean
    port clock: 46 registers on BUFx12f_ASAP7_75t_SL from clknet_1_0__f_clk_core, -37.3 ps at SS and -14.4 ps at FF from the mean

Without the variable the stage rewrote the base's ``7_cts`` DEF and chain order byte for byte from route-2's
placement on 8 threads.

Results
~~~~~~~

Both runs are the final revision's flow from the frozen floorplan on 8 threads, with the port clock branch. The
trial adds the macro clock taps. Macro arrivals come from the extraction of the routed layout with derates, the
flow figures from the ECO stage's report, and the sign-off figures from ``--only slack,clocks,electrical``. Every
figure that involves a macro rests on the typical-only fakeram views and is an estimate.

=======================================  ==================  ==================
Figure                                   Port branch         Port branch, taps
=======================================  ==================  ==================
Staging macros from the mean, FF         -21.8 / +9.4 ps     -29.3 / -27.1 ps
Line buffers from the mean, FF           -12.6 to +20.0 ps   -39.6 to -19.6 ps
Tree mean, SS / FF                       181.0 / 99.3 ps     192.0 / 106.5 ps
Hold buffers, staging macros             570                 169
Hold buffers, line buffers               1,248               177
Hold buffers, pixel inputs               483                 600
Hold buffers, other input ports          15                  19
Hold buffers, scan links                 531                 613
Hold buffers, other                      636                 626
Hold buffers, total                      3,483               2,204
Setup WNS, SS, before the ECO (flow)     +7.2 ps             -7.9 ps (32 ends)
Setup WNS, SS, after the ECO (flow)      +7.2 ps             +2.7 ps
Hold WNS, FF, after the ECO (flow)       +8.9 ps             +6.2 ps
Setup WNS (sign-off)                     +8.5 ps             +3.1 ps
Hold WNS (sign-off)                      +8.4 ps             +4.3 ps
Clock skew (sign-off)                    47.9 ps             53.8 ps
Port-register skew (sign-off)            33.9 ps             34.4 ps
=======================================  ==================  ==================

The taps take 1,472 buffers off the macro inputs and 1,279 off the block. The cost is on the tree. Ten more loads
on the root net move the mean 11 ps later at SS, and the port branch search then picks a branch about 7 ps later at FF, so
the pixel inputs gain 117 buffers. The worst setup path stays the reset release into ``capture_valid`` and falls from +8.5 to
+3.1 ps at sign-off. The worst hold at sign-off is on the ``clk_fabric`` reset synchronizer, which the taps do not
touch.

A tighter target
~~~~~~~~~~~~~~~~

The first trial sent every macro to the root net, and the root's extra wire load is what moved the tree. We set
the target to 15 ps before the mean at FF, near the 21.8 ps at which ``u_stg_ram0`` needed almost no buffers with
the base's taps, so that macros near an early branch stop below the root. In ``build/macro-study2`` (the final revision's flow on
8 threads with ``flow/macro_clock.tcl`` at that target) ``u_stg_ram0`` stopped on a leaf's parent net, line
buffers 4 to 6 on a level-one net, and the other six macros and ``u_stg_ram1`` still on the root net::

    macro clock: u_out_stage.u_stg_ram0.u_macro on macro_clock_buffer_0 from clknet_leaf_2_clk_core, -39.8 ps at SS and -21.6 ps at FF from the mean
    macro clock: u_tile_asm.g_ram\[4\].u_lb_ram.u_macro on macro_clock_buffer_6 from clknet_1_0__f_clk_core, -35.9 ps at SS and -17.6 ps at FF from the mean

=======================================  ==================  ==================  ==================
Figure                                   Port branch         Taps at 25 ps       Taps at 15 ps
=======================================  ==================  ==================  ==================
Hold buffers, macro inputs               1,818               346                 256
Hold buffers, pixel inputs               483                 600                 462
Hold buffers, scan links                 531                 613                 575
Hold buffers, other                      651                 645                 662
Hold buffers, total                      3,483               2,204               1,955
Setup WNS, SS, after the ECO (flow)      +7.2 ps             +2.7 ps             +19.1 ps
Hold WNS, FF, after the ECO (flow)       +8.9 ps             +6.2 ps             +10.3 ps
Setup WNS (sign-off)                     +8.5 ps             +3.1 ps             +21.5 ps
Hold WNS (sign-off)                      +8.4 ps             +4.3 ps             +10.1 ps
Clock skew (sign-off)                    47.9 ps             53.8 ps             56.5 ps
Port-register skew (sign-off)            33.9 ps             34.4 ps             36.3 ps
=======================================  ==================  ==================  ==================

The other row joins the other input ports to the other class. At 15 ps the macro inputs keep 256 buffers and the
block 1,955, 1,528 fewer than with the port branch alone, and setup and hold margins both grow. The final
revision's flow now sets ``MACRO_CLOCK_TCL`` with this target, and the script joins the clock tree stage's stamp.
The sign-off figures of this column come from ``--only slack,clocks,electrical`` on the trial's DEF.

What was not run
~~~~~~~~~~~~~~~~

- Only the slack, clocks and electrical checks of sign-off ran on the trials. DRC, LVS, antennas, power, IR drop,
  equivalence and the scan shift simulation did not.
- The trials ran with the variable on make's command line in scratch folders. A buffer of the macros' own on the
  root net was not tried.
- The fakeram hold of 50 ps is a typical figure. With a characterized view the buffer count would change.

Release 1.1
-----------

Release 1.1 takes both fixes into the base revision and limits hold repair to the ends that miss its margin in both
revisions (``recovery-1.1.rst``).
