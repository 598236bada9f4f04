Raw tiles at 640 bits
=====================

Release 1.3 changes the raw rule of both revisions: with fallback enabled a tile goes raw when its coded size S is
at least 640 bits, where release 1.2 sent a tile of exactly 640 bits coded. The change is made on release 1.2's base
layers by the metal-only ECO stage, from committed change lists, and this record gives the tap, what the lists
took, the timing at the changed endpoints and the proofs. The release run itself is recorded in
``runs/release-1.3.rst``. The runs below were made in one build folder from commits 2495ec1 to df393f4, on the same
layouts, and are called run ``eco-1.3``.

The change
----------

In ``band_stats`` the size register loads ``tile_raw ? 640 : S`` and the raw bit loads ``tile_raw`` when a tile is
done. The RTL changes one comparison, ``coded_size > RAW_SIZE`` to ``coded_size >= RAW_SIZE``. For S = 640 the
size register loads 640 either way, so only ``result_raw`` changes its next-state function, and every other
register keeps its own.

Synthesis fused the comparison with the adder that forms S. In both revisions one gate input carries the term that
separates S = 640 from the larger sizes with the same high bits: an OR3 gate, fed by an OR5 and the adder's low
sum bits, that is 1 when any of S's seven low bits is 1. Tied to 1, the same gates compute S >= 640. That needs no
spare gate, adds no delay to any path and puts no new net into timing, so we took it over a spare-gate OR of the
old decision with an equality term, which would have needed an 11-input compare and a place on the raw bit's input.

==========  ==========================  =============================  ==================================
Revision    Tied pin                    Term (driver, net)             Change list
==========  ==========================  =============================  ==================================
base        ``_36514_/A2`` (AO32x1)     ``_36509_`` OR3, ``_16003_``   ``changes/raw_at_640.txt``
final       ``_38459_/B`` (NAND2x1)     ``_38458_`` OR3, ``_16422_``   ``changes/raw_at_640_final.txt``
==========  ==========================  =============================  ==================================

The tie was first proved on the synthesized netlists. Each netlist with its pin tied was proved equal to the
changed RTL by the project's equivalence job (base 34 s, final 63 s). The final revision's tied netlist had first
been run against a stale copy of the final sources that still held release 1.2's rule, and was refused there
(not equivalent, exit 1).

The format of the change lists gained one line, ``tie <place> high|low``: the place leaves its net for the tie net
of that level in the nearest spare group. The stage now reads several lists in order, ``changes/scan_out.txt`` and
then the raw list of the revision.

Spares
------

No spare cell was taken. Each tie connects one more pin to a group's tie-high net, whose spare flops keep their set
pins on it (``11_metal_eco.changes``)::

    tie _36514_/A2 _16003_ to spare_c6_r1_hi of spare_c6_r1_tiehi 11.77 um away
    tie _38459_/B _16422_ to spare_c7_r1_hi of spare_c7_r1_tiehi 10.01 um away

After both lists every function of the mix stays as free as after the first list (``make spare-report``,
``make spare-report-final``): the nearest free spare of each function lies within these distances of every placed
standard cell.

==========  ==============  ==============
Function    Base (um)       Final (um)
==========  ==============  ==============
inv         20.87           20.87
buf         21.22           21.11
delay       21.46           21.46
nand2       20.66           20.66
nor2        21.41           21.41
and2        47.76           39.28
or2         21.14           21.14
and3        21.73           21.73
or3         21.57           21.46
ao21        20.87           20.76
xor2        21.14           21.14
ao22        21.11           21.11
flop        20.06           20.06
==========  ==============  ==============

Timing at the changed endpoints
-------------------------------

``make changed-endpoints`` and ``make changed-endpoints-final`` time the metal-ECO layout on extracted wires at SS
(setup) and FF (hold) and give the worst path through each changed gate and into the raw bit and the size
registers, with the routed length of the moved nets. "Before" is release 1.2's layout, rebuilt in this folder from
the same ECO round with ``changes/scan_out.txt`` alone; its views equal release 1.2's committed views byte for byte.

=======================================  ==========  ==========  ==========  ==========
Item                                     Base 1.2    Base 1.3    Final 1.2   Final 1.3
=======================================  ==========  ==========  ==========  ==========
setup through the tied gate              +130.2 ps   +130.4 ps   +155.9 ps   +176.1 ps
hold through the tied gate               +68.3 ps    +69.0 ps    +80.0 ps    +80.0 ps
setup into ``result_raw``                +148.1 ps   +148.3 ps   +157.8 ps   +157.9 ps
hold into ``result_raw``                 +49.4 ps    +49.5 ps    +44.6 ps    +44.6 ps
setup through the OR3                    +161.9 ps   none        +155.9 ps   none
tie net (routed length)                  2.45 um     12.84 um    2.36 um     11.23 um
old term net (routed length)             1.54 um     0.00 um     1.02 um     0.00 um
=======================================  ==========  ==========  ==========  ==========

The worst setup path through the tied gate starts at ``single_min[1][1]`` (base) and ``single_min[3][2]``
(final) and ends at a size register; the raw bit's worst setup path starts at the same registers and its hold path
at ``tile_done``. The final revision's block setup slack of +22.2 ps lies on another path. The stage's own timing
gate found 0 timing and 0 electrical violations in both revisions, with the block's worst slacks unchanged (base
+31.8 ps setup, +7.0 ps hold; final +20.7 and +7.2 ps in the layout timer).

Proofs
------

=====================================================  ======================================================
Proof                                                  Result
=====================================================  ======================================================
``make equivalence-routed`` (base, changed RTL)        equivalent
``make equivalence-routed-final``                      equivalent
``make equivalence-routed-rule-bad``                   refused against release 1.2's RTL (exit 2); the one
                                                       compare point left undecided is ``result_raw``
``make equivalence-routed-rule-bad-final``             the same, ``result_raw``
sign-off ``equiv`` and ``rtl``, both revisions         passed (partial sign-off runs with the timing group)
=====================================================  ======================================================

The routed proofs first took the base-layer synthesis's stages as hints, as in release 1.2. The base revision's
proof passed so, but the final revision's ended with exit 2 ("no relation between the registers was found"). The
same netlist with the tie taken off again passed against release 1.2's RTL, and the reviewer's runs found the same
on the stage's own netlist (``11_metal_eco.v``) and a pass for the ECO round's netlist against release 1.2's RTL. With the stages of the reference synthesis of the changed RTL
(``build/synth-ref-final``) as hints the final revision's proof passed, so the routed proofs now take those. The
refusals against release 1.2's RTL keep the base-layer stages, which pair the registers one by one and leave
exactly the raw bit's register undecided; the check reads that point from the job's report and the reference
netlist, and was seen to refuse a job that passed.

Sign-off reads the reference synthesis as its synthesized netlist, so its ``equiv`` proves the metal-ECO netlist
equal to a synthesis of the changed RTL and its ``rtl`` check proves it against the changed RTL. Both passed in
partial runs on this build (``--only timing,equiv,rtl,frozen,structure,crossings``, 13 of 13 checks each), with
setup +33.0 ps and hold +6.8 ps in the base and +22.2 and +4.9 ps in the final revision, as in release 1.2.

Base layers
-----------

Sign-off's frozen check held both metal-ECO layouts to their ECO round's DEF (placement and base layers, 2 of 2
items) in the same partial runs. ``make check-kept`` compared the synthesized netlists and floorplan DEFs with
release 1.0's digests and the ECO round's DEFs with the new digests of release 1.2 (``runs/release-1.2.sha256``);
``make check-kept-bad`` refused the base's ECO-round DEF with one cell moved by a site. The digests were taken in
this build, whose layout stages and base-layer sources are those of commit 9c4dae4; its rebuild of release 1.2's
metal-ECO layout gave views equal to release 1.2's committed ones byte for byte, which ties these DEFs to
release 1.2. The GDS comparison below the first metal is in the release record.

Bench
-----

The model and the benches take the new rule, and the run ``raw_edge`` (seed 13) was added to the base bench; its
final counterpart extends ``fallback_final`` (``doc/verification.rst``). ``make bench-raw-bad`` and ``make
bench-raw-bad-final`` run these on release 1.2's ``band_stats`` and were seen to fail on a 640-bit tile with
fallback enabled::

    BENCH ERROR at 187817 ps: raw_edge: tile 3 of 640 bits with fallback 1 has header size 640, raw 0
    BENCH FAIL with 21 errors
    bench-raw-bad: release 1.2's raw rule was refused

The bench's diff from release 1.2, by file:

===============================  ==========================================================================
File                             Change
===============================  ==========================================================================
``tb/fbc_model_pkg.sv``          the raw rule, ``total >= RAW_BITS`` (one line)
``tb/fbc_tb.sv``                 the run ``raw_edge``: tiles coded to 639, 640 and 641 bits with fallback
                                 disabled and enabled, and changes of fallback between stripes of such tiles
``eco/fbc_tb.sv.patch``          the final bench's limit tiles and their raw rule, and the stripe changes in
                                 ``fallback_final``
``eco/fbc_model_test.sv.patch``  the model self-test's expected raw bit at 639, 640 and 641 bits
``design.json``                  the run ``+test=raw_edge +seed=13``; every other run and seed as released
``tests/unit/back_end_tb.sv``    the unit bench's raw rule (not run by any target)
===============================  ==========================================================================

Four-block top
--------------

Release 1.2 left ``make top-timing`` failing on the base's ``m_axis_tdata[79]`` hold at FF, 4.56 ps more slack at
the top than at sign-off against a tolerance of 4 ps. Run ``top-trace-1.3`` (``runs/top-trace-1.3.rst``) took the
difference apart on the base's release 1.3 layout, which gave the same figures: 2.68 ps came from the views'
parasitics, which the layout tool's own extraction made heavier on the port's output net (9.36 against 8.66 fF),
1.92 ps from the block's clock pin wire, which a model can only show as a pin load and an ideal edge, and less than
0.1 ps from the model writer's timer and the tables. The views now take sign-off's extraction (commit 98b4874), and
with the models renewed (a20e049) both revisions compare 1,472 port checks with 0 misses, in this build and in run
release-1.3. The tolerance stays at 4 ps; the largest excess left is 3.34 ps (``pix_valid`` setup at SS).

Not done
--------

- The tied input's stuck-at-1 fault and the faults of the dead OR3 and OR5 gates can no longer be tested. No
  fault-coverage figure was measured.
- The four-state simulator's reset and scan checks, the base-layer GDS check and the full sign-off runs were run in
  the release run only.
