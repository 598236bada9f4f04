Krennerite-FBC verification
===========================

The block is verified at its ports. A self-checking testbench drives the pixel stream and the fabric side of
``fbc``, predicts every packet with an untimed reference model and checks the handshakes, the reset behaviour, the
throughput and the latency that the interface note (Krennerite-FBC interface) fixes. In its default build the bench
sees nothing inside the design. Concurrent assertions in the RTL check the internal rules of the specification
(Krennerite-FBC specification, Back end) in the same runs, and a failed assertion fails the run.

Reference model
---------------

The model (``tb/fbc_model_pkg.sv``) is written from the interface note alone. It has three parts:

- a framer that takes the accepted beats and applies the rules for configuration, stripes, early and late
  ``pix_last``, ``pix_first`` inside a stripe and discarded beats, and hands out each completed band's tiles
- a coder that runs the lifting, the order choice with its window and previous orders, the raw fallback and the
  packing, and gives the packet beat by beat
- a decoder that takes a received packet back to the 64 samples

Every packet that the bench takes is compared bit for bit with the coder's packet and is also decoded and compared
with the samples that were sent. The model has its own self-test (``tb/fbc_model_test.sv``) with known answers and
round trips of random tiles. The worst-case tiles of the ``fallback`` and ``backpressure`` runs are read from
``tests/cases/worst_tiles.hex``.

Bench
-----

The bench (``tb/fbc_tb.sv``) runs ``clk_core`` at 0.909 ns and ``clk_fabric`` at 1.25 ns, with the first fabric edge
at 0.317 ns, so that the phase between the clocks walks through every value in a run. Its inputs change 120 ps
after their clock edge. Its random numbers come from its own generator, so a seed gives the same stimulus in every
simulator. Each run is chosen by ``+test`` and ``+seed``, and the last line of a passing run is ``BENCH PASS``.

Every run powers up with both reset pins low from time 0, as a chip does. The plain runs release them at 30 ns. The
reset runs release them after the shortest reset (25 ns) plus up to two ``clk_core`` cycles, at a random phase, so
that the first reset starts from whatever the simulator put into the registers.

Checks in every run
~~~~~~~~~~~~~~~~~~~

- Each packet equals the model's, header and payload beats, with ``m_axis_tlast`` on the last beat only, and decodes
  back to its input samples.
- Packets arrive in tile order, and no beat arrives without a tile to send.
- Once ``m_axis_tvalid`` is high it stays high with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged until the beat
  is taken.
- ``pix_ready`` changes only on a ``clk_core`` edge or when ``rst_core_n`` falls, and the ``m_axis`` outputs only on
  a ``clk_fabric`` edge or when ``rst_fabric_n`` falls.
- No handshake output is unknown, and ``m_axis_tdata`` is known on every presented beat.
- ``pix_ready`` is low while ``rst_core_n`` is low and ``m_axis_tvalid`` is low while ``rst_fabric_n`` is low.
- After the core pin rises, ``pix_ready`` is low up to the fifth ``clk_core`` edge, since the core domain leaves
  reset on the third edge and ``core_rst_n`` one edge later. It must be high again within 11 edges of the core pin
  rising, or 17 of the fabric pin rising.
- With ``m_axis_tready`` held at 1, every header is taken at most 48 ``clk_core`` cycles after its tile's c0.
- A watchdog ends the run at 200 us.

The bench takes each tile's c0 from the reader rule of the interface note (Pixel input, Tile reader timing): the
edge A + 6 for a band's first tile, 16 edges after the previous tile's c0 otherwise, with A the edge at which the
band's last beat is taken. The latency of a tile is the time from that edge to the edge at which its header is
taken, in ``clk_core`` periods. It is measured only in runs that hold ``m_axis_tready`` at 1, because the rule gives
c0 exactly only without back-pressure.

Runs
~~~~

The design file lists twelve runs, all that sign-off allows. In the sign-off run of release 1.3 below they took
0.74 s together in Verilator.

==================  ====  ==============================================================================
Run (``+test``)     Seed  Stimulus and what it checks
==================  ====  ==============================================================================
``workload``        1     three stripes 512 wide and 24 lines tall at full rate, coded and raw tiles mixed
                          (576 tiles); ``pix_ready`` must stay high; prints ``FIGURE tile_cycles`` and
                          ``FIGURE tile_latency_cycles``; its activity gives the power figures
``widths``          2     stripes 8, 16, 24 and 512 wide at full rate, each next configuration sent inside
                          the stripe before; ``pix_ready`` must stay high; prints cycles per tile by width
``narrowing``       3     width 512 to 384 and 64 to 16; ``pix_ready`` low time inside the narrower stripe
                          against the bound 2 (W1 - W2)
``config``          4     configuration before the first stripe and replaced, flags and reserved bits
                          ignored, a configuration inside a stripe, early ``pix_last`` inside a band and on
                          a band boundary, late ``pix_last``, ``pix_first`` inside a band and on a boundary,
                          both flags on one beat, reserved beats, stripes back to back ended by the height
``fallback``        5     noise tiles sent raw, worst-case tiles coded with fallback disabled (coded sizes
                          above 768 bits, packets of 8 beats or more)
``orders``          6     band statistics that move every tile, with both fallback settings; fails if a
                          tile keeps all ten orders
``gaps``            7     random idle cycles between beats at four widths, then pairs of one-band tiles 8
                          wide whose bands end 16 to 99 ``clk_core`` edges apart, each spacing once after
                          200 idle cycles and measured from the bands' last beats
``backpressure``    8     random ``m_axis_tready``, a stall that must drop ``pix_ready`` for 100 cycles or
                          more, then long random stalls with fallback disabled
``reset_core``      9     ``rst_core_n`` with a packet open (padding up to the header's count), the
                          configuration back to its reset values, ``pix_first`` offered as the reset ends, a
                          reset with the crossing FIFO empty and ``m_axis_tready`` high, 44 resets in
                          mid-traffic, then a raw tile's packet with ``m_axis_tready`` low from its header
                          or after 1 to 4 beats, through a core reset of 25 ns and for ten ``clk_fabric``
                          edges after the pin rises; the presented beat, then only padding up to the
                          header's count with ``m_axis_tlast`` on the last, then the next tile's packet
``reset_fabric``    10    random beats and ``m_axis_tready`` for 100 to 400 cycles, then ``rst_fabric_n``
                          alone; the configuration kept and beats discarded up to ``pix_first``,
                          ``pix_first`` offered as the reset ends, then 44 resets in mid-traffic
``reset_both``      11    both pins in mid-traffic, then 44 resets of both in mid-traffic
``raw_edge``        13    tiles coded to 639, 640 and 641 bits, alone with fallback disabled and enabled,
                          then changes of fallback between stripes of such tiles (see Raw limit below)
==================  ====  ==============================================================================

In each of the 44 mid-traffic resets a band of two tiles is sent and the pins fall 22 ``clk_core`` cycles after the
first tile's c0 plus 937 ps for each earlier step. Over the 44 steps the fall moves through every phase of both
clocks and through the transfer of the tiles between them. Each reset is 25 ns plus 0 to 6 times 113 ps, and the
first beat after it, with ``pix_first``, waits on the pins as the reset ends.

Raw limit
~~~~~~~~~

From release 1.3 a tile goes raw when fallback is enabled and its coded size S is 640 bits or more. Release 1.2
sent it raw only above 640 bits. The size field of such a tile stays 640, and the raw bit becomes 1. With fallback
disabled nothing changed. The eleven earlier runs pass on either rule, because none of their tiles codes to exactly
640 bits with fallback enabled, so ``raw_edge`` was added for the limit.

The run builds its tiles by a random walk on the samples, scored with the model's coder, until a tile codes to
exactly the target size. A tile after the first of its stripe is searched from the previous orders that the tiles
before it leave. The run sends:

- each of 639, 640 and 641 bits as a stripe of one tile, first with fallback disabled and then the same samples
  with fallback enabled
- four stripes 24 samples wide and one band tall, back to back at full rate, each of three tiles of 639, 640 and
  641 bits, with fallback enabled and disabled in turn

Every change of fallback falls between two tiles of 640 or 641 bits. The configuration beat of the next stripe
comes inside the stripe before, or for the second change between the two stripes, so the new enable becomes active
with the next stripe's first beat while the three tiles of the stripe before still wait for the reader. The bench
counts those tiles at each change from the reader rule.

Besides the scoreboard, the run checks every header of these tiles against the rule. The size must be S and the raw
bit 0 with fallback disabled or S below 640, and the size 640 and the raw bit 1 otherwise. The run fails when no
tile of a target size is found, when a size with either setting of fallback occurs fewer than three times, or when
a change of fallback meets no tile of the stripe before still to be read. With seed 13 each size was sent three
times with each setting, and each of the three changes met the three tiles of the stripe before unread.

Design review findings
----------------------

The review cases and the run, assertion or flow check that covers each stand in the design review (Design review,
First review and Second review). The reset runs above are those of cases R4, R6, S1, S3 and S4.

Coverage and mutants
--------------------

Sign-off measures both on the RTL with the design file's runs. The figures below come from one sign-off run of
lock, design, bench, mutants and coverage (the checks of ``make verify``) on commit f8142e1, which passed all five. A
run of the mutants on the bench before its power-up change gave the same catches and the same six survivors.

=====================  ==========  ======================================================
Item                   Bar         Result
=====================  ==========  ======================================================
line coverage          90%         100% (644 of 644)
branch coverage        90%         100% (216 of 216)
mutants, all           26 of 30    27 of 30 caught, 1 proved equivalent, 1 set aside
mutants, control       14 of 20    17 of 20 caught
=====================  ==========  ======================================================

For release 1.3 we ran the same five checks (``signoff run signoff/fbc.toml --only
lock,design,bench,mutants,coverage``) on commit 3660471, with the twelve runs. All five passed with the figures of
the table: 644 of 644 lines, 216 of 216 branches, 27 of 30 mutants caught with 1 proved equivalent and 1 set
aside, and 17 of 20 in control logic. The draw, the verdicts and the six survivors are those of release 1.2,
mutant for mutant, which a mutant check of release 1.2's sources (commit ad623aa) in the same sign-off version
showed.

For release 2.2 the four sign-off runs ``signoff-2.2`` measured both again with the padding register and the
extended ``reset_core`` and ``gaps`` runs: 648 of 648 lines and 218 of 218 branches in the base, 710 of 710 and 232
of 232 in the final revision, at 909 ps and at 833 ps, and 27 of 30 mutants caught (17 of 20 in control logic) in
every run, with the same draw and the same six survivors in each revision as in releases 1.3 and 2.1.

Neither draw holds a mutant of the raw comparison in ``band_stats`` (``tile_raw``). The only drawn mutant of the
raw decision is number 106, the copy ``u_eg_coder.tile_raw`` stuck at 0, which the runs catch. The text of the
comparison changed, but the draw did not move onto it, and sign-off gives no way to choose a mutant. We therefore
mutated the comparison by hand in copies of ``band_stats`` and ran ``raw_edge`` and ``fallback`` on each in the
four-state simulator. ``make bench-raw-mutants`` and ``make bench-raw-mutants-final`` (``scripts/raw_mutants.py``)
now make the same 17 mutants and require the raw limit run to fail on each; both caught 17 of 17 on the sources of
commit df393f4, and the script, given ``fallback`` in place of ``raw_edge``, was seen to fail with 10 of 17:

=============================================  ==============  ==============
Mutant of ``tile_raw``                         ``raw_edge``    ``fallback``
=============================================  ==============  ==============
``>`` in place of ``>=`` (release 1.2)         failed          passed
comparison stuck at 0, stuck at 1, inverted    failed          failed
``header_attr[18]`` stuck at 0, stuck at 1     failed          failed
bit 0 of 640 inverted (641)                    failed          passed
bits 1 to 4 inverted (642 to 656)              failed          passed
bit 5, 6, 8, 9 or 10 inverted                  failed          failed
bit 7 inverted (512)                           failed          passed
=============================================  ==============  ==============

The other ten runs also passed the first mutant and the one with bit 0 inverted, which give the same rule, so
before ``raw_edge`` no run of the base saw the change of release 1.3.

Surviving mutants
~~~~~~~~~~~~~~~~~

Each survivor was worked through against the ports. None of them changes what the ports show for any input that
the interface note allows, so no bench check can catch them, and the RTL keeps them.

======  ============================================  ==========================================================
Number  Mutant                                        Why no port shows it
======  ============================================  ==========================================================
0       ``u_band_stats.tile_done`` loses its reset    ``singles_done`` is cleared by the reset, so the first
                                                      ``clk_core`` edge in reset clears ``tile_done`` too. In
                                                      that cycle ``result_valid`` is held at 0, and the result
                                                      registers that it may load are loaded again at the edge
                                                      that raises ``result_valid`` for the next tile.
6       ``read_en`` stuck at 1 in the chip enable of  The macro reads its last address in every idle cycle and
        ``u_tile_asm.g_ram[2].u_lb_ram``              its read data register follows, but the tile register
                                                      takes read p only at c3 + p, from the read issued at
                                                      c0 + p. The extra reads cost power alone.
14      ``u_fabric_reset_sync.stages[1]`` stuck at 1  The fabric domain leaves reset on the first
                                                      ``clk_fabric`` edge after the pin rises instead of the
                                                      third. The fabric pin also resets the core domain, which
                                                      leaves reset later and needs at least one band of beats
                                                      (16 beats), the reader's 6 cycles and the back end's
                                                      34 cycles before a word can reach ``out_cdc``. No beat
                                                      can be presented in those two fabric cycles. In test
                                                      mode the stages are bypassed.
92      ``u_out_stage.u_stg_ram1.access_q`` loses     ``access`` is 0 while the core domain is in reset, so the
        its reset                                     first edge in reset clears ``access_q``. The macro may
                                                      make one read in that cycle, which nothing takes, since
                                                      the read data register's enable is held at 0.
100     ``2'(entry) == kept`` inverted for entry 2    Entry 2 would lose a word pushed when two words are kept,
        in ``u_bit_packer.queue_load``                and would take the spill word on other pushes. The queue
                                                      never holds three words: only a tile's last code cycle
                                                      pushes two, a middle cycle pushes at most one while one
                                                      leaves, and four codewords of at most 23 bits cannot fill
                                                      a 128-bit word in every one of the 14 middle cycles, so at
                                                      most one word is left before the last cycle. Entry 2 is
                                                      never read.
109     ``u_fabric_reset_sync.stages[0]`` stuck at 1  As for 14, with the release on the second edge.
======  ============================================  ==========================================================

For mutant 100 we also ran all eleven runs with a monitor bound into the packer, outside the project: the queue
held at most two words, and at most 64 code bits arrived in one cycle.

The bench at 833 ps
-------------------

The 1.2 GHz grade is the same RTL, and sign-off runs the same bench on it with ``+period_ns=0.833``. In release 2.0
``reset_core`` (seed 9) and ``reset_both`` (seed 11) failed in both revisions, on the RTL and on both netlists, with
``pix_ready is high while rst_core_n is low`` at 2,192,911 and 1,965,502 ps (base) and 2,193,744 and 1,968,001 ps
(final revision). The fault was the bench's, found by reading those times: each is a rising edge of a clock whose
first edge came at 455 ps, not 417 ps. The clock process waited its first half period before the main block had
read ``+period_ns``, so it took the 909 ps default, and every ``clk_core`` edge lay 38 ps after the edges that
``clear_of_edges`` keeps pin changes 5 ps away from; a swept ``rst_core_n`` fall then met a rising edge, and the
same-edge check read ``pix_ready`` before the reset had acted. Release 2.1 reads the period when the bench's
variables are set up, before any process starts (``period_ps_given``), so the clock's first edge, the edge
arithmetic, the reset placement and the latency and rate figures all take the run's value; no stimulus or check
changed. A new clock check measures the first two rising edges of ``clk_core`` and ``clk_fabric`` and stops the run
with an error when they are not where that arithmetic puts them. On a scratch copy with release 1.3's clock process
and period settings it stopped ``reset_core`` at 833 ps with::

    BENCH ERROR at 1288 ps: the first rising edges of clk_core came at 455 and 1288 ps, not at 417 and 1250 ps

and passed at 909 ps. With the corrected bench the four failing runs pass in the four-state simulator (worst
latency 41.79 and 41.99 cycles in the base, 42.85 and 42.72 in the final revision), and sign-off's bench check
(``--only bench``) passed 16 of 16 in ``signoff/fbc_1200.toml`` and ``signoff/fbc_1200_final.toml``, at 16 cycles
per tile and a worst latency of 41.96 and 42.85 cycles (41.98 and 43.00 before), which ``--record`` wrote to
``runs/signoff.csv``. At 909 ps nothing moved: the 24 runs of both revisions printed the same ``BENCH`` lines as
release 1.3's bench in the four-state simulator, and sign-off's bench check passed 16 of 16 in
``signoff/fbc.toml`` and ``signoff/fbc_final.toml`` with 16 cycles per tile and latencies of 41.23 and 42.24 cycles.

Coverage and sign-off's mutant runs were then measured at 833 ps for the first time, by ``signoff run
signoff/fbc_1200.toml --only coverage,mutants`` and the same for ``signoff/fbc_1200_final.toml`` on commit 35c9e0f's
sources, outside the release:

=====================  =====  ========================================  ========================================
Item                   Bar    Base at 833 ps                            Final revision at 833 ps
=====================  =====  ========================================  ========================================
line coverage          90%    100% (644 of 644)                         100% (706 of 706)
branch coverage        90%    100% (216 of 216)                         100% (230 of 230)
mutants, all           85%    27 of 30 caught, 1 proved equivalent, 1   27 of 30 caught, 1 proved equivalent
                              set aside
mutants, control       70%    17 of 20 caught                           17 of 20 caught
=====================  =====  ========================================  ========================================

The survivors are the six of each revision reasoned in section Surviving mutants and in the final revision's
section, number for number: 0, 6, 14, 92, 100 and 109 in the base, 0, 6, 14, 92, 100 and 102 in the final
revision. No new test was needed. The release run gives the same checks again (``runs/release-2.1.rst``).

Project checks
--------------

Besides sign-off, the Makefile has these checks of its own. Each has a second target that feeds it a bad input and
must see it fail.

======================  ======================================================  ==============================
Target                  What it runs                                            Bad input (target)
======================  ======================================================  ==============================
``bench-random``        every bench run of the design file in the four-state    ``axis_out`` without the reset
                        simulator, with the registers of ``fbc`` drawn at       of ``packet_open``
                        random for each of three seeds before the power-up      (``bench-random-bad``)
                        reset
``bench-raw``           ``raw_edge`` in the four-state simulator, and           release 1.2's ``band_stats``,
(``-final``)            ``fallback_final`` on the final revision's sources      raw only above 640 bits
                                                                                (``bench-raw-bad``,
                                                                                ``bench-raw-bad-final``)
``reset-check``         a short four-state simulation of the RTL in which no    ``m_axis_tlast`` without its
                        control output may be unknown after reset               reset (``reset-check-bad``)
``reset-check-routed``  the same simulation on the routed netlist, with the     the routed netlist with the
                        kit's cell models                                       reset pin of the
                                                                                ``m_axis_tlast`` register tied
                                                                                high
                                                                                (``reset-check-routed-bad``)
``reset-random``        the bench's random-state resets (below) in the          ``out_stage`` without the reset
                        four-state simulator, three runs for each of four       of ``stored``
                        seeds                                                   (``reset-random-bad``)
``scan-shift``          a shift through every scan chain of the layout's        a chain list with two
                        netlist                                                 registers swapped and one lost
                                                                                (``scan-shift-bad``)
``slvt-share``          the share of SLVT cells in the layout against 25%       a limit of 1%
                                                                                (``slvt-share-bad``)
``back-end-unit``       the unit bench of the back end, ``band_stats`` to       ``eg_coder`` whose codeword
                        ``axis_out``, driven by a stub of the two tile          lacks the order's leading one
                        streams, in the four-state simulator                    (``back-end-unit-bad``)
======================  ======================================================  ==============================

``bench-random`` passed its 33 runs. ``bench-random-bad`` failed 24 of them on the ``last_on_count`` assertion of
``axis_out``, two of them also with bench errors on a padded packet. Before the bench powered up in reset, the
random start 3 of ``reset_fabric`` made ``header_not_last`` fire while the clocks ran ahead of the first reset.

``bench-raw-bad`` runs ``raw_edge`` with ``rtl-1.2/band_stats.sv`` in place of the RTL's, and
``bench-raw-bad-final`` runs ``fallback_final`` on a copy of the final sources in which the same file replaced the
base's before the patches of ``eco/`` were applied. Each passes only when its run ends in ``BENCH FAIL`` with a
header error on a 640-bit tile with fallback enabled, and prints that line. On commit dcb021a both good
targets passed, and the bad ones failed as required::

    bench-raw-bad:
    BENCH ERROR at 136567 ps: header of tile (0, 0) is 00000000000000975576588800001280, expected
        00000000000000975576588800001a80 (size 640, raw 1, orders 9755765888)
    BENCH ERROR at 187817 ps: raw_edge: tile 3 of 640 bits with fallback 1 has header size 640, raw 0
    BENCH FAIL with 21 errors

    bench-raw-bad-final:
    BENCH ERROR at 1350317 ps: header of tile (0, 0) is 000000000001d8444334444400001280, expected
        000000000001d8444334444400001a80 (size 640, raw 1, orders 4443344444, codes 0111011000)
    BENCH ERROR at 1462817 ps: tile of 640 bits with fallback enabled has header size 640, raw 0
    BENCH FAIL with 21 errors

The long lines are wrapped here. Both bad runs also failed on every payload beat of those tiles, which the model
expects raw. The other eleven runs of the base passed on release 1.2's ``band_stats`` in the same simulator.

The reset check starts from unknown in every register, pulls both pins low for 25 ns and then sends one band so
that a packet leaves the block. From the fall of the pins on, ``pix_ready``, ``m_axis_tvalid`` and ``m_axis_tlast``
must be known at every mid-cycle sample, ``pix_ready`` must be low while the core domain is in reset and
``m_axis_tvalid`` while the fabric domain is. ``m_axis_tdata`` is data, not control, so it is judged only on a
presented beat. From release 1.2 ``scan_out`` is judged too: it must be known and 0 at every sample from the fall
of the pins on, since the layout gates it with ``scan_en`` (interface note, section Test). Until release 1.1 it was
counted but not judged, because in functional mode the layout showed there the last register of each chain, an
unreset datapath register. ``reset-check-scan-bad`` runs the routed check on the ECO round's netlist, which lacks
the gates, and must fail on ``scan_out``. Each of the four seeds starts ``clk_fabric`` at another phase.

On commit 2ac1bd7 ``reset-check`` passed its four seeds on the RTL in under a second, and ``reset-check-routed``
passed them on the base's routed netlist in 7 s, the cell models included. On the netlist ``scan_out`` was unknown
in all 307 or 308 samples of each seed, and no control output in any. ``reset-check-routed-bad`` failed all four
seeds, with ``m_axis_tlast`` unknown in 185 or 186 samples. The netlist runs with zero-delay cell models, so
these runs do not check the timing of the reset release.

The final revision's own checks (``OWN_CHECKS_FINAL``) run the same recipes on its layout and sources:
``scan-shift-final``, ``reset-check-final`` on its RTL, ``reset-check-routed-final`` and ``slvt-share-final``. They
had not been run on the final layout for this note, which did not exist yet. ``reset-check-final`` passed its four
seeds on the final revision's RTL, the base's files with the four RTL patches of ``eco/`` on commit 8042eba.
Pointed at the base's files, the reset checks and the SLVT share passed (3.9% SLVT). The scan shift refused the
base's chain list, which a later clock tree run rewrote after the routed DEF, and passed all eight chains on a copy
of it dated before that DEF.

Random-state resets
~~~~~~~~~~~~~~~~~~~

The bench has three more runs, built only with ``RANDOM_STATE`` defined, that reset one pin or both from random
register contents while traffic is running. They write registers inside ``fbc`` by name, so they cannot run on a
netlist. They stay out of the design file, and sign-off's bench, gate-level runs, coverage and mutants never run
them. ``make reset-random`` runs them in the four-state simulator on the RTL, for seeds 1 to 4, and ``make
signoff`` runs that target among the project's checks. ``RESET_RANDOM_RTL`` and ``RESET_RANDOM_BENCH`` point it at
other sources, such as the final revision's.

Before the build, ``scripts/domain_registers.py`` elaborates the RTL file list with the macro and clock-gate models
and traces the clock of every register and memory, through the clock gates, to ``clk_core`` or ``clk_fabric``. It
writes an include with a task for each domain that streams random values from the bench's own generator into every
one of them. The registers that feed the other domain or are fed from it, with the later stages of their
synchronizers, form a separate crossing group. For the base revision the list holds 258 variables on ``clk_core``
(21 in the crossing group, the contents of the ten macros included) and 13 on ``clk_fabric`` (8 in the crossing
group). The 62 latches of the clock gates and two temporaries of unnamed blocks are left out.

Each run powers up from random register values, like ``bench-random``, and then makes 24 resets of 25 ns, the
shortest, at a random phase while tiles stream out with random ``m_axis_tready``. In the time step in which the pin
falls, the registers of the domain that the pin resets are drawn:

=================  ==============================================================================================
Run (``+test``)    Reset and registers drawn
=================  ==============================================================================================
``random_core``    ``rst_core_n`` alone, after one to three headers of a stripe of eight tiles have been taken,
                   with every ``clk_core`` register and macro drawn except the crossing group. After the reset
                   even steps send a stripe 512 wide under the reset configuration, odd steps a configuration
                   beat and then a stripe.
``random_fabric``  ``rst_fabric_n`` alone, 100 to 500 ``clk_core`` cycles into a stripe of 64 lines, with every
                   ``clk_fabric`` register drawn. The configuration is sent once, at the start, and must hold
                   through every reset. ``m_axis_tready`` is 1 from the fall until eight ``clk_fabric`` edges
                   after the release.
``random_both``    both pins in mid-traffic, with every register of both domains drawn, then a stripe 512
                   wide under the reset configuration
=================  ==============================================================================================

Every check of the other runs applies, so each packet must equal the model's and decode back, ``pix_ready`` and
``m_axis_tvalid`` must follow the interface note's reset table, an open packet must be padded after a core reset
alone, and no beat may leave without a tile to send. The first beat after each reset, with ``pix_first``, waits on
the pins as ``pix_ready`` rises. A run also fails unless every reset drew random values and was followed by a beat
taken at the first ``clk_core`` edge with ``pix_ready`` high, unless some reset met a packet on ``m_axis``, and, in
``random_fabric``, unless some reset met a beat offered on the pixel port.

On commit 0c929d9 ``make reset-random`` passed all 12 runs, in about 9 s of simulation and 15 s with the register
list. Each seed showed:

=================  ===========  =================  ===============  ===========  ================
Run                Packets      Resets with a      Resets with a    Beat taken   Packets closed
                   checked      packet open        beat offered     at once      by the reset
=================  ===========  =================  ===============  ===========  ================
``random_core``    816          24 of 24           7 to 10          24 of 24     24
``random_fabric``  412 to 501   19 to 24           17 to 22         24 of 24     0
``random_both``    1,560        24 of 24           7 to 10          24 of 24     0
=================  ===========  =================  ===============  ===========  ================

``reset-random-bad`` failed all 12 runs on the same commit, with beats that had no tile to send and the
``staging_bounded`` assertion of ``out_stage``.

These runs leave the following unchecked:

- The crossing group at a core reset alone. The fabric side reads the crossing FIFO until it sees the reset, and the
  interface note lets it send the words that had crossed by then. Drawn at random, those words go out corrupt. In a
  trial with the group drawn, ``random_core`` failed for seeds 1 to 3 on beats that were neither data nor padding
  and on the ``last_on_count`` assertion of ``axis_out``. A random value there stands for a corrupted word, which
  no reset can mend, so the group keeps its values.
- The ``clk_core`` registers at a fabric reset alone, because the core domain carries traffic until it sees the
  reset and must keep its configuration.
- The latches of the clock gates, and any register that the elaboration misses. The width of each listed variable
  is checked against the simulator's, but nothing checks the list for completeness.
- Random contents before the fall. The draw and the fall share one time step, so a register with an asynchronous
  reset keeps a random value only where that reset is missing, and a random state never acts on the running
  domain.
- The bad copy fails already after the power-up, which starts from random values as in ``bench-random``. It shows
  that the runs can fail, not that a draw at one pin finds a fault that the power-up start misses.

Final revision
--------------

The final revision is verified by the same bench, patched. ``eco/fbc_model_pkg.sv.patch`` gives the model the
Golomb-Rice code, the ladder of 22 candidates and the code bits, ``eco/fbc_model_test.sv.patch`` adds the matching
self-test cases and the worst-case size search, and ``eco/fbc_tb.sv.patch`` changes the bench. ``make
final-source`` applies them, and ``design_final.json`` names the patched copy.

Every packet is still compared bit for bit with the final model and decoded by the model's decoder. The patched
bench also decodes it with a decoder of its own, written from the interface note, which reads Golomb-Rice bands
with the 8-zero escape and the code bits, refuses an exponential-Golomb order above 9, a Golomb-Rice order above 11
and a coded size outside 64 to 1,280 bits, and must give back the samples. A scratch copy whose decoder counted
past 8 zeros failed 41 tiles of the ``escape`` run. The design file keeps the base's runs other than ``raw_edge``,
with three changes:

==================  =============================================================================================
Run (``+test``)     What changes for the final revision
==================  =============================================================================================
``escape``          new: tiles of spikes and 2 x 2 checkerboards of 0 and 1023, whose largest coefficients escape,
                    then ladder tiles that choose Golomb-Rice orders 4 to 8 with an escape in each lane
``mixed``           new, in place of ``orders``: the same swing of tile contents, with stripes in place of the
                    checkerboard, and at least one tile whose header carries both codes, then ladder tiles that
                    take every band to candidates 17 to 21
``fallback_final``  new, in place of ``fallback``: the base run, then single tiles built to S = 639, 640, 641 and
                    642 bits, each sent with fallback disabled and enabled, and from release 1.3 the four
                    stripes of ``raw_edge`` with their changes of fallback
==================  =============================================================================================

Sign-off allows twelve runs, so ``orders`` and ``fallback`` live on inside ``mixed`` and ``fallback_final``, and
``raw_edge`` lives on there too: the single tiles of 639 to 642 bits already cover its first part. The
base's checkerboard made ``orders`` fail its own check for six of eight seeds under the final code, because a
checkerboard's HH1 band and a flat tile's zeros both take Golomb-Rice order 0 and no candidate moves between them.
That is a fact of the code, not a fault, and the final bench swings through stripes instead.

Ladder tiles steer one band's candidate from tile to tile. Each carries a single band with every other coefficient
at 0, and its DC is chosen to bring the samples into range. A random walk on the band's values, scored with the
model's code lengths, makes the band choose a target candidate from its previous one. In ``mixed`` each band
climbs from the start candidate through 9 and 13 to 17 and then moves among 17 to 21. In ``escape`` bands 0 to 2
first choose exponential-Golomb order k - 1 and then Golomb-Rice order k (4 to 8, order 8 in band 2 only) with one
coefficient of at least 8 x 2^k in lane 0, 1, 2 or 3, so the winning candidate sits in window slot 6 and in the
next tile in slot 5. Both runs count the model's candidates of the received coded tiles and fail when a target
that the walk reaches was not chosen. These stripes run with fallback disabled, so every header carries its size.

They were added for two survivors of the final revision's mutant draw. Mutant 15 turns the constant 21 into 17 in
the code bit of band 4, and no tile had chosen candidate 17 in band 4. Mutant 16 shortens the escape of a
Golomb-Rice candidate of even order by one bit in lane 2 and slot 6, and no winning band had an escape there.

With seed 12 ``escape`` chose each of Golomb-Rice orders 4 to 7 with an escape in slot 6 three times in every lane,
and order 8 once in every lane. With seed 6 ``mixed`` chose candidate 17 in every band (3 tiles in band 4), 19 in
bands 2 and 5 alone and 21 in bands 2, 5 and 8 alone:

=====  ====  ====  ====  ====  ====
Band   17    18    19    20    21
=====  ====  ====  ====  ====  ====
0-1    2     3     0     3     0
2, 5   2     1     2     1     2
3      2     3     0     3     0
4      3     2     0     3     0
6-7    1     4     0     2     0
8      1     1     0     2     3
9      2     75    0     17    0
=====  ====  ====  ====  ====  ====

Band 9 is the DC, which every ladder tile sets. The simulator ran the patched bench on the final RTL, where all 12
runs passed in 2.2 s together, and on the netlist of the mutant draw, where all 12 passed with no mutant on.
Mutant 15 failed ``mixed`` with 12 errors (code bits 0111101111 expected, band 4 received as 1) and mutant 16
failed ``escape`` with 21 errors (a header of 156 bits for a tile of 157). ``escape`` and ``mixed`` also passed with
seeds 1 to 5, 7, 13, 21, 99 and 1234. The four-state simulator did not run them.

``signoff run signoff/fbc_final.toml --only design,bench`` on the patch set of commit 6833bb6 passed all twelve
runs, with ``tile_cycles`` 16.00 and ``tile_latency_cycles`` 42.24, one cycle over the base's 41.23 as the
specification's table expects. In ``escape`` 88 coefficients escaped, 24 of them below 2048, up to u = 4092. In
``mixed`` 61 of 93 coded tiles carried both codes, and every band was seen in both. In ``fallback_final`` each
built tile went raw exactly when S > 640 with fallback enabled, the rule of release 1.2. From release 1.3 the
run expects raw at S = 640 too, and its tile of 641 bits that the base's code would keep coded must code in 639
bits or fewer under the base's lengths (538 with seed 5). The random-state resets passed all 12 runs on the
final sources (``make reset-random-final``), and their bad copy was refused.

The final sign-off draws its own mutants from the patched RTL. Before the ladder tiles it caught 25 of 30 in the
whole design, one short of the bar, with mutants 15 and 16 among the survivors. With them the run final-route
(commit 6e32d92) caught 27 of 30, and 17 of 20 in control logic. The survivors other than 15 and 16 are the base's
mutants 0, 6, 14, 92 and 100 under the numbers 0, 6, 14, 92 and 102, for the reasons given above, and one new one:

======  ============================================  ==========================================================
Number  Mutant                                        Why no port shows it
======  ============================================  ==========================================================
100     ``s2_cycle != 4'd15`` stuck at 1 in the       The shared band sums then also load in the cycle of the
        enable of ``u_band_stats.u_band_gate``        single-coefficient bands. Band 5's sum is taken by the
                                                      selector at that same edge, before it is overwritten, and
                                                      band 0 of the next tile starts its sum afresh, so the
                                                      extra value is never read.
======  ============================================  ==========================================================

Coverage of the final RTL reached 100% of its lines and branches in the same run.

Release 1.2's final draw, from a mutant check of the patched sources of commit ad623aa, has no mutant of
``tile_raw`` either. It caught 27 of 30, with 1 proved equivalent, and 17 of 20 in control logic, with the six
survivors above. For release 1.3 the 17 hand-made mutants of the comparison listed for the base each failed
``fallback_final`` on the final sources in the four-state simulator (``make bench-raw-mutants-final``). The
patched bench passed its twelve runs in the same simulator, alone and from three random starts each
(``bench-random-final``, 36 runs). In the release run of release 1.3 (``runs/release-1.3.rst``) sign-off's checks of
the final revision passed: its bench with the twelve runs, 100% of lines and branches, and the mutants with 27 of
30 caught and 17 of 20 in control logic, the survivors being the six above. Four earlier runs of these checks by
themselves, beside other sign-off runs, were stopped before their bench check finished.

The final revision leaves these unchecked:

- A tile that the final code keeps coded but the base's would send raw was not built. A search stalled 2 to 4 bits
  short of it. The opposite case is in ``fallback_final``.
- The sizes near 640 bits come from the model's coder. The header and the bench's own decoder check them against
  each other, but nothing computes S independently.
- The unit bench of the back end (``tests/unit/back_end_tb.sv``) has no final counterpart. Its stub drives the
  coder stream at the base's cycle and knows only exponential-Golomb.
- No band chose Golomb-Rice orders 1 to 3 with an escape, because a scratch trial of the ladder's walk found no
  such tile. The same trial found none for the bands of four coefficients or one, so the escape lengths of each
  lane are reached through bands 0 to 2 alone, and only in window slots 5 and 6.

Equivalence
-----------

Every netlist of both revisions is proved equal to its RTL by a make target of its own. The job proves every output
and every input pin of the ten macros from any power-up state of the netlist, with the registers free rather than
paired one to one. Where the chains are stitched, ``scan_en`` is held at 0, and the scan shift simulation covers
shifting. The placed netlist leaves ``scan_out`` out, since it still shows the chains; the routed netlists keep it
and prove it equal to the RTL's 0, since the metal-only ECO gates it with ``scan_en``, and
``equivalence-routed-bad`` shows the proof refusing the ECO round's netlist, which lacks the gates, at
``scan_out``. Only exit code 0 is a pass.

==========================  =========================================================  ============================
Target (base)               Netlist                                                    Final revision
==========================  =========================================================  ============================
``equivalence-synth``       synthesized, ``build/synth/fbc.v``                         ``equivalence-synth-final``
``equivalence-place``       after global placement and chain stitching,                ``equivalence-place-final``
                            ``build/flow/5_stitched.v``
``equivalence-routed``      after the metal-only ECO, ``build/final/fbc.v``            ``equivalence-routed-final``
==========================  =========================================================  ============================

``make equivalence`` runs the first two, and CI runs it. The routed targets stand in ``equivalence_routed.mk`` and
run outside CI, because CI's flow ends at global placement. The routed netlist needs a proof of its own, because the
clock trees, the hold and repair buffers and the resizing come after placement. In release 1.0 they took the base
from 30,960 placed cells to 34,850 routed ones, 3,199 of them hold buffers, and the final revision from 32,842 to
35,510, with fill and tap cells left out of both counts.

Band statistics points on random cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off compares the routed netlist, which it writes from the routed DEF, twice. Its ``equiv`` check compares it
with the synthesized netlist, and any undecided point fails there. Its ``rtl`` check compares it with the RTL, where
an undecided point rests on 64 random runs of 20,000 cycles instead and a note says so. We read both checks from
the sign-off runs of release 1.0 (commit 6719a35 built in a clean clone). The release runs of the same layouts gave
the same figures.

=========  ===========================================  ====================================================
Revision   ``equiv`` (routed against synthesized)       ``rtl`` (routed against RTL)
=========  ===========================================  ====================================================
base       10,531 of 10,531 registers proved            10,563 of 10,597 registers proved, 34 points on
                                                        random cycles with 0 differences, and the note below
final      10,895 of 10,895 registers proved            10,895 of 10,895 registers proved, no such note
=========  ===========================================  ====================================================

The base revision's note, wrapped here::

    not a full proof: 34 of 32664 compare points rest on 20000 random cycles (u_band_stats.band_sum[0][0],
    u_band_stats.band_sum[1][0], u_band_stats.band_sum[2][0] and 31 more)

The note names three of the points, and the run's list of unproved points (``build/signoff/full/rtl/points.txt``)
gives all 34. All are registers of ``u_band_stats``:

- bit 0 of ``band_sum`` for each of the ten orders (10 points)
- in each of the four lanes, bit 3 of ``lane_exponent`` for orders 5 to 9 and bit 2 for order 9 (24 points), whose
  D pins are tied low in the routed netlist

The project's proofs cover these points in full. Since they do not pair registers, they cover them through the
outputs and macro pins that the registers reach, and not one next-state function at a time. The checker reported no
open compare point in any run, and it does not fall back on random cycles. For the base, ``equivalence-routed``
proves the routed netlist equal to the RTL directly. ``equivalence-synth`` also proves the synthesized netlist equal
to the RTL, and with the ``equiv`` check above this covers every register of the routed netlist a second way. The
final revision has no point on random cycles, and its three targets pass as well.

=============================  =======================================  ======  ==============  ============
Target                         Run                                      Exit    Compare points  Checker time
=============================  =======================================  ======  ==============  ============
``equivalence-synth``          CI, clean clone of 5615a17               0       1,203           12 s
``equivalence-place``          CI, clean clone of 5615a17               0       1,195           12 s
``equivalence-routed``         release 1.0 routed netlist               0       1,195           12 s
``equivalence-synth-final``    build folder, 2026-12-25                 0       1,206           13 s
``equivalence-place-final``    build folder, 2026-12-25                 0       1,198           13 s
``equivalence-routed-final``   release 1.0 routed netlist               0       1,198           14 s
=============================  =======================================  ======  ==============  ============

Every netlist in this table is the same file, byte for byte, as the one that release 1.0 built, and every RTL file
and job script the same as at 6719a35. Commit 5615a17 adds only documents to 6719a35. The build folder's runs are
those of ``make equivalence-final`` at 20:19 UTC on 2026-12-25. For the routed targets we copied the release's
``build/final/fbc.v`` and ``build/final-rev/fbc.v`` to a scratch folder and ran them from the working copy at
90a5777, with the netlist and the synthesis stages given on the command line. The two routed targets took 13 s
and 16 s in all, the reference included.

To see the routed target fail, we changed the AND gate that drives ``band_sum[0][0]`` in a copy of the base's routed
netlist into an OR gate. ``equivalence-routed`` refused it with exit code 1 after 67 s and a difference at
``m_axis_tdata[48]``.

CI does not run the routed targets. ``make signoff`` and ``make release`` run both among the project's checks, so
every released layout is proved.

Release 1.1 lays both revisions out again from the clock tree on. Its sign-off runs give the same picture: the
base revision's ``rtl`` check again leaves the same 34 of 32,664 compare points on 20,000 random cycles, with no
difference, and the final revision's proves every point. In run release-1.1 ``equivalence-routed`` and
``equivalence-routed-final`` proved both routed netlists equal to the RTL with exit code 0, among the project's
checks of ``make release`` (``runs/release-1.1.rst``).

Spare cells and the metal-only ECO
----------------------------------

Release 1.2 adds these checks of the spare cell array and the metal-only ECO stage (specification, sections Spare
cells and Metal-only ECO stage). Each was seen to fail on its bad input.

============================  ====================================================  ==============================
Target                        What it checks                                        Bad input (target)
============================  ====================================================  ==============================
``spare-report``              the spares of the metal-ECO layout: every group       all xor2 spares but one
(``-final``)                  holds the mix, every input is on a net, the places    removed
                              and masters equal the spare stage's, the area lies    (``spare-report-bad``)
                              between 1% and 3% of the standard cells, and every
                              cell lies within 25 um of a spare of each function
``base-layers`` (``-final``)  an XOR of every GDS layer below the first metal of    one cell moved by a site, one
                              the ECO round's layout and the metal-ECO layout       INVx1 made an INVxp67
                                                                                    (``base-layers-bad``)
``metal-eco-bad``             the stage refuses a change list that takes a flop     a list that leaves the flop's
                              and leaves it in reset                                RESETN on its tie low
``check-floorplan-final``     each chain traced from ``scan_out`` through its gate  the gate of ``scan_out[0]``
(``check-floorplan-frozen``)  to ``scan_in``; the gate's other input must come      without its ``scan_en`` input
                              from ``scan_en``                                      (``check-floorplan-scan-bad``)
============================  ====================================================  ==============================

Sign-off's frozen check compares the cells, their places and the fill of each revision's metal-ECO layout with its
ECO round's layout (``signoff/fbc.toml``, ``signoff/fbc_final_eco.toml``), so the project's base-layer check
compares only the drawn layers of the two GDS files. The metal-only ECO stage itself fails on any timing or
electrical miss of the changed layout, on a line of the list that it cannot read, and on a spare that is not free.

Continuous integration
----------------------

``make ci`` runs ``verify`` (the bench, coverage and mutants in one sign-off run), ``bench-random``, the final
revision's ``bench-random-final`` (which also shows that its patches apply), and the synthesis, equivalence, early
sign-off and floorplan steps, and ends with the count of passed and failed steps.

The sign-off run of ``verify`` took 21 minutes of wall time with 4 jobs on commit f8142e1, and 20 minutes 40
seconds through ``make verify`` on commit afb17ce, on a machine shared with other work. In the second run the three
simulation models of sign-off were built one after another: the bench in 5 minutes, the mutant bench in 5 and the
coverage bench in 6. The runs and the mutant proofs took the last 5 minutes. One run of all three saves about
3 minutes against three runs, since the bench, coverage and mutants alone took 6, 6.5 and 11 minutes.
``bench-random`` takes about 9 s.

From release 2.1 ``make ci`` runs ``verify`` in the background with 8 jobs, beside the other steps one after
another, and prints its log after theirs; the steps are those above. On a clean clone of commit 35c9e0f with an
empty ``HOME`` CI gave 10 passed, 0 failed in 12.5 minutes, beside two sign-off runs of coverage and mutants of the
1.2 GHz grade. Its ``verify`` run took 746 s, 329 s of them to the end of the bench; the other nine steps were done
after about 8 minutes. On a clean clone of commit d44cef4, with the same sources and Makefile and no other run on
the machine, CI gave 10 passed, 0 failed in 10.3 minutes, ``verify`` ending its mutants at 614 s.

Known weaknesses
----------------

- The six survivors above stay. Mutants 14 and 109 show that the release of the fabric domain on the third edge
  is not checked at all, because no stimulus can place a word on ``m_axis`` that early.
- Sign-off's draw holds no mutant of the raw comparison in ``band_stats``, in release 1.2 or 1.3. The hand-made
  mutants of Coverage and mutants stand in for it (``make bench-raw-mutants``, ``-final``), among the project's
  checks of a release but not in CI.
- The third word of the packer's queue is never used (see mutant 100). This is a finding against the RTL, which
  this note does not change.
- In the runs of the design file the resets of one pin do not start from arbitrary register contents. The power-up
  reset of both pins does, and the fabric pin alone starts from a state that random beats have made. The core pin
  alone and both pins later in a run start from states of mid-traffic. The random-state runs cover the rest, on the
  RTL alone and without the crossing group at a core reset alone, and CI does not run them.
- The bench derives c0 from the reader rule and cannot see it, so a reader that starts late and a back end that is
  correspondingly faster would give the same latency figure.
- ``tile_cycles`` is judged only through ``pix_ready`` staying high and the latency bound. The per-width rates of
  ``widths`` are printed, not judged.
- The sign-off run of ``verify`` takes most of CI's time. With the steps one after another CI took 19 to 29
  minutes; with ``verify`` in the background it took 12.5 minutes on a clean clone of commit 35c9e0f beside other
  sign-off runs and 10.3 minutes on one of commit d44cef4 alone. A slower machine could still push it past 20.
- The unit bench of the back end (``tests/unit/back_end_tb.sv``) runs by ``make back-end-unit`` among a release's
  checks, on the base revision's RTL only, and CI does not run it. The model's self-test has no make target.
- Until release 1.1, ``scan_out`` was unknown on the layout netlist after reset in functional mode. Release 1.2
  gates it with ``scan_en`` by the metal-only ECO, and the reset check and the routed proof now judge it.
- A Verilator build of the RTL that starts every register at a random value stops at time 0 on the ``fifo_bound``
  assertion of ``tile_asm``, before any reset has acted. Sign-off's bench starts from zeros and its gate-level runs
  have no assertions, and the four-state runs from random starts pass, so no check fails on it. It was seen while
  testing the final bench and was not looked into.
- ``reset-check-routed-bad`` finds the ``m_axis_tlast`` register by the name that synthesis gives it. A renamed
  register makes the bad target fail, not pass, but it then has to be mended.
