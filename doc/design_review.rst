Design review
=============

The plan was reviewed before design work, by reading the requirements and the plan and working concrete cases
through them. A second set of cases came later from a reading of the plan alone. Every case that held is listed
below with the fix that went into the specification, and the bench run, assertion or flow check that covers it. The
bench runs are named by their ``+test`` argument.

First review
------------

====  ===========================================================  ========  ===============================================  ===========================
Case  Failing case                                                 Severity  Fix, or reason for none                          Covered by
====  ===========================================================  ========  ===============================================  ===========================
R1    At W = 512 the reader started a band while line 7 was still  high      The reader starts a band only after its last     runs ``widths`` (W = 8,
      being written into macro 3, so 32 reads met writes on a                sample is written, then one tile every 16        16, 24, 512) and
      single-port macro.                                                     cycles; the set is free 7 cycles before the      ``workload``; assertion
                                                                             writer returns.                                  in ``tile_asm``
R2    With raw tiles at full rate, tile n+1's header was written   high      The header is the first word of the packer's     run ``workload`` (raw and
      to staging before tile n's fifth payload word.                         own stream, ahead of a three-word queue.         coded tiles, bit exact,
                                                                                                                              latency figure)
R3    48% for the base and 52% for the final revision cannot both  high      Utilization counts standard cells and taps       floorplan check script on
      hold if the macros count as used area.                                 over the core area not covered by macros.        the placed layout
R4    ``rst_core_n`` alone dropped ``m_axis_tvalid`` between       high      Each pin resets its own domain at once and the   runs ``reset_core``,
      fabric edges and left the packet without ``tlast``.                    other through a synchronizer; ``axis_out``       ``reset_fabric``,
                                                                             completes an open packet with padding beats.     ``reset_both``
R5    Pin channels of 6 um and the staging macros left rows        medium    Narrow channels carry wires only, under hard     sign-off's early tap check
      without taps and a staging macro's pins facing the other.              blockages; the staging macros stand back to      and the floorplan check
                                                                             back, the eastern one mirrored.                  script
R6    ``m_axis_tlast`` and the previous orders had no reset, so    medium    Both take the reset; a stripe's first tile       four-state reset check;
      the first tile after reset could differ from the model.                uses the start order 3.                          runs ``reset_both``,
                                                                                                                              ``config``
R7    A 512-wide stripe followed by a 384-wide one stalls the      medium    None in the structure, since the sets turn over  run ``narrowing``
      writer for about 256 cycles.                                           by band; the interface note states the bound
                                                                             2 (W1 - W2).
R8    The fakeram Liberty's own clock power added to the macro     medium    The flow and sign-off read a copy of each        the Liberty copy script;
      power that the specification gives.                                    fakeram Liberty without internal power.          sign-off power report
R9    The coder read orders that the next tile had already         low       The coder latches its own copy of the ten        run ``orders``
      replaced.                                                              orders with the header.
R10   With fallback disabled a tile can pass 1,024 bits, past the  low       Placement by the offset modulo 128; the header   run ``fallback`` (with
      10-bit offset.                                                         size field has 11 bits. With ten orders no       fallback disabled, up to
                                                                             tile found passes 789 bits.                      789 bits)
R11   The size limit of 100,000 cells lets synthesis run to        low       None: the limit is a ceiling against a runaway   run records of the cell
      150,000 cells before it fails.                                         synthesis; the size target is met with           count per ``N_ORDERS``
                                                                             ``N_ORDERS``.
====  ===========================================================  ========  ===============================================  ===========================

Second review
-------------

====  ===========================================================  ========  ===============================================  ===========================
Case  Failing case                                                 Severity  Fix, or reason for none                          Covered by
====  ===========================================================  ========  ===============================================  ===========================
S1    Clearing the crossing FIFO's pointers asynchronously on      high      Each side clears its pointer on its own clock    run ``reset_core`` (no
      ``rst_core_n`` could show a false non-empty state to the               edge, only while it sees the other side in       false beat with
      fabric side, which would send a stale beat.                            reset; the fabric side reads nothing while a     ``m_axis_tready`` at 1)
                                                                             core reset is seen.
S2    Reloading the previous orders at a stripe boundary corrupts  high      No reload: a tile that starts a stripe carries   runs ``workload`` and
      either the old stripe's last tile or the new one's first.              a flag, and ``band_stats`` uses the start order  ``config`` (stripes back to
                                                                             3 for it.                                        back)
S3    A fabric-only reset cleared ``pix_ready`` through an         medium    ``pix_ready`` falls through its D input one      run ``reset_fabric``
      asynchronous clear, late in the cycle and outside timing.              cycle before the synchronized reset clears the   (``pix_ready`` only moves
                                                                             other core registers.                            on ``clk_core`` edges)
S4    After a fabric-only reset the codec goes on mid-stripe with  medium    Sample beats are discarded up to the next        run ``reset_fabric``
      no agreed restart point.                                               ``pix_first``; the configuration survives a
                                                                             fabric-only reset.
====  ===========================================================  ========  ===============================================  ===========================

Review of the final revision
----------------------------

The final revision's sections of the interface note and the specification were reviewed against the requirements.
The codes, the ladder, the windows and the costs were recomputed for every u from 0 to 4092, and the candidates that
can win were found by an exact search over the counts of coefficient values in each band. The size bounds, the
pipeline and the start and reset cases were worked through step by step. The six cases below held, and the other
cases showed no fault.

====  ===========================================================  ========  ===============================================  ===========================
Case  Failing case                                                 Severity  Fix, or reason for none                          Covered by
====  ===========================================================  ========  ===============================================  ===========================
F1    The previous candidates only reached 0 to 22, so window      medium    The ladder ends at Golomb-Rice order 11: 22      model self-test (ladder,
      base 18 and candidate 27 were never evaluated, base 16 and             candidates, b = min(max(p - 5, 0), 12), and no   windows, dropped orders);
      exponential-Golomb orders 10 to 15 never won, and 8 of the             exponential-Golomb order above 9. A window       coverage and mutants of the
      28 exponent units never changed an output.                             spans six orders.                                final sign-off
F2    The sections gave base 18 as the only unused one. In bands   low       The interface note lists candidates 19 and 21    model self-test (round
      with u at most 2046, exponential-Golomb order 9 and                    as never chosen in every band but the HH bands   trips counted by band);
      Golomb-Rice order 11 never win either.                                 2, 5 and 8, which use them.                      coverage of the final
                                                                                                                              sign-off
F3    Band 9 of the last code cycle at Golomb-Rice k = 5 and       medium    The specification now says that the coder's      final bench runs
      u = 40 (7 bits): its second stage at c46 read the next                 first stage registers each lane's k and code     ``orders``, ``mixed``,
      tile's order from the copy taken at c45 and gave 6 bits.               bit with the value. The RTL already did, and a   ``workload``; mutants of
                                                                             copy that reads the copy register fails every    the final sign-off
                                                                             bench run.
F4    The interface note gave S <= 1,472 bits and the              low       S <= 1,280 bits (10 payload beats, 11-beat       model worst-case search
      specification 1,280, so a bench could accept a coded packet            packets) is given once, as the bound that        (1,094 bits); final bench
      of 11 or 12 payload beats.                                             verification checks. The 11-bit size field and   runs ``fallback``,
                                                                             the 13-word reserve stay as margin.              ``fallback_final``
F5    The start window began at order 1, so a flat first tile      low       Start and reset candidate 5 (exponential-Golomb  model self-test (flat
      (all samples 512) coded to 142 bits in 2 payload beats,                order 2), whose window is 0 to 9. The tile       tiles, window ends, start);
      against 75 bits in the base revision.                                  codes to 80 bits.                                final bench runs
                                                                                                                              ``config``, ``reset_core``,
                                                                                                                              ``reset_both``
F6    The sections fixed N = 10 (clamp 18, seven orders) without   low       The final revision fixes N = 10. ``N_ORDERS``    model self-test (windows);
      saying whether ``N_ORDERS`` stays a parameter.                         stays a parameter of the base revision, and the  elaboration of the final
                                                                             final sources refuse any other value.            sources in synthesis
====  ===========================================================  ========  ===============================================  ===========================

Review of the spare cells and the metal-only ECO
------------------------------------------------

Before release 1.2 the plan for the spare cell array and the metal-only ECO stage (specification, sections Spare
cells and Metal-only ECO stage) was reviewed against the requirements by a reviewer who had no part in it. The plan
and a first build of the spare stage were worked through six given cases: a fix far from any spare group, a fix
that needs a flop on ``clk_core`` or ``clk_fabric``, a fix that breaks hold at FF, a spare that the repair or the
clock tree resized or moved, a spare in a scan chain, and a tie cell shared by many spares. The review ran sign-off's
early check on the placed layout and one layout session on a copy of the spare stage's database to show its
findings. The nine cases below held; each row gives the fix that went into the flow or the specification, and the
check or run that covers it. Cases E5 and E6 have no fix in this release and stand as open items in the release
notes.

====  ===========================================================  ========  ===============================================  ===========================
Case  Failing case                                                 Severity  Fix, or reason for none                          Covered by
====  ===========================================================  ========  ===============================================  ===========================
E1    A fix that needs a flop on clk_core or clk_fabric: the       high      Every input of a spare is tied, the clock and    make spare-report;
      spare flops' CLK pins were on no net, since only signal                reset included. The spare check fails on any     sign-off's early check in
      pins were tied, and sign-off's early check found 68                    input that is on no net.                         CI
      register clock pins without a clock.
E2    A taken flop whose RESETN stays on the group's tie low is    high      A change list names the flop's clock and its     make metal-eco-bad
      held in reset by the flop's preset, and its domain was set             reset (one of the design's resets, or the
      by its clock alone.                                                    group's tie high for none); the stage refuses a
                                                                             taken flop whose CLK is on a tie or whose
                                                                             RESETN is on the tie low.
E3    A tie cell shared by many spares: the database refuses to    high      The stage clears the flag of the tie net for     11_metal_eco on
      take a pin off a don't-touch net, so an edit that clears               each disconnection and sets it again. Only the   changes/scan_out.txt; make
      only the spare's own flag stops.                                       pins that a line names leave the tie; every      spare-report
                                                                             other input of a taken spare stays tied.
E4    A fix far from any spare group: the whole array reaches      medium    The reach target holds for the array; the spare  make spare-report
      every cell within 21.8 um, but the first list takes six                check also reports the reach of the free         (free-spare reach column)
      AND2 cells near the scan ports, and the nearest free AND2              spares. AND3 with C tied high and AO21 with B
      then lies 47.8 um (base) and 39.3 um (final) from some                 tied low serve as AND2, and both still reach
      cells.                                                                 every cell within 21.8 um.
E5    A fix that breaks hold at FF: a group holds one delay cell   medium    None in the array, which is held to its area     11_metal_eco timing gate
      and one BUFx4, about 35 ps at FF, while the pixel inputs               share. The stage makes no repair of its own and  (fails on any miss)
      and macro inputs needed about 150 ps of hold padding in the            fails on any hold miss; a list names delay and
      layout.                                                                buffer spares of neighbouring groups, and a fix
                                                                             that needs more takes new base layers.
E6    A spare in a scan chain: a flop taken by a change list       low       None in this release: no list takes a flop. A    listed as open in the
      stays off the chains, since the stitching and the chain                register added by a later list is not scanned    release notes
      check skip every spare.                                                unless that list wires the group's AO22 as its
                                                                             scan mux; the chain check would not report it.
E7    A spare that the repair or the clock tree resized or moved:  medium    Spares are FIRM and don't-touch, their tie nets  make spare-report and make
      nothing compared the spares after the flow with their                  don't-touch. The spare check compares every      spare-report-final
      places from the spare stage.                                           spare's master, place and orientation with the
                                                                             spare stage's DEF.
E8    The base-layer comparison copied a check that sign-off       medium    Sign-off's frozen check (placement and base      sign-off frozen check of
      makes, and the metal-only ECO had no sign-off configuration            layers against the ECO round's DEF) stands in    fbc and fbc_final_eco; make
      with a [frozen] table.                                                 signoff/fbc.toml and, for the final revision,    base-layers, make
                                                                             in signoff/fbc_final_eco.toml, since             base-layers-final
                                                                             signoff/fbc_final.toml's table holds the
                                                                             drop-in. The project's base-layer check
                                                                             compares only the GDS layers below the first
                                                                             metal.
E9    The interface note (Test) still said that scan_out shows     low       Its Test section and the integration notes give  make reset-check-routed;
      the end of its chain once the chains are stitched, in                  the gated scan_out; the reset check judges       make reset-check-scan-bad
      functional mode too.                                                   scan_out as 0 after reset.
====  ===========================================================  ========  ===============================================  ===========================


Review of the raw decision change
---------------------------------

Before release 1.3 the plan of the raw decision's change lists was reviewed against the requirements by a reviewer
who had no part in it. The plan ties the input of the size comparison that says the seven low bits of S are not
all zero to a spare group's tie-high net, in each revision, so that the same gates compute S >= 640. The reviewer
worked the given cases through the plan on copies of the ECO round's and the metal-ECO layouts of both revisions
(timing sessions at SS and FF, a SAT proof of the raw bit's and the size register's next-state cones cut at the
registers, equivalence jobs and four-state bench runs) and reported the faults below. Each row gives the fix and the
check or run that covers it.

====  ===========================================================  ========  ===============================================  ===========================
Case  Failing case                                                 Severity  Fix, or reason for none                          Covered by
====  ===========================================================  ========  ===============================================  ===========================
G1    The model, the final bench's limit tiles and the model's     high      The model, both benches, the model's self-test   runs ``fallback_final``
      self-test still sent a 640-bit tile coded, so the final                and the back end's unit bench take S >= 640.     and ``raw_edge``; model
      bench's ``fallback_final`` failed on the changed RTL with 7                                                             self-test
      errors (header size 640, raw 0 expected).
G2    No run of the base bench built a tile of exactly 640 bits:   medium    New run ``raw_edge`` (seed 13): tiles of 639,    run ``raw_edge``; make
      all 11 runs passed on release 1.2's ``band_stats`` too, so             640 and 641 coded bits with fallback disabled    bench-raw-bad and
      a mutant back to ``>`` would survive.                                  and enabled, and changes of fallback between     bench-raw-bad-final
                                                                             stripes of such tiles with the stripe before
                                                                             still in flight. ``fallback_final`` makes the
                                                                             same changes in the final revision.
G3    The final revision's routed proof ended without an answer    medium    The routed proofs take the reference             make
      (exit 2, no relation between the registers) once the list              synthesis's stages of the current RTL as         equivalence-routed-final
      had changed the comparison, so it could not stand for the              hints; the final revision's proof then passes.
      change.
====  ===========================================================  ========  ===============================================  ===========================

The other cases showed no fault:

- The tap on a path with little setup slack. The tied term lies off the final revision's worst path. Through the
  changed gate the setup slack at SS went from 130.2 to 130.4 ps in the base and from 155.9 to 176.1 ps in the
  final revision, and into ``result_raw`` from 148.1 to 148.3 and 157.8 to 157.9 ps. The block's worst slack is
  unchanged (``make changed-endpoints``, the metal-only ECO stage's timing gate, sign-off).
- The fallback bit of a stripe that changes with the previous stripe's tiles in flight. ``header_attr`` is captured
  for each tile and the change touches neither it nor its capture. The reviewer's own run and ``raw_edge`` send a
  fallback-disabled 640-bit tile and a fallback-enabled one in back-to-back stripes, and each goes by its own
  stripe's bit.
- The last tile of a stripe. The size and raw stage has no notion of a stripe's end, and ``raw_edge`` sends
  one-tile stripes whose tile is first and last.
- Scan shift through ``result_raw``. The list moves no scan enable, scan input or clock pin, and shift does not use
  the D input (``make scan-shift``, the chain checks).
- Hold at FF on the new nets. The tie net is constant and the old net has no load; hold into ``result_raw`` went
  from 49.4 to 49.5 ps in the base and stayed 44.6 ps in the final revision.
- Spares far from the tap. No logic spare is taken, so the reach of the free ``AND2x2`` does not apply. The tie
  cells are 11.77 um (base) and 10.01 um (final) from the tied pins, with nets of 12.84 and 11.23 um.
- A proof that would still pass against release 1.2's RTL. The reviewer's cone proof gives S > 640 for the ECO
  round's netlists and S >= 640 for the metal-ECO ones, each refuted against the other rule, with the size
  register equal in both. The project's routed proof against release 1.2's RTL is refused with the raw bit's
  register as the one undecided compare point (``make equivalence-routed-rule-bad``, ``-final``).
- The OR3 and OR5 gates that formed the low-bit term are left driving nothing, with no input open; the electrical
  report is empty and the antenna check finds nothing. The tie-high net of the group that serves the tie now also
  feeds a logic input, and a later list can take only spare pins off a tie net.
- Testability. A stuck-at-1 fault on the tied pin and about 20 pin faults of the dead gates can no longer be
  tested; the stuck-at-0 fault of the tied pin can. The specification sets no fault coverage target, so this is
  recorded only.

Review of the 1.2 GHz grade
---------------------------

Before the grade's layouts were closed, its plan (design specification, section 1.2 GHz grade: constraints,
floorplan, clock tree, repair, threshold voltages, no RTL change) was reviewed against the requirements by a reviewer
who had no part in it. The reviewer read the constraints, the limits, the configurations, the flow settings and
scripts, the grade's first routed layouts of both revisions and a sign-off trial of the base (timing and frozen
check), and ran timing sessions of its own on copies of the routed databases. The given cases and the faults found:

====  ===========================================================  ========  ===============================================  ===========================
Case  Failing case                                                 Severity  Fix, or reason for none                          Covered by
====  ===========================================================  ========  ===============================================  ===========================
H1    The grade's base did not keep release 1.3's pins: the        high      The grade's base takes the 1.1 GHz grade's       sign-off frozen check of
      floorplan script places pins from the netlist's                        floorplan DEF by the frozen floorplan stage      ``fbc_1200`` (pins, pin
      connections, and 185 of 199 pins had moved in the new                  (die, rows, tracks, pins, blockages, macros,     order, outline) against
      netlist; the trial's frozen check failed pins and pin                  taps), as the final revision takes its base's.   release 1.3's base DEF
      order.
H2    ``pix_ready`` (case: 264 ps from the pin edge at SS          high      The pixel ready register gets a clock branch of  run record grade-1200
      against the tree's insertion) kept +7.6 ps in the base                 its own, chosen earliest at SS; the branches     (runs grade-4 to grade-7);
      trial and -2.6 ps in the final revision, against the                   may reach the 5% bar, since routing moves them   sign-off
      10 ps target. Its path is a clock-to-output, an inverter               3.6 to 5.1 ps back toward the mean; sink         ``output_setup/func/SS``
      and the port buffer, which no sizing shortens; only the                clusters of 40 within 50 um take about 3 ps off  and ``clocks`` of both
      clock can move it, and routing moved the branch 5.1 ps                 the final revision's mean insertion.             revisions
      back toward the mean. The final revision's tree was
      deeper.
H3    The plan's gap stated only the base's ``pix_ready``; the     medium    The run record and the specification give both   run record grade-1200
      final revision's release 1.3 layout misses there too                   revisions' figures.
      (-4.8 ps).
H4    The selector class named ``prev_order``, which the final     low       The class also takes ``prev_candidate``, and     make grade-classes-final
      revision calls ``prev_candidate``, and its new                         band statistics ``unit_increment``.
      ``unit_increment`` stage fell in no class.
H5    The flow settings' comment misstated release 1.3's branch    low       Corrected: 3.6 ps in both revisions of release   flow/grade_1200.tcl
      shift as 9 ps.                                                         1.3, 5.1 ps in the grade's first base.
H6    The plan and the measurement configurations cited a run      low       The run record is written.                       run record grade-1200
      record that did not exist yet.
H7    At 833 ps, 16 core cycles carry 10.67 output beats of        low       None in the design: the fabric clock is the      sign-off bench figure
      1.25 ns, and the final revision's packets reach 11 beats,              chip's. The largest tile that the model's        ``bench_tile_cycles`` of
      so a run of the longest tiles cannot keep one tile every               search found is 1,094 bits (10 beats), which     both revisions
      16 cycles.                                                             leaves 0.8 ns a tile. Recorded in the
                                                                             integration notes.
====  ===========================================================  ========  ===============================================  ===========================

The other cases showed no fault:

- The packer's offset loop: +161.5 ps in the base trial, +103.2 ps in the final revision's first layout, +54.3 and
  +50.1 ps on release 1.3's layouts at 833 ps.
- The final revision's selector: +54.1 ps on release 1.3's final layout at 833 ps and +99.3 ps on the grade's first
  final layout, with the class's names corrected (H4).
- Hold at FF with SLVT and upsizing: +4.0 ps at worst in the base trial; 687 and 722 hold buffers on the first
  layouts, against 1,300; SLVT 9.9% and 9.7%.
- The fakeram paths with their 10% derate: reads +558 ps, writes +462 ps. The worst hold at FF is at the staging
  macro's ``ce_in`` and ``we_in`` (+4.0 ps), where the typical-only view gives the hold time and the cell derate
  does not cover it, so that figure is an estimate.
- The crossing bounds: 833 ps is no looser than before. Synchronizer first stages keep +631 ps and the reset pins
  +676 ps at SS; the crossing FIFO words +405 ps; sign-off's crossings check passed.
- Clock-gate enables: +161.7 ps in the base trial and +142.3 ps in the first final layout.
- Static drop: not measured by the reviewer, who estimated 0.92% to 0.96% from release 1.3's 0.88% scaled by the
  grade's power; the sign-off runs give the figure.
- The spare array beside critical paths: the grid and groups are release 1.3's and none lies in the pixel-port
  fence; the nearest group is 7.0 um from the ``pix_ready`` path, whose slack is set by the clock and fixed cells.
- The constraints: 833, 542 and 417 ps follow the limits, the crossing and reset bounds are at 833 ps, shift mode is
  as in the 1.1 GHz grade, and the goals' figures are recomputed correctly. The placement stage still takes an
  ideal 200 ps of insertion before the tree (``flow/setup.tcl``), the 1.1 GHz grade's figure. It shapes only the
  placement stage's repair, which cannot move the port paths, so it was left as is.
