Padding after a core reset, release 2.2
=======================================

Release 2.2 mends ``axis_out`` so that a packet open at a core reset is padded to its end however long the receiver
stalls, and mends the base revision's ``slot_free`` assertion in ``tile_buf``. The padding register changes the
netlist of every layout, so both revisions of both grades were laid out afresh from the current RTL and signed off
again. This record gives the faults, the layout runs and the sign-off runs. The runs were made in one build folder
and one checkout, and are called ``padding-1``, ``padding-2`` and ``signoff-2.2``.

The faults
----------

* Padding. ``axis_out`` loaded padding beats and held off its reads of ``out_cdc`` only while ``core_reset_seen``
  was 1, and that falls two ``clk_fabric`` edges after ``rst_core_n`` rises. With ``m_axis_tready`` low across a
  25 ns reset and ten edges beyond it, no padding beat was loaded, and the next word, the new tile's header, went
  out as a payload beat of the open packet, which never got ``m_axis_tlast``. A register, ``padding``, now holds
  the padding on from the edge at which a core reset is seen with a packet open until the last padding beat is
  loaded, and blocks ``read_take`` meanwhile.
* ``slot_free``. The base's assertion tested ``code_valid``, which stays high for a cycle after ``read_slot`` has
  moved on, so two one-band tiles whose c0 edges lay 34 cycles apart stopped the simulation at the second tile's
  c10. It now tests ``code_load[14:0]``, as the final revision's patch did. The assertion is not in the netlist.

The bench's ``reset_core`` run ends with five stalls, one for each of a header presented but not taken and 1 to 4
beats taken, and ``gaps`` with pairs of one-band tiles 16 to 99 cycles apart (``doc/verification.rst``). In the
four-state simulator, on release 2.1's RTL:

::

    base, reset_core seed 9:   BENCH ERROR at 7442817 ps: beat 1 of a packet closed by a core reset is neither
                               its data nor padding ... BENCH FAIL with 33 errors (exit 1)
    base, gaps seed 7:         tile_buf.sv:192: [ProcAssertFail] concurrent assertion failed (exit 1)
    final, reset_core seed 9:  BENCH ERROR at 7444067 ps: beat 1 of a packet closed by a core reset is neither
                               its data nor padding (exit 1)

With the mends every run of both design files passes in both revisions; the five stalls end with 5, 4, 3, 2 and 1
padding beats and ``gaps`` meets 84 of 84 spacings.

Layouts
-------

The 1.1 GHz grade had kept release 1.2's base layers since release 1.3. With the padding register it is
synthesized from the current RTL like the 1.2 GHz grade, and its metal-only ECO stage carries only the ``scan_out``
gates. The floorplan script places the pins by the netlist's connections: on the current netlist it gave a PINS
section other than release 1.0's. Every layout therefore takes its floorplan from release 1.0's, which the build
makes again from that release's netlist in ``build/floorplan-1.0``; its netlist and DEF give release 1.0's digests
(``d1c85ce0...`` and ``5f0c76fa...``).

Run ``padding-1`` (commit 073776e) laid out all four configurations with the settings of release 2.1. Sign-off's
timing alone (``--only timing``) gave:

================  =============  ===========  ==========================================================
Configuration     Setup at SS    Hold at FF   Worst setup path
================  =============  ===========  ==========================================================
1.1 GHz base      +27.0 ps       +5.9 ps      ``pix_data[37]`` into its capture register
1.1 GHz final     +31.5 ps       +6.5 ps      ``pix_ready``
1.2 GHz base      +9.6 ps        +7.3 ps      ``pix_ready``, under the grade's +10 ps bar
1.2 GHz final     +23.7 ps       +6.4 ps      ``pix_ready``
================  =============  ===========  ==========================================================

In the 1.2 GHz base the pixel ready register was clocked about 10 ps later than in release 2.0: its launch at SS
by the layout tool's extraction was 214.4 ps against 202.0 ps. The clock tree stage gives it a branch of its own
from one of the nets that all 46 port registers share, behind an optional first buffer, and takes the earliest at
SS within the 41.65 ps bar. Release 2.0's tree had a level whose branch fell at -39.7 ps. The new tree's shared
nets gave -30.5 ps at best (``clknet_leaf_0``) and -62 ps or earlier behind one first buffer (the root net), and
nothing between:

::

    port clock: own branch BUFx6f_ASAP7_75t_SL from clknet_leaf_0_clk_core, -30.5 ps at SS and -8.5 ps at FF
    port clock: own branch BUFx4f_ASAP7_75t_SL and BUFx4f_ASAP7_75t_SL from clknet_0_clk_core, -71.3 ps at SS
        and -33.4 ps at FF from the mean, slew 7.4 ps, out of bounds

Each first buffer adds about 16 ps at SS, so the grade's settings now let the own branch stand behind up to three
of them (``port_branch_own_pre_depth``). Run ``padding-2`` (commit 5e15d2f) rebuilt both revisions of the grade:

::

    port clock: 1 registers on their own BUFx4f_ASAP7_75t_SL and BUFx4f_ASAP7_75t_SL and BUFx8_ASAP7_75t_SL
        from clknet_0_clk_core, -40.9 ps at SS and -15.2 ps at FF from the mean

===============================  ===============  ===============
1.2 GHz base                     padding-1        padding-2
===============================  ===============  ===============
``pix_ready`` (sign-off)         +9.6 ps          +18.6 ps
pixel inputs (sign-off)          +13.6 ps         +14.5 ps
setup WNS at SS (sign-off)       +9.6 ps          +14.5 ps
``pix_ready`` (layout tool)      +11.0 ps         +19.7 ps
pixel inputs (layout tool)       +9.2 ps          +8.3 ps
===============================  ===============  ===============

The final revision kept its branch (two ``BUFx4f`` from ``clknet_leaf_0``, -41.5 ps), and its timing models equal
padding-1's. The 1.1 GHz grade keeps one first buffer at most; its base was rebuilt in a scratch folder with
padding-2's scripts and its ECO-round and metal-only ECO DEFs were byte for byte padding-1's.

Sign-off
--------

The four configurations were signed off one after another with ``signoff run -j 8 ... --record`` in the working
checkout, except the 1.2 GHz final revision, which ran with ``-j 4`` and started while the 1.1 GHz final revision's
run was in its last quarter hour. The sign-off command was version 1.6d. Each run wrote its figures to
``runs/signoff.csv``.

::

    SIGNOFF PASS fbc: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fbc_1200: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fbc_final: 30 passed; not applicable: antenna, levels, faults, record
    SIGNOFF PASS fbc_1200_final: 30 passed; not applicable: antenna, levels, faults, record

The record check is not applicable in a run with ``--record``, so no run compared its figures with release 2.1's.
In every run the lock (3 of 3), ``rebuilt`` (4 of 4), size, design, structure, placement, grid, crossings, frozen
(3 of 3), electrical, parasitics, corners, slack (48 of 48), equiv, lvs, exceptions, clocks, constrained, sdc,
macros, bench (16 of 16), routing, coverage, power, rtl, gatesim (24 of 24), drc, ir and mutants passed, and the
goals 7 of 7 (base) and 8 of 8 (final revision).

===============================  ====================  ====================  ====================  ====================
Figure (sign-off)                1.1 GHz base          1.1 GHz final         1.2 GHz base          1.2 GHz final
===============================  ====================  ====================  ====================  ====================
setup WNS at SS, TNS             +27.0 ps, 0           +31.5 ps, 0           +14.5 ps, 0           +23.7 ps, 0
hold WNS at FF                   +5.9 ps               +6.5 ps               +6.0 ps               +6.4 ps
cell area, um2 (without spares)  6,306.7 (6,234.3)     6,572.2 (6,499.8)     6,323.0 (6,250.6)     6,584.5 (6,512.1)
power at TT, mW (standard        44.02 (8.69)          44.92 (9.60)          44.82 (9.50)          45.86 (10.54)
cells)
static drop, worst rail          0.87%                 0.88%                 1.02%                 0.88%
port skew, clk_core at SS        36.0 ps               36.5 ps               37.8 ps               35.5 ps
cycles per tile, latency         16, 41.23             16, 42.24             16, 41.96             16, 42.85
synthesized cells                29,139                31,030                29,397                31,199
===============================  ====================  ====================  ====================  ====================

The mutant draw and its survivors are those of releases 1.3 and 2.1, number for number: 0, 6, 14, 92, 100 and 109
in the base, 0, 6, 14, 92, 100 and 102 in the final revision. The padding register adds 4 lines and 2 branches to
the covered RTL in each revision.

The project's checks
--------------------

On the same layouts and runs, all passed: the 17 shared checks of the RTL, the bench and the kept files
(``check-kept`` 2 of 2 OK, ``check-kept-bad`` refused the moved line buffer, the reset checks, random-state resets
and random starts of both revisions, ``bench-random-bad``, the raw limit runs and mutants, the back end's unit
bench), the 12 layout checks of each base and the 13 of each final revision (scan shift through all 8 chains,
routed reset checks, SLVT share, hold buffers, routed equivalence, spare report, base layers, clock report,
floorplan and chain checks, the views and their pin access, and the four-block top). The 1.2 GHz base's top
failed first (``top_compare: miss: hold FF u_fbc_0/scan_in[5]: listed as untimed but has a path``), because the
chain of ``scan_in[5]`` now starts at a scan flip-flop; the final revision's models show no arc of ``scan_in[0]``
any more (document Port changes). With the lists of the new layouts (``grade.mk``) the grade's tops compared 1,480
(base) and 1,472 (final) port checks with no miss, and the 1.1 GHz grade's 1,472 each.

=================================  ==============  ==============  ==============  ==============
Layout check                       1.1 GHz base    1.1 GHz final   1.2 GHz base    1.2 GHz final
=================================  ==============  ==============  ==============  ==============
hold buffers (limit 1,300)         949             785             799             545
SLVT share (limit 25%)             5.8%            5.8%            10.5%           10.0%
utilization with spares and taps   47.1%           49.1%           47.2%           49.2%
=================================  ==============  ==============  ==============  ==============

Left unchecked: ``make release``, whose release bars and clean build were not run; hold correlation and the scan
link report, which are not among the project's checks; and the record comparison with release 2.1's figures.

