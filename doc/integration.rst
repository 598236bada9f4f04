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

These notes describe release 2.2, which completes an open packet after a core reset however long the receiver
stalls and lays out both revisions of both grades afresh from the current RTL in the same outline, pins and macro
placement (section Changes from release 2.1). Release 2.0 added the 1.2 GHz grade (section The 1.2 GHz grade),
release 1.3 sent a tile of exactly 640 coded bits raw (section Changes from release 1.2), release 1.2 added the
spare cell array, and release 1.1 laid out release 1.0's netlists again from the clock tree on; the sections
Changes from release 1.1 and Changes from release 1.0 give what a chip saw change then. Figures for release 2.2 come
from its sign-off runs ``signoff-2.2`` (run record Padding after a core reset, release 2.2). Each table of layout
figures names its release, and those of earlier releases come from their release runs: ``release-2.1`` (commit
35c9e0f), ``release-1.3`` (c94fbde), ``release-1.2`` (9c4dae4), ``release-1.1`` (f297631), whose layouts equal those
of run ``recovery``, and ``release-1.0`` (6719a35), whose layouts equal those of the runs ``route-2`` (base) and
``final-route`` (final revision). A figure that names neither a release nor a run and that no layout can change
(latency, throughput, synthesis, pins and the abstract) holds for release 2.2. Every figure that rests on a path
through a fakeram macro is an estimate (section Fakeram timing).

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
only in their header date. Sign-off also uses one extraction for all corners. From release 1.3 the views are
extracted as sign-off extracts the layout, by OpenROAD with the kit's rules and the via resistances of its
correlation file, and the SPEF equals sign-off's own below the header. Until release 1.2 they came from the layout
tool's extraction, which put up to 0.7 fF more on a long net and read a port up to 2.7 ps better than sign-off.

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
sink in the models of release 1.1, read from those arcs at an input slew of 20 ps, in ps.

==============  =======  ====================  ====================  ====================  =====================
Clock           Period   Revision              SS                    TT                    FF
==============  =======  ====================  ====================  ====================  =====================
``clk_core``    909 ps   base                  103 to 192            84 to 154             74 to 135
``clk_core``             final                 100 to 189            81 to 153             71 to 134
``clk_fabric``  1250 ps  base                  60 to 68              49 to 55              43 to 48
``clk_fabric``           final                 65 to 70              53 to 58              46 to 50
==============  =======  ====================  ====================  ====================  =====================

In both revisions the tree clocks the 46 pixel port registers on an early branch of their own and taps the macros'
clock pins higher in the tree, which widens the spread of ``clk_core`` (run record Hold buffers by the pins they
feed). At sign-off the pixel port registers are clocked about 31 ps before the mean of the ``clk_core`` registers at
SS and 12 to 16 ps before it at FF (section Changes from release 1.0). In scan shift both clocks run at 10 ns.

Resets
------

``rst_core_n`` and ``rst_fabric_n`` are active low and asserted asynchronously. Each is released inside the block
through a synchronizer of its own domain and reaches the other domain through another synchronizer, so the top needs
no synchronizer of its own. After the pin rises, the fabric domain leaves reset on the third ``clk_fabric`` edge, the
core domain's configuration on the third ``clk_core`` edge and the rest of the core domain on the fourth.

* Either pin resets the whole block, and each must stay low for at least 25 ns with both clocks running (20
  ``clk_fabric`` and 28 ``clk_core`` cycles, Krennerite-FBC interface, section Resets).
* The design needs no order of release, since each domain leaves reset on its own clock and pixels are accepted
  only once both are out. ``pix_ready`` rises within 17 ``clk_core`` edges after ``rst_fabric_n`` rises alone, and
  within 8 cycles after the core domain's release when ``rst_core_n`` rises alone. The bench releases the pins
  together and each alone, but not apart after asserting both.
* A reset of ``clk_fabric`` alone keeps the configuration, and a reset of ``clk_core`` completes an open packet
  with padding beats, however long ``m_axis_tready`` stays low. The interface note gives what each reset does at
  the ports.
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
parasitics of the views' extraction. They are written from a copy of the functional constraints without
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
  of that clock's latest insertion in the block. With the models of release 1.2 this is, at SS, 909 - 0.95 x
  188.7 = 729.8 ps to ``clk_core`` and 909 - 0.95 x 73.7 = 839.0 ps to ``clk_fabric`` for the base revision, and
  720.0 ps and 843.4 ps for the final revision (723.2, 841.7, 725.6 and 839.0 ps in release 1.1; 737.5, 842.6,
  728.1 and 842.3 ps in release 1.0). The final revision's bound to ``clk_core`` is 5.6 ps tighter than in
  release 1.1. The figures are the four-block top's own reading of the models (``scripts/top_four.py``). The models'
  reset arcs hold the block's bound without its ``-ignore_clock_latency``, so each already credits the capturing
  tree.
* a hold cut from the reset pins, as in the block. The models carry no hold arc for them.
* no asynchronous clock group between ``clk_core`` and ``clk_fabric`` that covers the reset pins, since it stops the
  reset arcs to the other domain from being timed
* ``scan_en`` and ``scan_mode`` held at 0 in functional mode
* propagated clocks, even without a tree at the top. Under ideal clocks the timer takes the models' clock tree
  arcs out of their check arcs again, and the pixel setup checks moved by 88 ps with the models of release 1.0.

The latest insertion is the ``max_clock_tree_path`` rise arc at 40 ps of pin slew. The four-block top's
constraints (``scripts/top_four.sdc``) hold every line above and read the insertion from the model.

Four-block top
~~~~~~~~~~~~~~

``make top-timing`` (``top-timing-final``) links a top of four instances from the abstract and one timing model
alone, with no block netlist and no block parasitics, and times it at SS for setup and at FF for hold, each in a
session of its own. Both clocks, both resets, ``scan_en`` and ``scan_mode`` are shared, and every other port is a
top port per instance. The top's constraints are the port budgets above, with the driving cell on every input (the
clock ports too, each clock net loaded as one block's clock pin) and 10 fF on every output. It compares every port
of every instance with the slack of that port at the block's own sign-off, and fails if a port is missing, a slack
is negative, or the top reads more than 4 ps more slack than the block. The models carry sign-off's extraction, so
the 4 ps cover the models' own error, measured on the base revision of release 1.3. The driving cell on a clock
pin sees the block's port wire as one load, and the model adds that wire's delay from an ideal edge, so the top
clocks every register 1.6 to 2.1 ps later than sign-off. The model writer's timer carries each arc's own slew
where sign-off carries the worst slew of the gate, 1.4 ps on ``pix_valid``, and the tables, read between their
index points, move a port by about 0.1 ps. ``make top-timing-bad`` must refuse a model whose ``pix_valid``
setup arc is 50 ps short.

All 1,536 port checks of each revision passed in both releases. For release 1.0 the checks ran in run
``top-views`` at commit a37e584 and again in run ``release-1.0`` with the same tables. For release 1.1 we ran the
targets' commands on the views and sign-off timing of run ``recovery``. The table gives the top's slack
less the block's, in ps, so a negative figure means that the top is more pessimistic.

===============  =======  =================  =================  =================  =================
Port group       Release  Base, setup SS     Base, hold FF      Final, setup SS    Final, hold FF
===============  =======  =================  =================  =================  =================
``pix_*``        1.0      -3.6 to +2.3       -1.4 to +2.5       -1.4 to +0.6       -0.1 to +0.9
``pix_*``        1.1      -3.9 to +0.3       +0.4 to +2.5       -4.7 to +0.3       +0.1 to +2.4
``m_axis_*``     1.0      -10.4 to -2.6      -1.6 to +3.4       -4.9 to +0.2       -13.2 to +3.3
``m_axis_*``     1.1      -6.7 to -1.6       -0.8 to +4.0       -4.5 to -1.8       -1.2 to +3.0
``scan_*``       1.0      -3.4 to +1.7       -1.3 to +2.8       -4.9 to +0.9       -0.6 to +3.4
``scan_*``       1.1      -2.8 to +0.4       +0.1 to +1.8       -5.3 to +0.5       -0.7 to +3.4
``rst_*``        1.0      -39.0 to -34.2     not timed          -23.7 to -21.4     not timed
``rst_*``        1.1      -49.6 to -25.4     not timed          -29.9 to -27.3     not timed
===============  =======  =================  =================  =================  =================

The differences have these causes:

* Parasitics. The views' extraction reads less setup slack than sign-off's on ``m_axis_tready``, which fans out to
  143 registers, by 13 ps in release 1.0 and by 5.2 ps in release 1.1.
* Reset bound. The top's bound uses the latest insertion of each tree, so it is 21 to 50 ps tighter than the
  block's bound, which ignores the clock latency of each register.
* Table interpolation. The models' tables, read between their index points at the top's slews, move a port by up
  to 2.7 ps either way.
* In release 1.0 the final revision's ``m_axis_tready`` read 13.2 ps less hold slack at the top than the block's
  value, which is the port's best listing in sign-off's report of path ends. That report holds one path per
  endpoint, and the port's own worst hold path (49.3 ps) is hidden there behind another startpoint. Against that
  path the top is 0.75 ps lower. The block's value of an input port is therefore only an upper bound of its slack
  (run record A top of four blocks timed from the hand-off views, section Block reference for input ports). In
  release 1.1 the port reads 1.2 ps less at the top.

We have not traced the release 1.1 differences port by port. The largest excess of the top over the block, 3.97 ps
on the base revision's ``m_axis_tdata[92]`` hold at FF, is listed as open.

The smallest top slack in release 1.1 is 10.9 ps, on the final revision's ``scan_in[3]`` hold at FF, against 11.0
ps at its sign-off. On the pixel ports it is 17.3 ps of hold on the base revision's ``pix_data[30]`` and 26.1 ps of
setup on its ``pix_ready`` (29.3 ps at sign-off). In release 1.0 the smallest was 0.93 ps, on the base revision's
``pix_ready``, against 4.51 ps at its sign-off. The top has no wire of its own, no clock tree and no crosstalk. A
chip's clock tree must deliver the block's clock pin edge with the slew and delay of the driving cell, or time the
block with its own tree's latency added.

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

===============================  ===============  ===============  ===============  ===============
Figure (sign-off, workload run)  Base, 1.0        Base, 1.1        Final, 1.0       Final, 1.1
===============================  ===============  ===============  ===============  ===============
Total power at TT                44.7 mW          43.9 mW          45.6 mW          44.8 mW
Of which the fakeram macros      35.3 mW          35.3 mW          35.3 mW          35.3 mW
Of which clock tree              2.7 mW           2.2 mW           3.0 mW           2.3 mW
Leakage                          1.4 mW           1.4 mW           1.4 mW           1.4 mW
Static drop, worst rail          0.88% (6.2 mV)   0.88% (6.1 mV)   0.92% (6.4 mV)   0.87% (6.1 mV)
===============================  ===============  ===============  ===============  ===============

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
gives each chain's order and polarity. Release 1.1 orders each chain by the clock arrival at its registers, so its
chain lists differ from release 1.0's in order, and patterns must be generated from them.

=======  ==============  ================  ================
Chain    Clock           Base revision     Final revision
=======  ==============  ================  ================
0 to 6   ``clk_core``    1,482 each        1,534 each
7        ``clk_fabric``  158               158
=======  ==============  ================  ================

A tester needs 1,482 shift cycles per pattern on the base revision and 1,534 on the final revision. ``make
scan-shift`` (and ``scan-shift-final``) shifts a pattern through every chain of the layout's netlist.

From release 1.2 each ``scan_out[i]`` is gated: an AND of the chain's last register and ``scan_en`` drives the pin,
so ``scan_out`` is 0 whenever ``scan_en`` is 0, after reset and in every functional cycle, as the RTL has it, and
shows the chain while ``scan_en`` is 1. A tester strobes ``scan_out`` only while ``scan_en`` is 1, as before. In
release 1.1 the pins showed the last register in functional mode too, an unknown value after reset. The gates are
spare AND2 cells taken by the metal-only ECO (section Spare cells); the chains, their order and their lengths are
those of the layout's chain list as before. In shift mode the gate and its wires take 36 ps (base) and 32 ps
(final) of the worst shift slack at SS, which the layout timer puts at 4,599 and 4,590 ps after the change.

Spare cells
-----------

From release 1.2 both revisions hold the same array of spare cells, so that a fix found after the base layers are
frozen can be made in the metal layers alone, without new placement. There are 34 groups of 18 LVT cells, 612
cells and 72.38 um2, about 1.1% of the standard-cell area, with 0.76 uW of leakage at TT (``make spare-report``).
Each group holds a tie-low and a tie-high cell, two ``INVx2``, a ``BUFx4``, an ``HB1xp67`` delay cell, ``NAND2x1``,
``NOR2x1``, two ``AND2x2``, ``OR2x2``, ``AND3x1``, ``OR3x1``, ``AO21x1``, ``XOR2x1``, ``AO22x1`` (a 2:1 mux with one
of the inverters) and two ``DFFASRHQNx1`` reset flops, one for each clock domain. Every input is tied through the
group's own tie cells and every output is open, so an unused spare draws leakage only.

The groups stand on a 20 um grid from the core's lower-left corner plus 10 um; the group in column c and row r is
named ``spare_c<c>_r<r>`` and its cells ``spare_c<c>_r<r>_<function>``:

========================  ===============================  ===========================================
Columns (x, um)           Rows (y, um)                     Where
========================  ===============================  ===========================================
0 to 3 (13 to 73)         2 and 3 (52 and 72)              between the two line-buffer rows
4 to 6 (93 to 133)        0 to 5 (12 to 112)               the centre of the core
7 (153)                   0 and 1 (12 and 32)              below the staging macros
8 (173)                   0 to 5 (12 to 112)               the east strip beside ``out_cdc`` and ``axis_out``
========================  ===============================  ===========================================

The other grid points lie inside the macros and hold no group. Every standard cell lies within 21.8 um (Manhattan)
of a spare of each function. A change list names a spare by its function and a place, and the metal-only ECO stage
takes the free spare of that function nearest to the place (specification, section Metal-only ECO stage); a list
that must use a given group names a place beside it. The stage runs in every build and writes which spare each
change took. A chip team sees no pin, keep-out or supply change from the spares; their area is inside the block's
standard-cell area figures, which the sign-off goals also state without them.

The first change list gates ``scan_out`` (section Test). It took eight of the 68 ``AND2x2`` cells, in the groups
nearest the scan ports on the south edge, so the nearest free ``AND2x2`` now lies up to 47.8 um (base) and 39.3 um
(final) from a cell; an ``AND3x1`` with one input tied high or an ``AO21x1`` with one input tied low, both still
within 21.8 um of every cell, serves in its place.

The second list, of release 1.3, takes no spare cell. It connects one logic input in each revision to the tie-high
net of the nearest group (``spare_c6_r1`` in the base, 11.8 um away, and ``spare_c7_r1`` in the final revision,
10.0 um away), whose spare flops keep their set pins on the same net. The reach of every free spare function is
therefore as after the first list.

Differences between the revisions
---------------------------------

The figures below are those of the 1.1 GHz grade in release 2.2, from sign-off runs ``signoff-2.2`` with the hold
buffers of ``make hold-buffers`` and the utilization of the floorplan check. The section The 1.2 GHz grade gives
both grades side by side.

=================================  =============================  =============================
Figure                             Base revision                  Final revision
=================================  =============================  =============================
Codes                              exponential-Golomb 0 to 15     exponential-Golomb 0 to 9 and
                                                                  Golomb-Rice 0 to 11, escape
Header bits 81:72                  0                              code bit of each band (1 =
                                                                  Golomb-Rice)
Latency, c0 to header beat         41.23 cycles                   42.24 cycles
Throughput                         16.00 cycles per tile          16.00 cycles per tile
Synthesized cells                  29,139                         31,030
Utilization (floorplan check)      47.1% (46.6% without spares)   49.1% (48.6% without spares)
Setup slack at SS, ``clk_core``    +27.0 ps                       +31.5 ps
Hold slack at FF                   +5.9 ps                        +6.5 ps
Hold buffers                       949                            785
Total power at TT                  44.0 mW                        44.9 mW
Static drop                        0.87%                          0.88%
Scan chain length                  1,482                          1,534
=================================  =============================  =============================

The final revision's header, size bound and raw fallback are in the interface note (section Final revision). Its
order fields are where the base revision has them, so a decoder for the final revision also reads the base
revision's packets, whose code bits are 0, if it accepts exponential-Golomb orders up to 15.

The 1.2 GHz grade
-----------------

Release 2.0 adds a faster grade of both revisions: ``clk_core`` at 833 ps (1.2 GHz) with the pixel ports' input
and ready delays at 542 ps (65% of the period), the core scan ports at 417 ps and the reset and crossing bounds at
833 ps. ``clk_fabric``, the stream ports and every other bar are the 1.1 GHz grade's. The grade has the same RTL,
function, bench, outline, pins, pin order, edges, macro placement, keep-outs, supply straps and bump points, so a
chip floorplanned for the 1.1 GHz grade takes it in the same place. Its standard cells are laid out afresh, so
every arc and pin capacitance can move, and its views are ``views/grade-1200/base`` and ``views/grade-1200/final``
(abstract and SS, TT and FF models, from the layouts of sign-off runs ``signoff-2.2`` in release 2.2). A chip
team must:

* read the grade's models, and time the pixel ports against 542 ps with the block's clock pin edge as reference.
  The document Port changes of releases 1.2 to 2.2 (section From the 1.1 GHz grade to the 1.2 GHz grade, release
  2.0) gives every port group's arcs and pin capacitances against the 1.1 GHz grade's.
* expect the pixel ready register clocked earlier than in the 1.1 GHz grade: it has a clock branch of its own,
  placed as early as the 5% port-register bar allows (about 41 ps before the tree's mean at SS by the clock tree
  stage's estimate, behind a chain of up to three buffers), and the other pixel port registers share one as
  before. Sign-off's port skew is 37.8 ps (base) and 35.5 ps (final) in release 2.2. The models show the
  arrivals in their clock tree path arcs.
* take the clock pins' loads and insertion from the grade's models. In release 2.0 ``clk_core`` presented 8.54 fF
  at SS in the base (10.55 fF in the 1.1 GHz grade) and 11.38 fF in the final revision (10.25 fF), and its sinks in
  the SS models spanned 98 to 190 ps (base) and 87 to 188 ps (final); the document Port changes of releases 1.2 to
  2.2 gives release 2.2's changes against those.
* allow for the output link's rate. At 833 ps, 16 core cycles last 13.33 ns, which carries 10.67 beats of
  1.25 ns. The final revision's packets reach 11 beats (1,280 bits), so a long run of the largest tiles cannot
  keep one tile per 16 cycles; the largest tile that the model's search found was 1,094 bits (10 beats). The
  bench's ``workload`` run still codes one tile per 16 cycles in both revisions.

========================================  ===================  ===================  ===================  ===================
Figure (sign-off)                         Base, 1.1 GHz        Base, 1.2 GHz        Final, 1.1 GHz       Final, 1.2 GHz
========================================  ===================  ===================  ===================  ===================
Setup at SS, hold at FF                   +27.0, +5.9 ps       +14.5, +6.0 ps       +31.5, +6.5 ps       +23.7, +6.4 ps
Hold buffers                              949                  799                  785                  545
Standard-cell area (without spares)       6,234 um2            6,251 um2            6,500 um2            6,512 um2
Total power at TT                         44.0 mW              44.8 mW              44.9 mW              45.9 mW
Of which the standard cells               8.69 mW              9.50 mW              9.60 mW              10.54 mW
Of which the clock tree                   2.24 mW              2.41 mW              2.42 mW              2.66 mW
Static drop, worst rail                   0.87%                1.02%                0.88%                0.88%
Mean ``clk_core`` arrival at SS           181 ps               181 ps               184 ps               177 ps
Port skew, ``clk_core`` at SS             36.0 ps              37.8 ps              36.5 ps              35.5 ps
SLVT share (``make slvt-share``)          5.8%                 10.5%                5.8%                 10.0%
Latency, c0 to header beat                41.23 cycles         41.96 cycles         42.24 cycles         42.85 cycles
========================================  ===================  ===================  ===================  ===================

The figures are those of release 2.2, from runs ``signoff-2.2``. Power rests on the workload run at each grade's
own period, with the specification's fixed 35.3 mW of the fakeram macros in it, and, as all figures on paths
through the macros, is an estimate (section Fakeram timing).

Changes from release 2.1
------------------------

Release 2.2 changes what ``m_axis`` does after ``rst_core_n`` alone when the receiver stalls. A packet that is open
when the core reset reaches the fabric side is completed with padding beats up to its header's beat count, the
last with ``m_axis_tlast``, however long ``m_axis_tready`` stays low, and the next packet starts with its header
only after that. In release 2.1 the padding stopped two ``clk_fabric`` edges after the pin rose. A receiver that had
taken no beat by then was sent the next tile's header as a payload beat of the open packet, which never got
``m_axis_tlast``. A receiver that takes beats at any rate sees no other change, and neither does a packet that no
core reset meets.

The padding register changes the netlist, so both revisions of both grades are laid out afresh from the current
RTL. The pins, their layers and positions, the pin order, the outline, the macro placement, the keep-outs, the
supply straps and the bump points are those of release 2.1, and so are the abstracts. The port budgets and the
constraints are unchanged. A chip team must:

* read the twelve new timing models in ``views/base``, ``views/final``, ``views/grade-1200/base`` and
  ``views/grade-1200/final``. The document Port changes of releases 1.2 to 2.2 gives every port group's arcs and
  pin capacitances against release 2.1's, per grade, revision and corner.
* take the new scan chain lists. The fabric chain holds the padding register, so chain 7 has 158 registers in both
  revisions, and every chain's order follows the new trees. The scan inputs whose chain starts at a scan
  multiplexer, and which therefore have no functional path, are ``scan_in[0]`` and ``scan_in[7]`` in both
  revisions of the 1.1 GHz grade, as before, and in the 1.2 GHz grade ``scan_in[7]`` in the base and ``scan_in[0]``
  and ``scan_in[7]`` in the final revision (release 2.1: ``scan_in[5]`` and ``scan_in[7]``, and ``scan_in[7]``).
* expect more hold buffers in the 1.1 GHz grade (949 in the base and 785 in the final revision, against 598 and
  671) on the block's own paths. They change no port budget.

The table of the section The 1.2 GHz grade gives release 2.2's sign-off figures of all four layouts. The
four-block top of each layout compared every port with its sign-off with no miss: 1,472 port checks in each
revision of the 1.1 GHz grade, 1,480 in the 1.2 GHz base and 1,472 in its final revision.

The 1.1 GHz grade's area and power targets count from release 1.3's layouts, which release 2.1 kept: the standard
cells without spares may grow by at most 2% and their power by at most 5%.

Changes from release 1.2
------------------------

Release 1.3 changes one rule of the format. With fallback enabled a tile now goes raw when its coded size S is at
least 640 bits, where release 1.2 asked for more than 640, so a tile of exactly 640 coded bits, which saved no
bandwidth coded, goes out as a raw tile: a header with size 640 and the raw bit set, then five payload beats of
samples. With fallback disabled nothing changes, and so does no other packet. A raw tile was already legal in
release 1.2 and before, with the same header and payload, so a receiver of the release 1.2 format decodes release
1.3 packets as they are. That is shown as far as the bench goes: its decoder, whose code is release 1.2's in both
revisions, decodes every packet of the runs ``raw_edge`` (base) and ``fallback_final`` (final revision), the raw
tiles of 640 bits among them, back to the input samples. No other receiver was tried.

The change is made by the metal-only ECO stage on release 1.2's base layers: each revision ties one input of its
size comparison to a spare group's tie-high net, and adds, moves and resizes no cell (run record Raw tiles at 640
bits). The pins, their layers and positions, the keep-outs, the supply straps, the bump points and the abstract are
those of release 1.2, and so are the port budgets and the constraints. A chip team must:

* read the six new timing models in ``views/base`` and ``views/final``. Their parasitics now come from sign-off's
  own extraction rather than the layout tool's, which moved port arcs by up to about 4 ps; the document Port
  changes of releases 1.2 and 1.3 gives every port group's arcs and pin capacitances per revision and corner.
* send a 640-bit tile raw in any model or checker of the stream that predicts the packets.

The base layers fix the cells, so the sign-off figures of release 1.2 in the table of the section Changes from
release 1.1 hold for release 1.3 unchanged (run ``release-1.3``): setup, hold, hold buffers, area, power, port
skew, static drop and SLVT share in both revisions.

Changes from release 1.1
------------------------

Release 1.2 keeps release 1.1's RTL, the final revision's patches, both synthesized netlists, the floorplan DEF, the
pins, their order and the macro placement. It adds the spare cell array (section Spare cells) after the floorplan
and the power grid, so both revisions are placed, clocked and routed again around the spares, and the metal-only
ECO then gates ``scan_out`` (section Test). The abstract is unchanged: the pins, their layers and positions, the
keep-outs, the supply straps and the bump points stay as they were, and so do the port budgets and the block's
constraints. A chip team must:

* read the six new timing models in ``views/base`` and ``views/final`` and time its top again, because every arc
  moved with the new placement. The document Port changes of releases 1.2 to 2.2 (section From release 1.1 to release 1.2) gives every port
  group's arcs and pin capacitances in the models of both releases, per revision and corner; it is written by
  ``make port-changes-doc`` from the committed models.
* take ``scan_out`` as a test output that is 0 outside shift: the models carry no functional-mode arc on it any
  more, since it is a constant with ``scan_en`` at 0. A top that checked ``scan_out`` timing in functional mode
  loses nothing, since it only shows a chain there.
* load ``scan_en``, ``scan_mode`` and the clocks with the new pin capacitances. ``scan_en`` goes from 12.4 to 0.8 fF
  on the base revision and from 0.9 to 10.3 fF on the final revision at SS, as the layout buffers it differently;
  ``clk_core`` is 2.7 fF heavier on the base revision and 1.2 fF heavier on the final one.
* derive the reset bounds again from the new models' latest insertion (section Timing models).
* take the scan order from the new chain lists and generate its patterns again. Each chain keeps its length, clock
  and polarity.

The table gives the sign-off figures of both releases. The release 1.2 figures are those of the release build of
the metal-ECO layouts; area and power are given with the spares and, in brackets, without their 72.38 um2 and
0.76 uW.

===============================  ============  =====================  ============  =====================
Figure (sign-off)                Base, 1.1     Base, 1.2              Final, 1.1    Final, 1.2
===============================  ============  =====================  ============  =====================
Setup slack at SS, ``clk_core``  +29.3 ps      +33.0 ps               +31.5 ps      +22.2 ps
Hold slack at FF                 +5.8 ps       +6.8 ps                +6.6 ps       +4.9 ps
Port skew, ``clk_core`` at SS    32.4 ps       36.0 ps                31.8 ps       32.1 ps
Hold buffers                     775           598                    721           671
Standard-cell area               6,211 um2     6,272 (6,199) um2      6,490 um2     6,577 (6,505) um2
Total power at TT                43.95 mW      44.00 (44.00) mW       44.80 mW      44.86 (44.86) mW
Static drop                      0.88%         0.88%                  0.87%         0.87%
SLVT share                       7.0%          5.7%                   6.3%          7.0%
===============================  ============  =====================  ============  =====================

Changes from release 1.0
------------------------

Release 1.1 keeps release 1.0's RTL, its netlists and layouts up to detailed placement, the pins and the floorplan.
Both revisions are laid out again from the clock tree on:

* The base revision's tree now also clocks the pixel port registers on an early branch of their own
  (``flow/port_clock.tcl``) and taps the macros' clock pins higher in the tree (``flow/macro_clock.tcl``), as the
  final revision's tree did in release 1.0.
* The tree may use ``BUFx6f`` and ``BUFx8`` leaf buffers.
* Hold repair may use delay cells, and it pads only the ends that miss its margin.
* Each scan chain is ordered by the clock arrival at its registers.

The abstract is the file of release 1.0, so the pins, their layers and positions, the keep-outs, the supply straps
and the bump points stay as they were, and so do the port budgets and the block's constraints. A chip team must:

* read the six new timing models in ``views/base`` and ``views/final`` and time its top again, because every arc
  in the tables below has moved
* derive the reset bounds again from the new models' latest insertion (section Timing models). The base
  revision's bound to ``clk_core`` is 14.3 ps tighter than in release 1.0.
* take the scan order from the new chain lists and generate its patterns again. Each chain keeps its length, clock
  and polarity.
* load the clock nets with the new pin capacitance. ``clk_core`` is 2.1 fF lighter on the base revision and 0.65
  fF lighter on the final revision, ``clk_fabric`` 0.25 to 0.46 fF lighter. Of the other inputs, ``scan_en`` goes
  from 10.7 to 12.4 fF on the base revision and from 7.7 to 0.9 fF on the final revision, and ``rst_core_n`` from
  4.8 to 3.1 fF and from 2.2 to 3.6 fF (SS).

The base revision's pixel port registers are now clocked 31.7 ps before the mean ``clk_core`` register at SS and
15.6 ps before it at FF, where release 1.0 clocked them 4.3 and 8.5 ps after it. Their inputs need less delay for
hold, and hold repair left 360 buffers on them against 638 (``make hold-buffers`` on the two layouts). So the
largest pixel setup arc at SS falls from 303 to 257 ps, a gain of 46 ps for the top at the west pins. The hold arcs
at FF rise by up to 37 ps on single inputs (``pix_first``), but the largest of them stays at -31 to -32 ps, so the
largest hold requirement at the west pins is unchanged within 1.3 ps. On the east edge the latest ``m_axis_tdata``
output leaves 30 ps later at SS (240 ps), and ``m_axis_tready``'s setup arc falls by 31 to 47 ps while its hold arc
rises by 23 to 44 ps.

The final revision's pixel port registers move from 35.6 to 30.9 ps before the mean at SS and from 19.2 to 11.9 ps
before it at FF. Its largest pixel setup arc at SS falls from 285 to 272 ps, and its largest pixel hold arc at FF
rises from -51 to -42 ps. ``m_axis_tready``'s setup arc falls by 44 to 103 ps and its hold arc rises by 38 to 65 ps.

Both revisions of release 1.1 passed sign-off, so every port still meets its budget. The table gives the sign-off
figures of both releases, with the hold buffers from ``make hold-buffers`` on each layout.

===============================  ============  ============  ============  ============
Figure (sign-off)                Base, 1.0     Base, 1.1     Final, 1.0    Final, 1.1
===============================  ============  ============  ============  ============
Setup slack at SS, ``clk_core``  +3.2 ps       +29.3 ps      +21.5 ps      +31.5 ps
Hold slack at FF                 +9.4 ps       +5.8 ps       +10.1 ps      +6.6 ps
Port skew, ``clk_core`` at SS    11.5 ps       32.4 ps       36.3 ps       31.8 ps
Hold buffers                     3,199         775           1,955         721
Standard-cell area               6,462 um2     6,211 um2     6,649 um2     6,490 um2
Total power at TT                44.7 mW       43.9 mW       45.6 mW       44.8 mW
Of which clock tree              2.7 mW        2.2 mW        3.0 mW        2.3 mW
Static drop                      0.88%         0.88%         0.92%         0.87%
===============================  ============  ============  ============  ============

The tables give each port group's arcs in the models of both releases, read at 20 ps of slew on the clock and the
data pin and at 10 fF of load, in ps. A range runs from the smallest to the largest value of the group, and the
second line of each 1.1 cell gives the change of the smallest and of the largest value (of the one value for a
single pin). Changes are taken before rounding. Setup, hold and recovery are the larger of the rise and fall arcs,
a late output the larger of the maximum delays, and an early output the smaller of the minimum delays. A negative
hold arc means that the data may change that long before the clock pin's edge. ``scan_in[0]``, ``scan_in[7]``,
``scan_en`` and ``scan_mode`` carry no arc in either release. We read the models with a script kept outside the
repository, which gives the clock tree figures that these notes published for release 1.0.

Port arcs of the base revision:

=================  ================  ============  ============  ============  ============  ============  ============
Ports              Arc               SS, 1.0       SS, 1.1       TT, 1.0       TT, 1.1       FF, 1.0       FF, 1.1
=================  ================  ============  ============  ============  ============  ============  ============
``pix_data``       setup             216 to 302    214 to 257    129 to 188    129 to 158    84 to 128     84 to 106
                                                   (-2, -45)                   (0, -29)                    (0, -22)
``pix_data``       hold              -165 to -97   -139 to -107  -109 to -60   -84 to -60    -70 to -31    -51 to -32
                                                   (+26, -11)                  (+24, 0)                    (+19, -1)
``pix_type``       setup             283 to 290    249 to 251    175 to 179    153 to 154    118 to 121    102 to 103
                                                   (-33, -39)                  (-22, -25)                  (-16, -18)
``pix_type``       hold              -154 to -152  -131 to -130  -101 to -98   -78 to -77    -64 to -61    -48 to -47
                                                   (+23, +22)                  (+23, +22)                  (+16, +14)
``pix_valid``      setup             290           251           181           158           124           103
                                                   (-39)                       (-23)                       (-21)
``pix_valid``      hold              -163          -141          -108          -85           -62           -45
                                                   (+22)                       (+23)                       (+17)
``pix_first``      setup             303           215           188           130           128           85
                                                   (-87)                       (-58)                       (-43)
``pix_first``      hold              -165          -108          -109          -61           -70           -33
                                                   (+57)                       (+49)                       (+37)
``pix_last``       setup             296           250           184           153           124           102
                                                   (-46)                       (-31)                       (-22)
``pix_last``       hold              -162          -131          -106          -77           -67           -47
                                                   (+31)                       (+28)                       (+20)
``pix_ready``      output, late      257           236           199           183           168           154
                                                   (-20)                       (-16)                       (-15)
``pix_ready``      output, early     238           220           186           171           158           145
                                                   (-18)                       (-15)                       (-12)
``m_axis_tdata``   output, late      188 to 211    191 to 240    138 to 154    139 to 174    110 to 122    109 to 136
                                                   (+3, +30)                   (+1, +21)                   (0, +14)
``m_axis_tdata``   output, early     173 to 193    175 to 229    130 to 145    130 to 166    105 to 117    104 to 130
                                                   (+2, +36)                   (0, +22)                    (-1, +14)
``m_axis_tvalid``  output, late      198           200           144           145           114           113
                                                   (+2)                        (+1)                        (0)
``m_axis_tvalid``  output, early     180           182           134           134           107           107
                                                   (+2)                        (+1)                        (0)
``m_axis_tlast``   output, late      199           201           145           146           114           114
                                                   (+3)                        (+1)                        (0)
``m_axis_tlast``   output, early     181           183           135           136           109           109
                                                   (+2)                        (+1)                        (0)
``m_axis_tready``  setup             514           467           367           324           284           253
                                                   (-47)                       (-43)                       (-31)
``m_axis_tready``  hold              -128          -84           -86           -54           -59           -36
                                                   (+44)                       (+32)                       (+23)
``scan_in[1:6]``   setup             305 to 330    188 to 280    197 to 211    123 to 174    139 to 146    85 to 116
                                                   (-116, -50)                 (-75, -37)                  (-53, -31)
``scan_in[1:6]``   hold              -184 to -170  -135 to -84   -128 to -117  -79 to -50    -89 to -82    -46 to -30
                                                   (+50, +86)                  (+49, +68)                  (+43, +53)
``scan_out[0:6]``  output, late      270 to 318    267 to 303    201 to 239    203 to 229    163 to 195    165 to 188
                                                   (-3, -15)                   (+2, -10)                   (+2, -7)
``scan_out[0:6]``  output, early     254 to 300    252 to 285    190 to 227    193 to 216    154 to 186    157 to 178
                                                   (-1, -15)                   (+3, -11)                   (+3, -8)
``scan_out[7]``    output, late      264           220           194           165           155           133
                                                   (-45)                       (-29)                       (-21)
``scan_out[7]``    output, early     250           208           186           157           149           127
                                                   (-42)                       (-29)                       (-21)
``rst_core_n``     recovery, core    -99           -55           -80           -46           -68           -39
                                                   (+44)                       (+34)                       (+29)
``rst_core_n``     recovery, fabric  21            68            12            43            7             30
                                                   (+47)                       (+31)                       (+23)
``rst_fabric_n``   recovery, core    -29           -35           -35           -35           -39           -35
                                                   (-7)                        (0)                         (+4)
``rst_fabric_n``   recovery, fabric  -4            2             -10           -8            -12           -10
                                                   (+5)                        (+2)                        (+2)
=================  ================  ============  ============  ============  ============  ============  ============

Port arcs of the final revision:

=================  ================  ============  ============  ============  ============  ============  ============
Ports              Arc               SS, 1.0       SS, 1.1       TT, 1.0       TT, 1.1       FF, 1.0       FF, 1.1
=================  ================  ============  ============  ============  ============  ============  ============
``pix_data``       setup             232 to 285    235 to 267    143 to 180    144 to 165    97 to 124     95 to 111
                                                   (+4, -18)                   (+1, -14)                   (-2, -13)
``pix_data``       hold              -166 to -125  -150 to -129  -113 to -83   -89 to -75    -75 to -51    -55 to -42
                                                   (+16, -5)                   (+24, +8)                   (+20, +9)
``pix_type``       setup             233 to 236    260 to 266    144 to 146    160 to 164    98 to 99      107 to 110
                                                   (+27, +30)                  (+16, +18)                  (+10, +11)
``pix_type``       hold              -129 to -126  -147 to -142  -86 to -84    -88 to -84    -52 to -51    -54 to -52
                                                   (-18, -16)                  (-2, 0)                     (-2, -1)
``pix_valid``      setup             238           272           148           171           101           113
                                                   (+34)                       (+23)                       (+12)
``pix_valid``      hold              -138          -161          -88           -95           -52           -55
                                                   (-22)                       (-7)                        (-3)
``pix_first``      setup             233           262           144           161           97            108
                                                   (+29)                       (+17)                       (+11)
``pix_first``      hold              -126          -142          -84           -84           -51           -51
                                                   (-16)                       (-1)                        (-1)
``pix_last``       setup             239           255           148           157           101           105
                                                   (+16)                       (+9)                        (+4)
``pix_last``       hold              -132          -145          -88           -86           -54           -49
                                                   (-13)                       (+2)                        (+4)
``pix_ready``      output, late      225           231           173           179           146           152
                                                   (+6)                        (+6)                        (+6)
``pix_ready``      output, early     209           213           163           168           138           142
                                                   (+4)                        (+4)                        (+4)
``m_axis_tdata``   output, late      190 to 210    195 to 221    140 to 153    142 to 160    112 to 122    112 to 125
                                                   (+4, +10)                   (+2, +7)                    (0, +3)
``m_axis_tdata``   output, early     175 to 193    180 to 206    131 to 145    134 to 151    106 to 116    107 to 119
                                                   (+5, +13)                   (+2, +7)                    (+1, +3)
``m_axis_tvalid``  output, late      204           205           149           149           118           117
                                                   (+1)                        (0)                         (-1)
``m_axis_tvalid``  output, early     184           188           137           139           110           111
                                                   (+4)                        (+2)                        (+1)
``m_axis_tlast``   output, late      202           207           147           150           116           118
                                                   (+5)                        (+3)                        (+1)
``m_axis_tlast``   output, early     183           189           137           141           111           113
                                                   (+6)                        (+4)                        (+2)
``m_axis_tready``  setup             568           465           401           329           304           260
                                                   (-103)                      (-72)                       (-44)
``m_axis_tready``  hold              -143          -78           -100          -49           -69           -31
                                                   (+65)                       (+51)                       (+38)
``scan_in[1:6]``   setup             265 to 316    204 to 274    168 to 204    130 to 173    114 to 142    87 to 116
                                                   (-61, -42)                  (-38, -31)                  (-27, -26)
``scan_in[1:6]``   hold              -184 to -138  -146 to -87   -124 to -92   -86 to -50    -85 to -56    -51 to -28
                                                   (+38, +51)                  (+38, +41)                  (+33, +28)
``scan_out[0:6]``  output, late      273 to 299    261 to 304    203 to 229    198 to 231    163 to 191    163 to 190
                                                   (-12, +5)                   (-5, +2)                    (-1, -1)
``scan_out[0:6]``  output, early     256 to 284    246 to 287    190 to 217    186 to 218    154 to 181    154 to 180
                                                   (-10, +3)                   (-4, 0)                     (0, -2)
``scan_out[7]``    output, late      256           245           186           181           146           145
                                                   (-11)                       (-5)                        (-1)
``scan_out[7]``    output, early     244           238           180           176           142           140
                                                   (-7)                        (-3)                        (-1)
``rst_core_n``     recovery, core    -63           -68           -58           -59           -55           -52
                                                   (-5)                        (-1)                        (+3)
``rst_core_n``     recovery, fabric  66            55            38            31            23            19
                                                   (-11)                       (-7)                        (-4)
``rst_fabric_n``   recovery, core    -82           -77           -72           -66           -67           -59
                                                   (+4)                        (+6)                        (+8)
``rst_fabric_n``   recovery, fabric  6             5             -4            -6            -9            -9
                                                   (-1)                        (-2)                        (0)
=================  ================  ============  ============  ============  ============  ============  ============

The clock table compares the two releases per corner, in ps. The sinks in the models are the earliest and the
latest sink of the section Clocks. The mean arrival is sign-off's clock arrival, the mean over the clock's
registers. The worst port register is the one that sign-off's port skew check finds farthest from that mean, with a
minus sign where it is early. The pixel port registers' figure is their mean less that of the clock, from
sign-off's timing tables. The layout timer (``make pixel-ports`` on the 1.1 layouts) puts the pixel port registers
32.1 ps (base) and 31.3 ps (final) before the tree's mean at SS and 15.9 and 12.0 ps before it at FF, within 0.4 ps
of sign-off.

========  ===================================  ==========  ==========  ==========  ==========  ==========  ==========
Revision  Figure                               SS, 1.0     SS, 1.1     TT, 1.0     TT, 1.1     FF, 1.0     FF, 1.1
========  ===================================  ==========  ==========  ==========  ==========  ==========  ==========
base      ``clk_core`` sinks in the models     93 to 177   103 to 192  75 to 139   84 to 154   65 to 122   74 to 135
base      ``clk_core`` mean arrival            172.6       177.8       132.0       137.7       110.9       116.7
base      ``clk_core`` worst port register     +11.5       -32.4       +10.1       -22.2       +9.3        -16.5
base      pixel port registers from the mean   +4.3        -31.7       +6.9        -21.4       +8.5        -15.6
base      ``clk_core`` pin capacitance (fF)    9.97        7.88        10.17       8.08        10.46       8.38
base      ``clk_fabric`` sinks in the models   60 to 67    60 to 68    50 to 55    49 to 55    44 to 49    43 to 48
base      ``clk_fabric`` mean arrival          83.2        83.9        64.1        64.0        53.8        53.0
base      ``clk_fabric`` worst port register   -1.5        +1.7        +1.4        +1.6        +1.5        +1.6
base      ``clk_fabric`` pin capacitance (fF)  12.21       11.76       12.41       11.95       12.71       12.25
final     ``clk_core`` sinks in the models     90 to 187   100 to 189  71 to 150   81 to 153   61 to 131   71 to 134
final     ``clk_core`` mean arrival            177.2       174.7       136.2       133.6       115.2       112.1
final     ``clk_core`` worst port register     -36.3       -31.8       -25.8       -19.6       -20.0       -12.9
final     pixel port registers from the mean   -35.6       -30.9       -25.1       -18.7       -19.2       -11.9
final     ``clk_core`` pin capacitance (fF)    9.44        8.80        9.64        8.99        9.94        9.29
final     ``clk_fabric`` sinks in the models   62 to 67    65 to 70    51 to 55    53 to 58    46 to 49    46 to 50
final     ``clk_fabric`` mean arrival          84.6        88.0        65.2        67.2        54.8        55.8
final     ``clk_fabric`` worst port register   -0.9        -1.3        -0.9        -1.4        -1.0        -1.5
final     ``clk_fabric`` pin capacitance (fF)  12.25       12.01       12.45       12.20       12.75       12.50
========  ===================================  ==========  ==========  ==========  ==========  ==========  ==========


Fakeram timing
--------------

The kit's fakeram macros have a typical timing view only (218 ps clock-to-output, 50 ps setup and 50 ps hold), and
the block uses that same view at every corner, with a 10% derate each way. Every figure that rests on a path through
a macro is therefore an estimate, in all three models and in the sign-off results alike.

Open
----

* No chip floorplan has placed the block. The routing test and the four-block top are this project's own, and
  neither has a top clock tree, top wires with parasitics or a flat timing run of a top with four block netlists.
* The models are functional mode only, and shift mode was not modelled. The typical model was not timed at the top,
  nor setup at FF or hold at SS.
* The reset bound of the top was compared with sign-off pin by pin, not register by register.
* The four-block comparison takes the block's value of an input port from sign-off's report of path ends, which is
  an upper bound of the port's slack. A per-port reference from the layout tool's timer was tried and not adopted,
  because it does not reproduce sign-off on port paths.
* In release 1.2 the base revision's ``m_axis_tdata[79]`` read 4.56 ps more hold slack at FF at the top than at
  its sign-off, 0.56 ps past the comparison's tolerance. The views' extraction had put more load on the port's
  output nets than sign-off's, 2.7 ps of the excess, and the clock pin's port wire gave another 1.9 ps (run record
  Four-block top on release 1.3). From release 1.3 the views are extracted as sign-off extracts, and both revisions'
  comparisons have no miss. The clock pin's port wire still clocks every register about 2 ps later at the top than
  at sign-off, because a model cannot show a driver into a resistive wire.
* The port arc tables of the section Changes from release 1.0 are read at one slew and one load. A top whose slews
  or loads differ sees other values, and must take them from the models.
