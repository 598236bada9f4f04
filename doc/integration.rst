Krennerite-FBC integration notes
================================

Krennerite-FBC is the lossless reference-frame compressor that sits on each codec write port to DRAM. It takes four
10-bit samples per ``clk_core`` cycle on a valid/ready pixel stream from the west and sends one AXI4-Stream packet
per 8x8 tile on ``clk_fabric`` to the east. It is a flat hard block in ASAP7 of 187.92 x 125.28 um with ten fakeram
macros inside, and the chip carries four instances of it. These notes hold for both revisions: the base revision,
which codes with exponential-Golomb only, and the final revision, which adds Golomb-Rice orders in the same outline,
with the same pins, pin order and macro placement. The only difference seen at the ports is the header's code bits
(bits 81:72), which the base revision leaves at 0. The ports and their behaviour are defined in the interface document (Krennerite-FBC interface).

Views
-----

The views are written from the routed database of the ECO stage and from the final layout, in ``build/views/``.
``make gds`` (or ``make signoff``) builds the layout, ``make views`` writes the views from it and ``make
views-check`` compares them. ``make views`` never starts the layout flow itself, so the views always show the
database that was signed off, and it fails if that database is missing. Each view is written again only when the
content of its inputs changes. All views together take about 30 s once the layout exists.

=============================  ==============================================================================
File                           Content
=============================  ==============================================================================
``fbc.gds``                    layout of the block, a copy of the final GDS
``fbc.lef``                    abstract: size, signal pins, supply pins and obstructions
``fbc_slow.lib``               timing model at SS (0.63 V, 100 C)
``fbc_typical.lib``            timing model at TT (0.70 V, 25 C)
``fbc_fast.lib``               timing model at FF (0.77 V, 0 C)
``fbc.v``                      netlist of the routed layout, scan chains stitched
``fbc_slow.spef`` and others   parasitics of the routed layout, one file per corner
``fbc_func.sdc``               functional-mode constraints as the layout read them, propagated clocks
``fbc_shift.sdc``              scan-shift constraints as the layout read them, propagated clocks
=============================  ==============================================================================

The fakeram macros have no layout in the kit, so they stay empty cells (``fakeram_256x64`` and
``fakeram_256x128``) in the GDS. The chip's GDS must supply the memories' layouts under those names.

The view check first confirms that the final layout is the ECO stage's, and then holds every port of the RTL to the
abstract, to each timing model and to the netlist, with its direction, and allows no other signal pin. It also
requires the signal pins on M1 to M7, ``VDD`` and ``VSS`` on M8 and M9 only, and the abstract's size equal to the
routed die. On the base revision it found all 199 ports in every view and no fault. ``make views-check-bad`` runs it
on a copy of the abstract without ``pix_valid``, which it must refuse.

``make views-final`` writes and checks the same views of the final revision's routed layout in
``build/views-final/``. On the final layout of commit 1e3a194 it also found all 199 ports in every view and no
fault, and the abstract has the base's size.

Each timing model is written in a session with only its own corner loaded, because with several corners loaded the
fast model takes the slow clock-to-output. The models are functional mode only, with propagated clocks and the
parasitics of the same session's extraction. They are written from a copy of the functional constraints without two
things:

* the driving cell on the inputs, which would otherwise add its delay to every arc from the clock pins
* the 5% on-chip variation derate, which the top applies to the model's arcs itself

The fakeram derate of 10% each way stays in the models, because the macros are inside the block. The models leave out
the path exceptions that are given with ``-through`` or ``-to``. In this block those are the one-period bounds
and hold cuts on the clock-domain crossings. The reset pins also reach the first stages of the synchronizers, so the
models' reset arcs may be tighter than the block's own constraints.

The three SPEF files come from one extraction with the kit's rules, which hold a single RC model, so they differ
only in their header date. Their total capacitance is 47.8 pF, against 43.3 pF in the sign-off run's own
extraction of the same layout, which keeps more coupling capacitors. We timed the routed database in functional
mode with the full constraints, once with each extraction:

==============  ===================  =====================  ====================
Clock           Check                With ``fbc_*.spef``    With sign-off's RC
==============  ===================  =====================  ====================
``clk_core``    setup at SS          +2.2 ps                +3.1 ps
``clk_core``    hold at FF           +9.5 ps                +9.4 ps
``clk_fabric``  setup at SS          +103.1 ps              +109.2 ps
``clk_fabric``  hold at FF           +11.1 ps               +11.1 ps
==============  ===================  =====================  ====================

The sign-off figures are the signed-off ones.

Pins
----

Signal pins lie on the die edge, on M4 along the west and east edges and on M5 along the south edge. Coordinates
are from the abstract, with the origin at the south-west corner of the die.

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
================================================  =====  =====  =============================

Clocks and resets
-----------------

Both clocks enter on the south edge and each drives its own tree inside the block. The models give the tree's
insertion delay as clock tree path arcs. The figures below are read from those arcs at an input slew of 20 ps.

==============  =======  ==============================  =============================================
Clock           Period   Insertion SS / TT / FF (ps)     Note
==============  =======  ==============================  =============================================
``clk_core``    909 ps   93 to 177 / 75 to 139 /         earliest and latest sink
                         65 to 122
``clk_fabric``  1250 ps  60 to 67 / 50 to 55 / 44 to 49  asynchronous to ``clk_core``
==============  =======  ==============================  =============================================

In scan shift both clocks run at 10 ns, with ``scan_en`` and ``scan_mode`` held at 1. In functional operation both
must be held at 0.

``rst_core_n`` and ``rst_fabric_n`` are active low and asserted asynchronously. Each is released inside the block
through a synchronizer of its own domain and crosses to the other domain through another, so the top needs no
synchronizer of its own. A reset pin must stay low for at least 25 ns (Krennerite-FBC interface, section Resets).
The models carry a setup arc from each reset pin to both clocks, which comes from the block's bound of one core
period on every path from the reset pins, and no hold arc. In test mode the reset pins drive the resets directly.

Port budgets
------------

The block was closed against these external delays, at SS with 27 ps of setup and 8 ps of hold uncertainty on every
clock. Every budget counts from the clock pin's edge, so the block's own insertion delay lies inside it. Sign-off
drove each input with ``BUFx4_ASAP7_75t_L`` and loaded each output with 10 fF.

=============================  ==================  ==================  =====================================
Ports                          Input delay (max)   Output delay (max)  Left to the block
=============================  ==================  ==================  =====================================
``pix_`` (``clk_core``)        591 ps              591 ps              291 ps after the uncertainty
``m_axis_`` (``clk_fabric``)   625 ps              625 ps              598 ps after the uncertainty
``scan_`` (functional mode)    half the period     half the period     the other half
every port (shift mode)        5 ns                5 ns                5 ns
=============================  ==================  ==================  =====================================

Every minimum delay is 0. The slow model gives these port arcs at the smallest slew and load of its tables, within
the budgets above:

=====================  ==============================  ========
Arc                    Kind                            SS (ps)
=====================  ==============================  ========
``pix_valid``          setup to ``clk_core``           222
``pix_ready``          ``clk_core`` to output          226
``m_axis_tready``      setup to ``clk_fabric``         484
``m_axis_tvalid``      ``clk_fabric`` to output        155
=====================  ==============================  ========

The budgets and their derivation are in the specification (Timing budgets).

Power
-----

The supply pins are ``VDD`` (power) and ``VSS`` (ground), whose shapes are the block's M8 and M9 straps. Each rail
has a 1.6 um strap every 5.4 um on M8 (east to west) and on M9 (north to south), and the top connects to the M9
straps. The block's static drop was measured at sign-off as 0.88% (6.2 mV) at the typical corner, with each rail fed
at 12 bump points on its M9 straps. That figure holds only if the chip feeds the block at the same points. The
block's drop adds to the top's, so the two must share the 3% limit. The flow writes the points to
``build/flow/bumps.toml``.

=====  ====================================  =========================
Rail   x (um)                                y (um)
=====  ====================================  =========================
VDD    31.590, 80.190, 128.790, 182.790      12.640, 62.640, 112.640
VSS    7.290, 55.890, 104.490, 158.490       12.640, 62.640, 112.640
=====  ====================================  =========================

The grid itself is described in the specification (Power grid).

Keep-outs
---------

The abstract blocks M1 to M9, and the threshold implant layers, over the whole die, so the top routes no wire across
the block and places no cell over it. We block the whole area because the views time no top-level wire over the
block. The default abstract, which only grows the block's own shapes, still blocked between 36% (M7) and 86% (M2)
of each signal layer. The obstruction also covers the pin shapes at the die edge.

* The die has 3.24 um on the west and east and 2.16 um on the north and south between its edge and the block's rows
  and macros (specification, Outline at RTL freeze).
* A row of the top narrower than 14 um beside the block gets no tap cell in this kit, so such a gap must be covered
  by a placement blockage, as the block does beside its own macros.

Fakeram timing
--------------

The kit's fakeram macros have a typical timing view only (218 ps clock-to-output, 50 ps setup and 50 ps hold), and
the block uses that same view at every corner, with a 10% derate each way. Every figure that rests on a path
through a macro is therefore an estimate, in all three models and in the sign-off results alike. Power and static drop
also rest on the specification's fixed macro power (3 mW for each ``fakeram_256x64``, 5 mW for each
``fakeram_256x128``) and are estimates too.

Open
----

* No top has read these views. Access to the pins through the whole-die obstruction, and a top grid that joins the
  supply pins on M9, are untested.
* The models were not compared with a flat timing run of a top that contains the block.
* The SPEF files come from the router's extraction with the kit's rules and not from the sign-off run's extraction.
  With them, ``clk_core`` setup at SS reads 0.9 ps worse than with sign-off's, and shift mode was not compared.
* The final revision's views are checked as the base's, and no top has read them either.
