Krennerite-FBC integration notes
================================

Krennerite-FBC is the lossless reference-frame compressor that sits on each codec write port to DRAM, so the chip
carries four instances. Each takes four 10-bit samples per ``clk_core`` cycle on a valid/ready pixel stream from the
west and sends one AXI4-Stream packet per 8x8 tile on ``clk_fabric`` to the east. It is a flat hard block in ASAP7 of
187.92 x 125.28 um with ten fakeram macros inside. The ports and their behaviour are defined in the interface note
(Krennerite-FBC interface).

The block comes in two revisions with one outline. The base revision codes with exponential-Golomb orders only. The
final revision adds Golomb-Rice orders and keeps the base's die, pins, pin order, macro placement and power grid, so
a chip floorplanned for one takes the other. These notes hold for both, and the section Differences between the
revisions lists what changes.

Unless a figure names another run, every figure comes from run ``release-1.0`` (commit 6719a35), which rebuilt
both revisions and their views from a clean checkout. Its layouts equal those of the runs ``route-2`` (base) and
``final-route`` (final revision). Every figure that rests on a path through a fakeram macro is an estimate (section
Fakeram timing).

Views
-----

Each revision's views are written from its routed database of the ECO stage and its final layout. ``make views``
writes the base revision's into ``build/views/`` and ``make views-final`` the final revision's into
``build/views-final/``. Neither starts the layout flow, so the views always show the database that was signed off,
and each view is written again only when the content of its inputs changes. ``make signoff`` builds both sets
before it runs the sign-off command.

=============================  =========================================================  =========================
File                           Content                                                    Committed
=============================  =========================================================  =========================
``fbc.odb``, ``fbc.def``       the signed-off database of the ECO stage, and its DEF      no
``fbc.gds``                    layout of the block, a copy of the final GDS               no
``fbc.lef``                    abstract: size, signal pins, supply straps, obstructions   ``views/base``,
                                                                                          ``views/final``
``fbc_slow.lib``               timing model at SS (0.63 V, 100 C)                         as above
``fbc_typical.lib``            timing model at TT (0.70 V, 25 C)                          as above
``fbc_fast.lib``               timing model at FF (0.77 V, 0 C)                           as above
``fbc.v``                      netlist of the routed layout, scan chains stitched         no
``fbc_slow.spef`` and others   parasitics of the routed layout, one file per corner       no
``fbc_func.sdc``               functional-mode constraints as the layout read them        no
``fbc_shift.sdc``              scan-shift constraints as the layout read them             no
=============================  =========================================================  =========================

The committed abstract and models carry a first line that names the make target that wrote them. The sign-off
configuration of each revision holds them to the ones built from its layout (``[[rebuilt]]``), so a sign-off run
fails if a committed view differs from the one that make builds. ``make views-update`` and ``make
views-update-final`` copy new ones in after a layout change. The other views are large and are rebuilt by make.

``make views-check`` holds every port of the RTL to the abstract, to each timing model and to the netlist, with its
direction, and allows no other signal pin. It also requires the abstract's size to equal the routed die, signal pins
on M1 to M7, no obstruction on M8 or M9 and no obstruction over a signal pin. ``make views-check-bad`` runs it on a
copy of the abstract without ``pix_valid``, which it must refuse.

The three SPEF files come from one extraction with the kit's rules, which hold a single RC model, so they differ
only in their header date. Sign-off also uses one extraction for all corners. On the base revision's layout of run
``route-2`` we timed the routed database with the views' SPEF and with sign-off's own extraction: setup of
``clk_core`` at SS read +2.2 ps and +3.1 ps, hold at FF +9.5 ps and +9.4 ps.

The fakeram macros have no layout in the kit, so they stay empty cells (``fakeram_256x64`` and
``fakeram_256x128``) in the GDS. The chip's GDS must supply the memories' layouts under those names.

Pins
----

Both revisions have the same pins at the same places. Signal pins lie on the die edge, on M4 along the west and east
edges and on M5 along the south edge. Coordinates are from the abstract, with the origin at the south-west corner of
the die.

================================================  =====  =====  =============================
Pins                                              Edge   Layer  Position (um)
================================================  =====  =====  =============================
``pix_data``, ``pix_type``, ``pix_valid``,        west   M4     y 64.1 to 74.6
``pix_first``, ``pix_last``, ``pix_ready``
``m_axis_tdata``, ``m_axis_tvalid``,              east   M4     y 40.5 to 95.9
``m_axis_tready``, ``m_axis_tlast``
``rst_core_n``, ``clk_core``                      south  M5     x 92.0 and 94.0
``scan_en``, ``scan_in``, ``scan_out``,           south  M5     x 98.0 to 144.9
``scan_mode``
``rst_fabric_n``, ``clk_fabric``                  south  M5     x 148.9 and 150.9
``VDD``, ``VSS``                                  none   M8,    straps over the whole die
                                                         M9
================================================  =====  =====  =============================

Clocks
------

Both clocks enter on the south edge, and each drives its own tree inside the block. The two are asynchronous. The
models give each tree's insertion delay as clock tree path arcs. The figures below are the earliest and the latest
sink, read from those arcs at an input slew of 20 ps, in ps.

==============  =======  ====================  ====================  ====================  =====================
Clock           Period   Revision              SS                    TT                    FF
==============  =======  ====================  ====================  ====================  =====================
``clk_core``    909 ps   base                  93 to 177             75 to 139             65 to 122
``clk_core``             final                 90 to 187             71 to 150             61 to 131
``clk_fabric``  1250 ps  base                  60 to 67              50 to 55              44 to 49
``clk_fabric``           final                 62 to 67              51 to 55              46 to 49
==============  =======  ====================  ====================  ====================  =====================

The final revision's tree clocks the 46 pixel port registers on an early branch of their own and taps the macros'
clock pins higher in the tree, which widens the spread of ``clk_core`` (run record Hold buffers by the pins they
feed). In scan shift both clocks run at 10 ns.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asserted asynchronously. Each is released inside the block
through a synchronizer of its own domain, on the third rising edge of that domain's clock, and reaches the other
domain through another synchronizer, so the top needs no synchronizer of its own.

* Either pin resets the whole block, and each must stay low for at least 25 ns with both clocks running (20
  ``clk_fabric`` and 28 ``clk_core`` cycles, Krennerite-FBC interface, section Resets).
* The design needs no order of release, since each domain leaves reset on its own clock and pixels are accepted
  only once both are out. ``pix_ready`` rises within 17 ``clk_core`` edges after ``rst_fabric_n`` rises alone, and
  within 8 cycles after the core domain's release when ``rst_core_n`` rises alone. The bench releases the pins
  together and each alone, but not apart after asserting both.
* A reset of ``clk_fabric`` alone keeps the configuration, and a reset of ``clk_core`` completes an open packet
  with padding beats. The interface note gives what each reset does at the ports.
* In scan mode (``scan_mode`` = 1) the reset pins drive both domains' resets directly.

The block bounds every path from a reset pin to one core period (909 ps) and cuts their hold, as is usual for an
asynchronous assertion with a synchronized release. The section Timing models gives what the top must add for them.

Port budgets
------------

The block was closed against these external delays, at SS with 27 ps of setup and 8 ps of hold uncertainty on every
clock and 5% on-chip variation. Every budget counts from the clock pin's edge, so the block's own insertion delay
lies inside it. Sign-off drove each input with ``BUFx4_ASAP7_75t_L`` and loaded each output with 10 fF.

=============================  ==================  ==================  =====================================
Ports                          Input delay (max)   Output delay (max)  Left to the block
=============================  ==================  ==================  =====================================
``pix_`` (``clk_core``)        591 ps              591 ps              291 ps after the uncertainty
``m_axis_`` (``clk_fabric``)   625 ps              625 ps              598 ps after the uncertainty
``scan_`` (functional mode)    half the period     half the period     the other half
every port (shift mode)        5 ns                5 ns                5 ns
=============================  ==================  ==================  =====================================

Every minimum delay is 0. The budgets and their derivation are in the specification (Timing budgets).

Timing models
-------------

Each model is written in a session with only its own corner loaded, because with several corners loaded the fast
model takes the slow clock-to-output. The models are functional mode only, with propagated clocks and the
parasitics of the same session's extraction. They are written from a copy of the functional constraints without
the driving cell on the inputs, which would otherwise add its delay to every arc from the clock pins. The fakeram
derate of 10% each way stays in the models, because the macros are inside the block.

The models are written with the block's 5% on-chip variation in their constraints. The timer applies that derate
to every check arc of a model (setup, hold, recovery, pulse width) but to no clock-to-output arc and no clock tree
arc. A top therefore applies its own 5% derate to delays, which the clock-to-output arcs take as a whole, and none
to the models' check arcs, which a plain ``set_timing_derate -early 0.95 -late 1.05`` already leaves alone.

The models keep the block's exceptions given with ``-from`` and leave out those given with ``-through`` or ``-to``.
Inside the block the latter are the one-period bounds and hold cuts on the synchronizers and the crossing FIFO,
which never reach a port: every ``pix_`` and ``scan_`` port is related to ``clk_core`` alone, and every ``m_axis_``
port, ``scan_in[7]`` and ``scan_out[7]`` to ``clk_fabric`` alone. Only the reset pins reach both clocks. A top that
times the block from these models must add:

* a maximum delay from each reset pin to each clock, with ``-ignore_clock_latency``, of one core period less 0.95
  of that clock's latest insertion in the block (at SS 909 - 0.95 x 180.6 = 737.5 ps to ``clk_core`` and 909 - 0.95
  x 69.9 = 842.6 ps to ``clk_fabric`` for the base revision, 728.1 ps and 842.3 ps for the final revision). The
  models' reset arcs hold the block's bound without its ``-ignore_clock_latency``, so each already credits the
  capturing tree.
* a hold cut from the reset pins, as in the block. The models carry no hold arc for them.
* no asynchronous clock group between ``clk_core`` and ``clk_fabric`` that covers the reset pins, since it stops the
  reset arcs to the other domain from being timed
* ``scan_en`` and ``scan_mode`` held at 0 in functional mode
* propagated clocks, even without a tree at the top. Under ideal clocks the timer takes the models' clock tree
  arcs out of their check arcs again, and the pixel setup checks moved by 88 ps.

The latest insertion is the ``max_clock_tree_path`` rise arc at 40 ps of pin slew. The four-block top's
constraints (``scripts/top_four.sdc``) hold every line above.

Four-block top
~~~~~~~~~~~~~~

``make top-timing`` (``top-timing-final``) links a top of four instances from the abstract and one timing model
alone, with no block netlist and no block parasitics, and times it at SS for setup and at FF for hold, each in a
session of its own. Both clocks, both resets, ``scan_en`` and ``scan_mode`` are shared, and every other port is a
top port per instance. The top's constraints are the port budgets above, with the driving cell on every input (the
clock ports too, each clock net loaded as one block's clock pin) and 10 fF on every output. It compares every port
of every instance with the slack of that port at the block's own sign-off, and fails if a port is missing, a slack
is negative, or the top reads more than 4 ps more slack than the block. The 4 ps cover the models' own error of up
to 2.7 ps against a flat run of the routed block, and the difference of up to 1.3 ps between the views' extraction
and sign-off's, both measured on the base revision. ``make top-timing-bad`` must refuse a model whose ``pix_valid``
setup arc is 50 ps short.

All 1,536 port checks of each revision passed (run ``top-views`` at commit a37e584, and again in run
``release-1.0`` with the same tables). The table gives the top's slack less the block's, in ps, so a negative
figure means that the top is more pessimistic.

===============  =================  =================  =================  =================
Port group       Base, setup SS     Base, hold FF      Final, setup SS    Final, hold FF
===============  =================  =================  =================  =================
``pix_*``        -3.6 to +2.3       -1.4 to +2.5       -1.4 to +0.6       -0.1 to +0.9
``m_axis_*``     -10.4 to -2.6      -1.6 to +3.4       -4.9 to +0.2       -13.2 to +3.3
``scan_*``       -3.4 to +1.7       -1.3 to +2.8       -4.9 to +0.9       -0.6 to +3.4
``rst_*``        -39.0 to -34.2     not timed          -23.7 to -21.4     not timed
===============  =================  =================  =================  =================

The differences have these causes:

* Parasitics. The views' extraction reads up to 13 ps less setup slack than sign-off's on ``m_axis_tready``, which
  fans out to 143 registers.
* Reset bound. The top's bound uses the latest insertion of each tree, so it is 20 to 39 ps tighter than the
  block's bound, which ignores the clock latency of each register.
* Table interpolation. The models' tables, read between their index points at the top's slews, move a port by up
  to 2.7 ps either way.
* The final revision's ``m_axis_tready`` reads 13.2 ps less hold slack at the top than the block's value, which
  is the port's best listing in sign-off's report of path ends. That report holds one path per endpoint, and the
  port's own worst hold path (49.3 ps) is hidden there behind another startpoint. Against that path the top is
  0.75 ps lower. The block's value of an input port is therefore only an upper bound of its slack (run record A
  top of four blocks timed from the hand-off views, section Block reference for input ports).

The smallest top slack is 0.93 ps, on the base revision's ``pix_ready``, against 4.51 ps at its sign-off. The
top has no wire of its own, no clock tree and no crosstalk. A chip's clock tree must deliver the block's clock pin
edge with the slew and delay of the driving cell, or time the block with its own tree's latency added.

Power
-----

The supply pins are ``VDD`` (power) and ``VSS`` (ground). Their shapes in the abstract are the block's M8 and M9
straps: each rail has a 1.6 um strap every 5.4 um on M8 (east to west) and on M9 (north to south), and the top
connects to the M9 straps. The block's static drop was measured at the typical corner with each rail fed at 12 bump
points on its M9 straps, and holds only if the chip feeds the block at the same points. The block's drop adds to
the top's, so the two must share the 3% limit. The layout writes the points to ``build/flow/bumps.toml``.

=====  ====================================  =========================
Rail   x (um)                                y (um)
=====  ====================================  =========================
VDD    31.590, 80.190, 128.790, 182.790      12.640, 62.640, 112.640
VSS    7.290, 55.890, 104.490, 158.490       12.640, 62.640, 112.640
=====  ====================================  =========================

===================================  ===================  ===================
Figure (sign-off, workload run)      Base revision        Final revision
===================================  ===================  ===================
Total power at TT                    44.7 mW              45.6 mW
Of which the fakeram macros          35.3 mW              35.3 mW
Of which clock tree                  2.7 mW               3.0 mW
Leakage                              1.4 mW               1.4 mW
Static drop, worst rail              0.88% (6.2 mV)       0.92% (6.4 mV)
===================================  ===================  ===================

Both power and drop rest on the specification's fixed macro power (3 mW for each ``fakeram_256x64``, 5 mW for each
``fakeram_256x128``) and are estimates. The grid itself is described in the specification (Power grid).

Keep-outs and routing over the block
------------------------------------

The abstract blocks M1 to M7, and V1 to V6, over the whole die, because the views time no top-level wire across the
block on its signal layers. Each signal pin on M4 or M5 has a notch in the obstruction, the pin shape grown by 0.2 um
on every side, so that a top router reaches it from outside the die edge. M8 and M9 carry only the supply straps,
given as the ``VDD`` and ``VSS`` pin shapes, and no obstruction.

* A top may route over the block on M8 and M9 between the straps. Each gap of 1.1 um between two straps takes
  about one wire, because a 1.6 um strap needs 0.5 um of spacing, which leaves about 49 M9 and 33 M8 tracks across
  the block. A wire there is not in the block's timing, and its coupling to the block's M7 wires was not analysed.
* The die has 3.24 um on the west and east and 2.16 um on the north and south between its edge and the block's rows
  and macros (specification, Outline at RTL freeze).
* A row of the top narrower than 14 um beside the block gets no tap cell in this kit, so such a gap must be covered
  by a placement blockage, as the block does beside its own macros.

``make views-pin-access`` (``-final`` for the final revision) places four blocks side by side with 20.16 um
channels in a top of 852.48 x 165.60 um, wires all 199 signal pins of each to a port of its own at the top's edge,
and routes the 796 nets on M2 to M9. Both revisions routed every net with no marker from the router's DRC, in
about 2 s. The same test with 50 nm notches, less than the 72 nm that M4 and M5 need beside wide metal, gave 2,003
markers and is refused (``make views-pin-access-bad``). Routing between the straps over the middle of a block was
not exercised by this test, since the router kept to the channels.

Test
----

In scan mode every register shifts through eight chains. Chains 0 to 6 hold the ``clk_core`` registers and chain
7 the ``clk_fabric`` registers, from ``scan_in[i]`` to ``scan_out[i]``. Shift runs at 10 ns on both clocks with
``scan_en`` and ``scan_mode`` at 1, and both must be 0 in functional operation. The chains invert, since the scan
flip-flop has only an inverted output, and the layout's chain list (``7_scan_chains.txt`` in the layout's folder)
gives each chain's order and polarity.

=======  ==============  ================  ================
Chain    Clock           Base revision     Final revision
=======  ==============  ================  ================
0 to 6   ``clk_core``    1,482 each        1,534 each
7        ``clk_fabric``  157               157
=======  ==============  ================  ================

A tester needs 1,482 shift cycles per pattern on the base revision and 1,534 on the final revision. ``make
scan-shift`` (and ``scan-shift-final``) shifts a pattern through every chain of the layout's netlist.

Differences between the revisions
---------------------------------

=================================  =============================  =============================
Figure                             Base revision                  Final revision
=================================  =============================  =============================
Codes                              exponential-Golomb 0 to 15     exponential-Golomb 0 to 9 and
                                                                  Golomb-Rice 0 to 11, escape
Header bits 81:72                  0                              code bit of each band (1 =
                                                                  Golomb-Rice)
Latency, tile to last beat         41.23 cycles                   42.24 cycles
Throughput                         16.00 cycles per tile          16.00 cycles per tile
Synthesized cells                  29,162                         31,030
Utilization (floorplan check)      48.3%                          49.7%
Setup slack at SS, ``clk_core``    +3.2 ps                        +21.5 ps
Hold slack at FF                   +9.4 ps                        +10.1 ps
Hold buffers                       3,199                          1,955
Total power at TT                  44.7 mW                        45.6 mW
Static drop                        0.88%                          0.92%
Scan chain length                  1,482                          1,534
=================================  =============================  =============================

The final revision's header, size bound and raw fallback are in the interface note (section Final revision). Its
order fields are where the base revision has them, so a decoder for the final revision also reads the base
revision's packets, whose code bits are 0, if it accepts exponential-Golomb orders up to 15.

Fakeram timing
--------------

The kit's fakeram macros have a typical timing view only (218 ps clock-to-output, 50 ps setup and 50 ps hold), and
the block uses that same view at every corner, with a 10% derate each way. Every figure that rests on a path through
a macro is therefore an estimate, in all three models and in the sign-off results alike.

Open
----

* No chip floorplan has placed the block. The routing test and the four-block top are this project's own, and
  neither has a top clock tree, top wires with parasitics or a flat timing run of a top with four block netlists.
* The SPEF files come from the router's extraction with the kit's rules and not from sign-off's extraction.
* The models are functional mode only, and shift mode was not modelled. The typical model was not timed at the top,
  nor setup at FF or hold at SS.
* The reset bound of the top was compared with sign-off pin by pin, not register by register.
* The four-block comparison takes the block's value of an input port from sign-off's report of path ends, which is
  an upper bound of the port's slack. A per-port reference from the layout tool's timer was tried and not adopted,
  because it does not reproduce sign-off on port paths.
