Krennerite-FBC specification
============================

Krennerite-FBC compresses reconstructed reference frames losslessly on their way to DRAM. It takes four 10-bit
samples per ``clk_core`` cycle, assembles 8x8 tiles in line-buffer SRAMs, splits each tile into ten subbands with a
three-level integer Haar lifting, picks an exponential-Golomb order for each band, packs the codewords and sends one
AXI4-Stream packet per tile on ``clk_fabric``. The chip carries four instances, one per codec write port. What is
seen at the ports is fixed in the interface note (Krennerite-FBC interface). This note covers the inside: units,
pipeline, memories, clocks and resets, test, floorplan and power.

The block is built flat, as one level named ``fbc``, in ASAP7 at 1.1 GHz.

Units
-----

Every unit is one module in its own file. Macros, clock gates and synchronizers sit behind wrappers.

==============  ==========================================================================================
Module          Function
==============  ==========================================================================================
``fbc``         top: instances, reset generation, scan ports
``tile_asm``    pixel capture, configuration, stripe framing, line-buffer writer and tile reader, admission
``lb_ram``      wrapper of one ``fakeram_256x64`` line-buffer macro (eight instances)
``haar_xform``  three 2D lifting levels on a whole tile, one register stage per level
``tile_buf``    three slots of 64 samples and 64 coefficients; feeds the statistics and the coder streams
``band_stats``  code lengths for ``N_ORDERS`` orders per coefficient, per-band sums, order choice, size, raw
``eg_coder``    four codewords (value, length) per cycle, or four raw samples
``bit_packer``  running bit offset, shift and merge into 128-bit words, header first, three-word queue
``out_stage``   staging FIFO over two macros with a bypass, admission credits
``stg_ram``     wrapper of one ``fakeram_256x128`` staging macro (two instances)
``out_cdc``     asynchronous FIFO, 8 words of 129 bits, Gray pointers
``axis_out``    fabric-side register slice, packet completion after a core reset
``clock_gate``  wrapper of the kit's integrated clock gate
``sync_cell``   two-flop synchronizer
``reset_sync``  reset synchronizer, asynchronous assertion, release after three edges, test bypass
==============  ==========================================================================================

The sizing parameter ``N_ORDERS`` (orders evaluated in parallel) is a parameter of ``fbc`` and ``band_stats``. The
window base for N orders is b = min(max(p - floor(N/2), 0), 16 - N), which gives the interface note's rule for N = 10.

We set ``N_ORDERS`` to 10 after the first synthesis. The plan expected about 1,000 cells per order and 50,000 placed
cells at 8 orders, but synthesis gave 27,255 cells at 6 orders and 29,159 at 10, about 480 cells per order, so even
the largest accepted value stays well short of the plan's size. We take 10, the value nearest the planned size, and
correct the planned size to the measured one instead of padding the logic. The counts per value are in the run
records.

Tile streams
~~~~~~~~~~~~

``tile_buf`` hands each tile to the back end as two streams, 16 cycles each, on a fixed schedule from the tile's first
line-buffer read c0. Cycle t (0 to 15) of either stream carries the coefficients 4t to 4t+3 of the tile in coding
order (band order, raster order within a band), lane l in bits 12l+11 to 12l, 12 bits signed. So cycles 0 to 11 carry
HL1, LH1 and HH1, cycles 12 to 14 carry HL2, LH2 and HH2, and cycle 15 carries HL3, LH3, HH3 and LL3.

==================  =====  ==================================================================================
Signal              Width  Meaning
==================  =====  ==================================================================================
``stats_valid``     1      statistics stream, cycles c8 to c23
``stats_first``     1      first cycle of the statistics stream (c8)
``stats_coef``      48     four coefficients
``stats_attr``      20     tile attributes, held from c8 to c23: first tile of stripe (19), fallback
                           enable (18), plane (17:16), band_row (15:6), tile_col (5:0)
``code_valid``      1      coder stream, cycles c28 to c43
``code_first``      1      first cycle of the coder stream (c28)
``code_coef``       48     four coefficients, as above
``code_sample``     40     four samples, samples 4t to 4t+3 of the tile in raster order, lane l in bits
                           10l+9 to 10l
==================  =====  ==================================================================================

Admission is a handshake between ``tile_asm`` and ``out_stage``. ``out_stage`` drives ``admit_ok`` from a register.
``tile_asm`` issues a tile's c0 only in a cycle in which ``admit_ok`` is 1 and then pulses ``tile_admit`` with
``admit_fallback_en``, the tile's fallback enable. Two c0 edges are always at least 16 cycles apart.

Front end
~~~~~~~~~

``tile_asm``, ``haar_xform`` and ``tile_buf`` form the front end, and ``tile_asm`` holds the eight ``lb_ram``
instances. A cycle cN starts at edge cN, and a register loaded at that edge shows its value during cycle cN. The edge
c0 is the one at which the first read address of a tile enters the registers beside the four macros of its set.
``tile_asm`` issues c0 only if ``admit_ok`` was 1 in the cycle before it, and holds ``tile_admit`` high during
cycle c0 alone.

The front end's boundary signals are all in the ``clk_core`` domain. The six ``pix_`` ports are those of the
interface note, and the stream signals are those of the table above.

=======================  ================================  =====  ==========================================================
Signal                   From, to                          Width  Meaning
=======================  ================================  =====  ==========================================================
``clk``                  all three                         1      ``clk_core``
``rst_n``                all three                         1      ``core_rst_n``
``config_rst_n``         ``tile_asm``                      1      clears the pending and active configuration
``fabric_reset_seen``    ``tile_asm``                      1      holds ``pix_ready`` low
``scan_en``              all three                         1      test enable of the clock gates
``admit_ok``             ``out_stage`` to ``tile_asm``     1      the staging buffer has room for one more tile
``tile_admit``           ``tile_asm`` to ``out_stage``     1      high in cycle c0 of every tile
``admit_fallback_en``    ``tile_asm`` to ``out_stage``     1      the tile's fallback enable, valid with ``tile_admit``
``tile_valid``           ``tile_asm`` to ``haar_xform``    1      high in cycle c6, when ``tile_samples`` is complete
``tile_samples``         ``tile_asm`` to ``haar_xform``    640    sample x[r][c] in bits 10(8r+c)+9 to 10(8r+c), held from
                         and ``tile_buf``                         c6 to c18
``tile_attr``            ``tile_asm`` to ``tile_buf``      20     attributes as in ``stats_attr``, held from c0 to c15
``coef_valid``           ``haar_xform`` to ``tile_buf``    1      high in cycle c7
``coef``                 ``haar_xform`` to ``tile_buf``    768    coefficient k in coding order in bits 12k+11 to 12k, 12 bits
                                                                  signed. Coefficients 0 to 47 are held from c7, 48 to 59
                                                                  from c8 and 60 to 63 from c9, each for 16 cycles
=======================  ================================  =====  ==========================================================

The following rules of the front end are not fixed elsewhere:

* Every ``pix_`` input is registered as it arrives, and a copy of ``pix_ready`` is registered at the same edge to tell
  taken beats from offered ones. Framing (configuration, stripe state, line and band counters) works on the captured
  beat, so the beat that completes a band is known one cycle after its edge A, whatever the writer is doing.
* Sample beats that are written enter a write FIFO of four entries, each with its set, macro, word and a band-start
  flag. Configuration beats, reserved beats and discarded sample beats never enter it. A band dropped by ``pix_last``
  or ``pix_first`` leaves its set to the next band, which simply writes it again.
* ``pix_ready`` is loaded with 1 only if ``fabric_reset_seen`` is 0 and the FIFO, after this cycle's push and pop,
  can still take the beat that the present ``pix_ready`` may let in and one more. Later pops are not counted on, so
  the FIFO never overflows. At full rate it holds at most one entry.
* The writer takes one entry a cycle and waits only on a band-start entry whose set the reader still holds. A band's
  last beat has at most three entries ahead of it, so it enters its macro's request register by A + 5, before the
  first read at A + 6.
* A band descriptor (width, plane, fallback enable, band_row) is queued at A + 1, in a queue of two. The head band
  may start when the queue holds two bands, or one whose last beat was taken at least five cycles before. A tile is
  issued when its band may start, the last c0 is at least 16 edges back and ``admit_ok`` is 1.
* The set is released at edge c3 of the band's last tile, A + 2W - 7 without back-pressure, so the writer's first
  request to it enters the request registers at c4 or later. At a fixed width that first request comes at A + 2W + 3
  at the earliest.
* The first-of-stripe flag is set for band_row 0 and tile_col 0, which is always the first tile of a stripe.
* The read data registers in ``lb_ram`` load at c2 to c5, and read p goes into a quarter of the tile register at
  c3 + p, so the tile is complete at c6.

Each transform level works on 2x2 blocks, a and b on the upper line and c and d below them. Every output is formed as
one sum over the four values, with the low bits that the row lifts drop (p, the low bit of a + b, and q, that of
c + d) put back, which leaves one carry chain per level and equals the lifting of the interface note exactly:

* LL = (a + b + c + d - p - q) >> 2
* LH = (a + b - c - d - p + q) / 2
* HL = (a - b + c - d) >>> 1
* HH = a - b - c + d

The stage registers keep LL at 10 bits, HL and LH at 11 and HH at 12.

The statistics stream reads the transform's stage registers directly, row t at c8 + t. They hold a tile until the
next tile's levels arrive, at c23, c24 and c25 at the earliest. A slot of ``tile_buf`` is written once, at c10, with
the 64 samples and the 64 coefficients at their band widths (724 bits). The coder stream reads it at c28 to c43,
five cycles after the statistics stream's last row, and the same slot is written again at c58 at the earliest.

Back end
~~~~~~~~

``band_stats``, ``eg_coder``, ``bit_packer``, ``out_stage`` with its two ``stg_ram`` instances, ``out_cdc`` and
``axis_out`` form the back end. They count cycles as the front end does, and each register below loads at the edge
given. Everything runs on ``clk_core`` under ``core_rst_n``, except the read side of ``out_cdc`` and ``axis_out``,
which run on ``clk_fabric``.

==========  ====================================================================================================
Edge        Registers loaded
==========  ====================================================================================================
c9 to c24   length units of ``band_stats``: floor(log2((u >> k) + 1)) of four coefficients for each order k
c10 to c25  band sums
c14 to c25  order and smallest sum of bands 0 to 5, at c14, c18, c22, c23, c24 and c25
c26         orders and smallest sums of bands 6 to 9
c27         tile size and raw decision, with ``result_valid`` high in c27
c28         the coder's copy of the orders, the raw flag and the header fields
c29 to c44  codeword values m = u + 2^k, or raw samples
c30 to c45  codeword lengths
c31 to c46  running offset and the end of each codeword in the current word
c32 to c47  codewords placed in the packer's window
c33         header word into the packer's output queue
c34 to c48  payload words into the output queue
c34         header into ``out_cdc`` through the bypass, when the queue holds nothing older
==========  ====================================================================================================

The header beat is taken on ``m_axis`` three to four ``clk_fabric`` periods after it enters ``out_cdc``. At full rate
it can wait one more cycle behind the previous tile's last two words. Our runs measured at most 41.2 ``clk_core``
cycles from c0 to the header beat.

The units settle the following points, which the rest of this note leaves open.

==============  ================================================================================================
Unit            Decision
==============  ================================================================================================
``band_stats``  The window bases of the next statistics cycle are looked up one cycle ahead, from the cycle
                counter and the previous orders. The first-of-stripe flag then only chooses between the shifted
                and the unshifted coefficient. This needs ``stats_attr`` held through the whole statistics stream
                (c8 to c23), as ``tile_buf`` holds it.
``band_stats``  A band sum for order k = b + j starts at n (b + j + 1) for a band of n coefficients and adds
                2 floor(log2((u >> k) + 1)) per coefficient. The sums of bands 0 to 5 never pass 368, so they
                take 9 bits. Those of bands 6 to 9 take 5.
``band_stats``  Bands 0 to 5 end in different cycles and take turns in one set of ``N_ORDERS`` sums, which the
                selector reads in the cycle after the band's last coefficient. Bands 6 to 9 end together and have
                a set each.
``band_stats``  One selector serves bands 0 to 5, and one each serves bands 6 to 9. A selector compares every
                pair of sums at once and takes b + j through its one-hot result.
``band_stats``  The tile size is the running size of bands 0 to 5 plus the smallest sums of bands 6 to 9. It is
                formed in c26 and registered with the raw decision (S >= 640 with fallback enabled) at c27.
``eg_coder``    The coder copies the orders at c28 rather than at c27. The last code cycle (c43) is coded at
                c44, and by then the next tile's result has been out since c43.
``eg_coder``    The length is L = 2 floor(log2 m) - k + 1. A raw tile gives its sample as the value and 10 as
                the length.
``bit_packer``  The running offset is kept modulo 128, in 7 bits, since placement needs no more. The carry out
                of the sum marks a completed word.
``bit_packer``  The window holds the current word and the 91 bits that four codewords can reach past it. A
                codeword that ends at position e of the current word has its least significant bit at window bit
                219 - e.
``bit_packer``  The header enters the queue with the merge of code cycle 0, which never completes a payload
                word. The last code cycle can complete a word and leave a partial one, so it pushes two. The
                queue gives one word per cycle to ``out_stage``, which always takes it.
``out_stage``   A word takes the bypass only when the staging FIFO is empty, no staging read is on its way and
                ``out_cdc`` has room. Otherwise it is written to the macro that bit 0 of the write pointer selects.
``out_stage``   A staging read is issued only if the level of ``out_cdc`` plus the reads in flight is below 8.
                Its request loads in ``stg_ram`` at the next edge, the macro reads at the one after, the read data
                register loads at the third and ``out_cdc`` at the fourth.
``out_stage``   The macros hold no last bit. It is rebuilt for every word sent to ``out_cdc`` from the header's
                size, which gives ceil(size / 128) payload beats.
``out_stage``   Each admitted tile reserves its worst-case packet (6 or 13 words) until its last word leaves the
                packer. ``admit_ok`` is 1 when the stored words, the reserved words and 13 more fit in 512. The
                next tile counts as 13, because its fallback enable is not known before it is admitted. The sums
                are a cycle old, which is safe as c0 edges are at least 16 cycles apart. At most four tiles are
                in flight.
``out_cdc``     ``write_level`` is registered. It counts a write at once and a read a few cycles late, so it
                never shows less than the FIFO holds. Each word sits behind its own clock gate.
``axis_out``    One register slice. It counts a packet's payload beats from its header so that it can pad the
                packet after a core reset. A packet open when ``core_reset_seen`` is seen is padded to its last
                beat, and ``axis_out`` reads nothing from ``out_cdc`` until that beat is loaded, however long
                ``m_axis_tready`` stays low.
``sync_cell``   No reset. Both flops of every bit load on each edge.
==============  ================================================================================================

Concurrent assertions check the packer's queue, the count of tiles in flight, the staging depth, the fill of
``out_cdc`` and the packet framing in ``axis_out``.

Resets in detail
~~~~~~~~~~~~~~~~

The top makes the five resets of the table in Clocks and resets as follows.

=======================  =========================================================================================
Signal                   Made by
=======================  =========================================================================================
``config_rst_n``         ``u_core_reset_sync`` from ``rst_core_n``
``fabric_rst_n``         ``u_fabric_reset_sync`` from ``rst_fabric_n``
``fabric_reset_seen``    ``rst_fabric_n`` through ``u_sync_fabric_reset`` on ``clk_core``, inverted
``core_rst_n``           a register cleared by ``config_rst_n`` that follows the crossed fabric pin two cycles later
``core_reset_seen``      ``rst_core_n`` through ``u_sync_core_reset`` on ``clk_fabric``, inverted
=======================  =========================================================================================

In scan mode the two reset synchronizers pass their pins straight through, and ``core_rst_n`` follows
``rst_core_n`` alone.

``core_rst_n`` clears the control registers of every ``clk_core`` unit, and ``config_rst_n`` the configuration in
``tile_asm``. ``fabric_rst_n`` clears ``axis_out`` and sets the read side's hold flag in ``out_cdc``. The pointers of
``out_cdc``, the ``sync_cell`` flops and the register behind ``u_sync_fabric_reset`` take no reset.

The read side of ``out_cdc`` is held while the fabric domain is in reset or ``core_reset_seen`` is 1. While held it
reads nothing and clears its pointer at every ``clk_fabric`` edge. The hold flag crosses to ``clk_core`` through
``u_out_cdc/u_sync_read_hold``. The write side clears its pointer at a ``clk_core`` edge while ``core_rst_n`` is 0
and the hold is seen, so the read side is never reading when the write pointer drops to 0. From ``rst_core_n``
falling, the hold is set within four ``clk_fabric`` edges (5.0 ns), seen in ``clk_core`` within three edges
(2.7 ns), the write pointer is cleared at the next edge (0.9 ns) and its synchronized copy is 0 within three
``clk_fabric`` edges (3.8 ns). That is 12.4 ns, well inside the 25 ns minimum, so both pointers and their
synchronized copies are 0 before either side leaves reset.

* ``rst_core_n`` alone: ``core_rst_n`` falls at once and ``pix_ready`` with it. Within three ``clk_fabric`` edges
  ``core_reset_seen`` rises. ``axis_out`` then takes nothing more from ``out_cdc``, keeps its presented beat until
  it is taken and pads an open packet up to its header's beat count. The padding goes on after
  ``core_reset_seen`` falls, and ``axis_out`` reads ``out_cdc`` again only once the last padding beat is loaded,
  so the new tiles' words wait in ``out_cdc`` and the staging buffer behind a slow receiver. Words that the fabric
  side has read from the crossing FIFO before it sees the reset are still sent, and a packet whose header is among
  them is padded like any open packet. The core domain's configuration leaves reset on the third ``clk_core`` edge
  after the pin rises and the rest of the core domain on the fourth, and the hold clears one ``clk_fabric`` edge
  after ``core_reset_seen`` falls.
* ``rst_fabric_n`` alone: ``axis_out`` is cleared at once and the read side holds. ``fabric_reset_seen`` rises
  within three ``clk_core`` edges, at the next edge ``pix_ready`` falls, and ``core_rst_n`` follows one edge
  later. The
  configuration survives. The fabric domain leaves reset on the third ``clk_fabric`` edge after the pin
  rises, and the core domain one cycle after ``fabric_reset_seen`` falls.
* Both together: as for ``rst_core_n`` alone, but ``axis_out`` is cleared, so no packet is padded.

Pipeline and latency
--------------------

Cycle numbers count from a tile's first line-buffer read (c0). The table gives the edges at which the RTL loads each
step's registers, from the Front end and Back end sections.

=============  ==============================================================================
Edges          Step
=============  ==============================================================================
c0 to c3       read addresses into the request registers of the four macros of one set
c2 to c5       read data registered beside the macros, tile complete in c6
c7 to c9       Haar levels 1, 2 and 3
c8 to c23      statistics stream, four coefficients a cycle, level-1 bands first
c9 to c25      length units and band sums
c14 to c26     each band's order, 3 cycles after its last coefficient at the latest
c27            tile size and raw decision
c28            the coder's copy of the orders and header fields
c28 to c43     coder stream
c29 to c47     codewords, lengths, running offset and placement in the packer's window
c33            header word into the packer's output queue
c34            header into ``out_cdc`` through the bypass
c35 to c41     pointer synchronization and fabric-side read, three to four ``clk_fabric`` cycles
c42 at most    header beat taken on ``m_axis``
=============  ==============================================================================

That is about 42 of the 48 cycles that the codec's write scheduler reserves, which leaves 6 cycles of margin. The
margin must not fall below 4 cycles. A store-and-forward output stage would wait for the last payload word (c48) and
miss the bound, so the output stage forwards each word as soon as it is written. The bench measures the latency of
every tile at the ports, as the verification note describes.

Each band's order is chosen at most 3 cycles after its last coefficient, at least 10 cycles before the same band of
the next tile enters the statistics. The coder copies the ten orders with the header fields, because ``band_stats``
overwrites its registers with the next tile's choices while this tile is still being coded. A tile that is the first
of its stripe carries a flag, and ``band_stats`` then uses the start value 3 as that tile's previous order, band by
band. The registers are never reloaded at a stripe boundary, since a reload would have to fall between the old tile's
coder copy (c28) and the new tile's first band (the old tile's c24), an empty window.

The packer adds four code lengths to a running offset each cycle. Placement needs only the offset modulo 128, so the
offset is kept in 7 bits and a coded tile of more than 1,024 bits (possible with fallback disabled) wraps without
harm. This is the loop that cannot be retimed: four 5-bit lengths from registers, one adder and the offset register.
The header is the first word of the packer's own output stream, so it can never overtake the previous tile's last
payload word. A queue of three words sits in front of the staging write port.

Memories
--------

=====================  =====  ============  =================================================================
Macro                  Count  Wrapper       Use
=====================  =====  ============  =================================================================
``fakeram_256x64``     8      ``lb_ram``    line buffers: set A in macros 0 to 3, set B in macros 4 to 7
``fakeram_256x128``    2      ``stg_ram``   staging FIFO of 512 words, even words in macro 0, odd in macro 1
=====================  =====  ============  =================================================================

Macro m of a set holds band lines m (words 0 to 127) and m+4 (words 128 to 255), four samples in bits 39 to 0 of each
word, bits 63 to 40 written as 0. A 512-sample line takes 128 words. A tile takes two words from each of the eight
lines, so its 16 words come in four reads of the set's four macros: line m words 2t and 2t+1 in c0 and c1, line m+4
in c2 and c3, for tile column t.

The writer fills one set while the reader drains the other. For a stripe width of W samples the writer fills a set in
2W cycles. The reader starts 6 cycles after the band's last beat is taken (edge A) and issues its last tile's first
read 2W - 16 cycles later, so the set is released at edge A + 2W - 7. The writer's first request to that set comes at
A + 2W + 3 at the earliest, so the writer never waits at a fixed width, down to W = 8.

The staging FIFO is single-ported per macro. A write wins over a read of the same macro, and the read retries in the
next cycle. Words of one tile are consecutive.

The fakeram models are typical-only, with 218 ps clock-to-output, 50 ps setup and 50 ps hold. Every path through them
carries a 10% derate, and every figure that rests on them is an estimate. The flow and sign-off read a build-time
copy of each fakeram Liberty without its internal power groups, so that the specification's macro power (3 mW for a
line-buffer macro, 5 mW for a staging macro) is each macro's whole dynamic power. Simulation uses the project's own
models of both macros, because the kit's model ORs a write into the old word.

Clocks and resets
-----------------

``clk_core`` has one tree from its pin in the middle of the south edge, ``clk_fabric`` a small one in the east. The
pixel ports are timed from the clock pin's edge, so the tree's insertion delay lies inside their budget (see Timing
budgets).

Each reset pin goes through a ``reset_sync`` in its own domain (asynchronous assertion, release on the third edge)
and through a ``sync_cell`` chain into the other domain. The resets inside the block are:

=======================  ===========  ===============================================================================
Reset                    Domain       Source and use
=======================  ===========  ===============================================================================
``core_rst_n``           clk_core     ``rst_core_n``, or the fabric pin one cycle after it has crossed; all core
                                      control registers
``config_rst_n``         clk_core     ``rst_core_n`` alone; the active and pending configuration
``fabric_reset_seen``    clk_core     the fabric pin, crossed; drives ``pix_ready`` low through its D input one
                                      cycle before ``core_rst_n`` clears the other core registers
``fabric_rst_n``         clk_fabric   ``rst_fabric_n`` alone; ``axis_out``
``core_reset_seen``      clk_fabric   the core pin, crossed; ``axis_out`` stops reading ``out_cdc`` and completes a
                                      packet open at that time with padding beats before it reads again
=======================  ===========  ===============================================================================

The ``out_cdc`` pointers and pointer synchronizers are never cleared asynchronously by the other domain's pin. Each
side clears its pointer on its own clock edge, and only while its own domain is in reset and it sees, through a
synchronizer, that the other side is in reset too. The fabric side reads nothing while a core reset is seen, so a
pointer that jumps to zero is never taken for data. The minimum reset length of 25 ns covers the crossing of both
synchronizers and this flush.

Control registers (valid bits, state, counters, handshake outputs, the ``m_axis_tlast`` bit and the previous-order
registers) take the reset. Other datapath registers have none.

Test
~~~~

Scan is full, with eight chains. Chain 7 holds the ``clk_fabric`` registers and chains 0 to 6 share the ``clk_core``
registers evenly, so no chain crosses a domain and no lockup latch is needed. ASAP7's scan flip-flop has only an
inverted output, so chains invert. Registers with an asynchronous reset get a scan multiplexer in front. The scan
ports stand in the RTL with the outputs tied low until stitching. In ``shift`` mode ``scan_en`` and ``scan_mode`` are 1
and both clocks run at 10 ns. In ``func`` mode both are 0. Clock gates take ``scan_en`` as their test enable.

Floorplan
---------

The outline is a 3:2 rectangle, wider than tall, with the data flowing from west to east. We define utilization as
the standard-cell area, taps included and fill and decap left out, over the core area not covered by macros. A
project script measures it on the placed and routed layouts. The requirements' 48% for the base revision and 52% for
the final one differ by the final drop's 8% of logic only in this reading, because the ten macros alone cover
8,427 um2:

=====================  =====  ==================  ============
Macro                  Count  Size (um)           Area (um2)
=====================  =====  ==================  ============
``fakeram_256x64``     8      16.72 x 42.00       5,618
``fakeram_256x128``    2      16.72 x 84.00       2,809
total                                             8,427
=====================  =====  ==================  ============

At planning we estimated 6,500 um2 of standard cells for the base revision with scan (about 0.13 um2 a cell) and
7,000 um2 for the final one. The core is then about 8,427 + 7,000 / 0.52 = 21,900 um2, or 181 x 121 um at 3:2, and
the trial layouts used that outline, 181.44 x 120.96 um on the site and row grid.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The RTL was frozen at commit 2cec4d7. The outline is then fixed from the base revision's routed area, standard
cells and taps, which the floorplan check measured as 6,526 um2 on the route-2 layout. The final revision is taken
as 1.08 times that, 7,048 um2, and must land at 52%:

* core area = 8,427 + 7,048 / 0.52 = 21,981 um2
* at 3:2, 181.6 x 121.0 um
* on the grid (a whole, even number of 0.27 um rows, so that the width is a whole number of 0.054 um sites):
  448 rows give 181.44 x 120.96 um and 450 rows give 182.25 x 121.50 um

========================  ==================  ==================
Outline (core, um)        Base                Final (x 1.08)
========================  ==================  ==================
181.44 x 120.96           48.3%               52.1%
182.25 x 121.50           47.6%               51.4%
========================  ==================  ==================

We keep 181.44 x 120.96 um, which is nearest 52% for the final revision and equals the trial outline, so the trial
layouts already stand in the frozen outline. The die adds 3.24 um on the west and east and 2.16 um on the north and
south, 187.92 x 125.28 um. The pin positions and the macro placement that the floorplan script derives from this
outline are frozen with it. The final revision must keep them. Its sign-off configuration is to hold the pins, the
pin order and the outline to the base's routed layout, and a project script its macro names, places and
orientations. The section Final revision describes both.

The placement follows the data flow:

* West edge, middle third: the ``pix_`` pins. The capture registers, the configuration decoder and the ``pix_ready``
  register sit within 10 um of them.
* Line buffers: set A in a row of four macros flush with the north edge, set B in a row flush with the south edge,
  both from the west edge eastward (about 79 um, 44% of the width). In each row the macros stand in two facing pairs
  (MY, then R0), so that two macros' pins share one routing-only channel of about 6 um under a hard placement
  blockage, and the pairs abut back to back. The 37 um between the rows holds ``tile_asm`` and the macro registers at
  the channel mouths, and carries the data east.
* Centre: ``haar_xform``, ``tile_buf`` and ``band_stats``. East of centre: ``eg_coder`` and ``bit_packer``.
* East: the two staging macros back to back in adjacent columns, flush with the north edge. The western one (R0)
  faces its pins west toward the packer, and the eastern one (MY) faces a strip of rows at least 14 um wide along the
  east edge. ``out_cdc`` and ``axis_out`` sit in that strip and in the rows below the macros, next to the ``m_axis_``
  pins.
* South edge: ``clk_core`` near the middle, ``clk_fabric`` toward the east, each reset beside its clock, and the scan
  ports.
* Every macro has a 2 um halo. Rows narrower than 14 um beside a macro get no tap cell, so every such gap is covered
  by a hard placement blockage and carries wires only.

Signals are routed on M1 to M7.

Spare cells
~~~~~~~~~~~

From release 1.2 both revisions carry an array of spare cells, so that a fix found after the base layers are
frozen can be made in the metal layers alone. The mix is chosen from the fixes that this design is likely to need: a
gate or inversion added on a control path, a signal held or gated by an enable, a term added to a comparison, a
register added to a pipeline step, and a delay cell or buffer for the timing that such a fix disturbs. Each group
holds 18 cells, all LVT, the design's usual threshold:

==========  ===============  =====  ==============================================================
Function    Cell             Count  Use
==========  ===============  =====  ==============================================================
tie low     ``TIELOx1``      1      ties the group's inputs; a fix takes a 0 from it
tie high    ``TIEHIx1``      1      ties the flops' ``SETN``; a fix takes a 1 from it
inv         ``INVx2``        2      inversion; one serves as the select inverter of the mux
buf         ``BUFx4``        1      a buffer that can drive a long net or a port
delay       ``HB1xp67``      1      hold repair, the cell that the flow's hold repair uses
nand2       ``NAND2x1``      1      gates of two inputs
nor2        ``NOR2x1``       1
and2        ``AND2x2``       2      an enable or a gate on a control path
or2         ``OR2x2``        1
and3        ``AND3x1``       1      gates of three inputs, and a two-input gate with one input tied
or3         ``OR3x1``        1
ao21        ``AO21x1``       1      a term added to a condition
xor2        ``XOR2x1``       1      a polarity or a comparison bit
ao22        ``AO22x1``       1      with one of the inverters, a 2:1 mux
flop        ``DFFASRHQNx1``  2      one register for each clock domain, with the design's
                                    asynchronous reset
==========  ===============  =====  ==============================================================

The two flops are the design's reset flop. Which domain each serves is set by the clock net that a change list
connects to it; the group keeps one for ``clk_core`` and one for ``clk_fabric``, since registers of both domains
sit in every part of the core that holds a group.

The groups stand on a square grid of 20 um pitch from the core's lower-left corner plus half a pitch, a grid of
9 columns by 6 rows. A group is packed around the free site nearest its grid point, row by row; a grid point whose
nearest free site lies more than 10 um away, which is the case inside the line-buffer and staging macros, gets no
group. 34 groups remain, 612 cells of 72.38 um2, about 1.1% of the standard-cell area of either revision (the spare
check states the figure of each layout). The grid pitch follows from the reach: the centre of a grid square lies
within 20 um (Manhattan) of a corner group, which leaves 5 um of the 25 um target for a group's own spread and for
groups moved aside by an obstruction. The spare check measures the reach on each routed layout.

The stage that places them (``flow/spares.tcl``) runs after scan insertion and before global placement, from the
same floorplan DEF in both revisions, so both get the same grid and the same groups. It finds the free sites by
querying the database: the rows, the placed macros with their 2 um halo, the tap cells, the placement blockages
and the region fences. Each spare is placed FIRM and marked don't-touch, and so are its group's two tie nets, so
that the placer works around them and no repair, resizing or buffering touches them. Every input of a spare,
the flops' clock and reset included, is tied through the group's own tie cells (``SETN`` high, every other input
low), and every output is left open. The scan stitching, the clock tree, the scan order and the checks of the
floorplan and the scan chains skip every cell whose name starts with ``spare_``. The cells are named
``spare_c<column>_r<row>_<function>`` with ``_0`` and ``_1`` for the two cells of a pair, and the tie nets
``spare_c<column>_r<row>_lo`` and ``_hi``.

Utilization figures count the spares apart. On the metal-ECO layouts of release 1.2 the floorplan check measures
46.9% for the base revision and 49.1% for the final revision with the spares (standard cells and taps), 46.4% and
48.6% without their 72.38 um2. The final revision's figure against its 52% plan stays an open item; the spares
were not sized to reach it, and their count follows from the reach and the mix alone.

Metal-only ECO stage
~~~~~~~~~~~~~~~~~~~~

The layout after the ECO round (``10_eco``) is the base-layer layout. The last stage of the flow
(``flow/metal_eco.tcl``, ``11_metal_eco``) reads the committed change lists, from release 2.2 ``changes/scan_out.txt``
alone in both revisions and both grades, and makes their changes from spare cells alone: it takes the free spare of each needed function nearest to the
place of the change, moves the connections, removes the wires of every net that changed and routes those nets
again by an incremental global route and the detailed router, and saves its own database, DEF and netlist. It adds,
removes, moves, resizes and swaps no cell, and the only connections it takes off a spare are the spare's tie
connections. It makes no timing repair of its own: it fails if the changed layout misses any timing or electrical
check, and a change that needs a repair names the spares for it (``buf`` or ``delay``) in its list. The stage runs in
every build, and the release layout, its GDS and the views come from its database.

A change list holds one change a line, carried out in order; ``#`` starts a comment:

================================================  ===============================================================
Line                                              Meaning
================================================  ===============================================================
``spare <handle> <function> near <place>``        take the free spare of the function nearest to the place, and
                                                  name it by the handle
``insert <handle> <in> <out> before <place>``     the place leaves its net for a new net driven by the spare's
                                                  pin ``<out>``, and the spare's pin ``<in>`` takes the old net
``connect <handle>/<pin> <source>``               the spare's input pin leaves its tie for the source
``tie <place> high|low``                          the place, a cell input, leaves its net for the tie net of that
                                                  level in the nearest spare group
================================================  ===============================================================

A place is ``port:<name>``, which stands for the input of the port's own output buffer (or the port where it has
none), or ``pin:<instance>/<pin>``. A source is ``signal:<port>``, the net of an input port or the copy made by its
buffers that is nearest to the pin, ``net:<name>``, or ``spare:<handle>/<pin>``, a pin of a spare taken earlier in
the list. A spare is free while its output is open and every input is on its group's tie nets. The stage writes
``11_metal_eco.changes``, which names the spare that each handle took, its distance from the place and every net
that was routed again, and each tie with the tie cell and its distance. A later fix adds a list after the others,
and the stage always starts from the base-layer layout.

The project's base-layer check (``make base-layers``, ``make base-layers-final``, and ``grade-`` for the 1.2 GHz
grade) holds the stage by comparing the GDS layers below the first metal of both layouts. Releases 1.3 to 2.1 also
held the 1.1 GHz grade's stage by sign-off's frozen-layout check, which compares every instance, fillers and taps
included, with its master, location, orientation and status (``signoff/fbc.toml`` and
``signoff/fbc_final_eco.toml`` at commit b0ebea7).

Layout sources
~~~~~~~~~~~~~~

From release 2.2 both revisions of both grades are synthesized from the current RTL, and each synthesis is also the
netlist that sign-off reads. The floorplan of every layout comes from release 1.0's, because the floorplan script's
pin placer places the pins by the netlist's connections and would move them for another netlist. That floorplan is
made again from release 1.0's netlist, synthesized from ``rtl/`` with the files of ``rtl-1.2/`` (release 1.2's
``band_stats`` and ``axis_out``) in place of their namesakes, in ``build/floorplan-1.0``. The 1.1 GHz grade's base
takes the die, rows, tracks, pins, blockages, macros and taps from that DEF by the frozen floorplan stage, and the
final revision and the 1.2 GHz grade take them from the base's floorplan in turn. ``make check-kept`` holds the
netlist and the DEF to release 1.0's digests, and sign-off's frozen check holds each layout's pins, pin order and
outline to that DEF (1.1 GHz base), to its base's layout (final revisions) or to the 1.1 GHz grade's layout
(1.2 GHz base).

From release 1.3 to release 2.1 the 1.1 GHz grade kept release 1.2's base layers: it was synthesized from the
release 1.2 sources, and the metal-only ECO stage carried the later RTL changes in the table. A layout with the
padding register of release 2.2 cannot keep those base layers, so the change lists of release 1.3, their sign-off
configuration ``signoff/fbc_final_eco.toml``, the routed proofs against release 1.2's RTL
(``make equivalence-routed-rule-bad``) and the digests of the later kept layouts stay in the tree and run at commit
b0ebea7.

===========  ==========================================  ===================================================
Release      RTL change                                  Change list
===========  ==========================================  ===================================================
1.2          none (``scan_out`` was already 0 outside    ``changes/scan_out.txt``: each ``scan_out`` gated
             shift in the RTL)                           by ``scan_en`` with an ``AND2x2`` spare
1.3          ``band_stats``: a tile goes raw when        ``changes/raw_at_640.txt``, ``raw_at_640_final.txt``:
             S >= 640 with fallback enabled              one input of the size comparison tied high (to 2.1)
2.2          ``axis_out``: padding register              none, new layouts from the current RTL
===========  ==========================================  ===================================================

Power grid
----------

The grid has M1 rails with M2 followpins, M5 and M6 straps over the core and the macros (whose supply pins lie on
M4), and M8 and M9 straps that carry the block's supply pins. The static drop limit is 3% per rail, 21 mV at the
typical corner's 0.7 V. We feed each rail at the chip's bump points on the M9 straps rather than along every strap,
since a grid fed everywhere shows almost no drop. The IR analysis takes 3 mW for each line-buffer macro and 5 mW for
each staging macro, as the specification gives.

The straps were sized from the load before the layout existed:

* Load: about 68 mW at TT with an activity of 0.1, 34 mW of it the macros' specified power, or about 100 mA per
  rail.
* Bumps: rows 50 um apart with VDD and VSS alternating every 25 um, so each rail has a bump every 50 um, 12 per rail
  over the block, about 8 mA each. The flow writes their places for the IR analysis.
* M8 and M9: 1.6 um straps every 5.4 um per rail. At about 0.4 ohm a square the mesh acts as about 1.35 ohm a square
  in each direction, and the spreading drop around a bump is about 3 mV. A pitch of 10.8 um gave 3.3% in the
  estimate.
* M7: 0.288 um every 10.8 um per rail, needed because M6 and M8 both run east to west.
* M6: 0.288 um every 5.4 um. M5: 0.12 um every 2.7 um per rail, half the usual pitch, because at 5.4 um the rails
  beside the western staging macro ran 4.4 um past their last strap and dropped 2.2%.
* Cut pitches of 0.078 um between M6 and M7 and 0.114 um between M8 and M9 keep the via arrays within the deck's
  spacing.

The flow's own estimate gave 1.1% on VDD and 1.2% on VSS. Sign-off measured 0.88% (6.2 mV) at 44.7 mW on the
workload run (run route-2).

Timing budgets
--------------

All figures are at the slow corner (SS, 0.63 V, 100 C) with 5% OCV on cells and nets, early and late, and 27 ps of
setup and 8 ps of hold uncertainty on every clock and mode.

==========================  ================================================================================
Path                        Budget
==========================  ================================================================================
``pix_`` inputs             909 - 591 - 27 = 291 ps plus the insertion delay for setup; for hold, the
                            insertion delay plus 8 ps at FF against a minimum input delay of 0
``pix_ready``               291 ps from the pin edge, insertion delay included
``m_axis_`` outputs         1250 - 625 - 27 = 598 ps from the fabric pin edge, insertion delay included
``m_axis_tready``           598 ps plus the insertion delay for setup, hold as for ``pix_``
packer offset loop          four 10-bit lengths added to the offset in one cycle, not retimed
line-buffer read            218 ps clock-to-output plus the 10% derate, then a register
packer to staging write     a register beside the macro
``out_cdc`` Gray pointers   bounded by one ``clk_core`` period, no hold check across the crossing
==========================  ================================================================================

With about 80 ps for the ``pix_ready`` register and its output buffer, the ``clk_core`` insertion delay must stay
under 200 ps at SS, and the port registers must sit within 30 ps of the tree's mean arrival. We therefore build a
shallow tree with wide buffers and route the clock on M5 to M7. Input capture gains the insertion delay as setup
room, but with a minimum input delay of 0 it needs about one insertion delay of hold margin at FF, which hold repair
gives it.

In shift mode every port has half of the 10 ns period outside the block.

The signed-off layout (run route-2) has a mean ``clk_core`` arrival of 173 ps at SS and 111 ps at FF, 23 ps of skew,
its pixel port registers within 6.1 ps of the mean and its stream port registers within 1.5 ps. The tree is built
with its wires on M5 to M7. Each macro's clock pin is taken off the tree before it is built and then driven by a
buffer of its own from the nearest leaf of the ungated tree, so that a macro is clocked with its registers. After
the tree the scan chains are regrouped leaf by leaf, which more than halved the hold buffers on the scan links
(run records cts-trees and route-2).

Pixel port registers
~~~~~~~~~~~~~~~~~~~~

A pixel capture register with a clock insertion L sees its data at the pin edge at the earliest, so with the 5%
derates hold at FF needs a delay D inside the block of

::

    0.95 D(FF) >= 1.05 L(FF) + 8 ps + t_hold

and setup at SS keeps a slack of

::

    291 ps + 0.95 L(SS) - 1.05 D(SS) - t_setup

Hold repair builds D from LVT buffers, which are about 2.1 times slower at SS than at FF, while the SLVT tree and
its M5 wires are about 1.6 times slower. On the route-2 layout, without derates, the pixel inputs take 194 ps at FF
and 399 ps at SS, and the mean insertion is 114 ps and 178 ps. With D at its hold minimum, one picosecond less of
insertion at FF therefore saves 1.1 ps of buffer delay at FF, about one buffer on every input per 13 ps, and gains
1.05 x 2.1 x 1.1 - 0.95 x 1.6 = 0.9 ps of setup at SS. The pixel port registers should thus be clocked as early as
the port skew rule allows, and hold repair must aim at that minimum, because every picosecond that it keeps beyond
it costs about 2.3 ps of setup at SS.

Sign-off holds every port register within 5% of the period of the tree's mean at every corner, 45.5 ps at 909 ps,
as its report of run route-2 states. The 30 ps aim above guards the late side, where ``pix_ready`` needs it, and on
the early side the sign-off bar applies. The bar binds at SS, where the skipped tree delay is largest. With 5 ps kept
for routing, the registers should arrive 40 ps before the mean at SS, about 138 ps on this tree, which is about
16 ps before the mean at FF. Hold then needs D(FF) of about (1.05 x 98 + 8 + 5.5) / 0.95 = 123 ps, against 150 ps
at the route-2 insertion of 123 ps at FF.

In the final revision the clock tree stage therefore hangs the 46 pixel port registers on one buffer of their own
(``flow/port_clock.tcl``). They are the 44 capture registers that a ``pix_`` input reaches through buffers,
``capture_valid`` behind its scan multiplexer and ``pix_ready``. The buffer is fed from the net above their leaves,
and is sized, so that they come earliest at FF while both corners stay within 40 ps of the mean. The clock report
and sign-off count 45 of them as port registers, since ``capture_valid`` lies behind a multiplexer. On the base
revision's placement the branch clocked them 35 ps before the mean at SS and 16 ps before it at FF after routing,
with 34.6 ps of port-register skew at sign-off. Setup at the capture registers rose from +3.2 to +33.1 ps and at the
``pix_ready`` output from +4.5 to +42.7 ps, and the pixel inputs lost 133 of their 638 hold buffers. The registers
behind the capture registers lose the same 16 ps of hold margin at FF, which took about 115 hold buffers on those
paths (run record hold-buffers).

From release 1.1 on, both revisions take the branch and the final revision's macro clock taps
(``flow/macro_clock.tcl``), and hold repair pads only the ends under its margin, with the delay cells HB1 and HB2
where they serve. The branch then clocks the base revision's pixel port registers 32 ps before the mean at SS and
16 ps before it at FF, each pixel input keeps 7 to 9 delay cells, and setup at the pixel inputs keeps at least
33 ps at SS in both revisions (run record recovery-1.1).

Final revision
--------------

The final revision adds twelve Golomb-Rice orders, with an escape on long prefixes, to the same order choice, and one
header bit per band that names the band's code. The interface note's section Final revision fixes the code, the
ladder of 22 candidates, the window and the header bits. Here we derive the code's limits and describe how
``band_stats`` and the coder compute it, the pipeline that results and how the revision is built beside the base.

Code limits
~~~~~~~~~~~

Every zigzag value u lies in 0 to 4092, below 2^12. The limits of the Golomb-Rice code follow from that range.

* Orders. At k = 11 the quotient q = u >> 11 is at most 1, so a codeword is 12 or 13 bits long. At k = 12 the
  quotient is always 0 and every codeword is 13 bits, never shorter than at k = 11, and each higher order adds a
  bit. Orders 0 to 11 are therefore the only ones that can win, and they fit the header's 4-bit order field.
* Prefix limit. An escape after P zeros is P + 12 bits long. It must not pass the longest exponential-Golomb
  codeword, 23 bits (u = 4092 at order 0), for which the coder and the packer are built, so P is at most 11.
  We take P = 8, which gives a 20-bit escape. The coder's value (16 bits) and length (5 bits) and the packer's window
  of 91 bits past the current word then stay as they are.
* A codeword without escape is at most 8 + k bits. Escapes can occur only at k <= 8, because 4092 >> 9 = 7, and at
  k = 9 the longest codeword is 17 bits.
* The ladder ends at the last candidate that can win. Exponential-Golomb orders 10 and 11 are never shorter than
  Golomb-Rice of the same order, whose quotient is at most 3 and costs q bits against the 2 floor(log2(q + 1)) of the
  exponential-Golomb prefix. Orders 12 to 15 are never shorter than Golomb-Rice order 11. We therefore drop
  exponential-Golomb orders 10 to 15 and end the ladder with Golomb-Rice orders 10 and 11 as candidates 20 and 21.
  With the 28 candidates that included them, the previous candidates never passed 22, so the top window base and
  two of the seven exponent offsets of each length unit never changed an output.
* The 22 candidates keep the ten previous-candidate registers 5 bits wide. They reset to the start candidate 5
  (exponential-Golomb order 2), whose window has b = 0 and reaches order 0, as the base's start window does. A start
  window from order 1 would code a flat first tile (all samples 512) in 142 bits against the base's 75. With b = 0 it
  takes 80 bits.
* In bands 0, 1, 3, 4, 6, 7 and 9 u is at most 2046, so candidates 19 and 21 are never chosen there, as the
  interface note gives. They are kept, because the HH bands choose them through the same length units, and coverage
  of candidates 19 and 21 is collected in the HH bands only.
* The final revision fixes N = 10. The clamp 12 (22 - N), the span of six orders and the offsets in Length units
  hold for that value only. ``N_ORDERS`` stays a parameter of the base revision, and the final sources must stop
  elaboration when it is not 10.

Every window holds at least five Golomb-Rice candidates, and no Golomb-Rice codeword is longer than 20 bits, so S is
at most 64 x 20 = 1,280 bits. That is 10 payload beats and a packet of 11 words. The base's 11-bit size field and
staging reserve of 13 words stay as they are, and are margin for the final revision.

Length units
~~~~~~~~~~~~

Both codes have a length of the base's form, a start term k + 1 and an increment:

* exponential-Golomb: L = k + 1 + 2 floor(log2((u >> k) + 1)), as in the base
* Golomb-Rice: L = k + 1 + q for q < 8, and k + 1 + (19 - k) = 20 for an escape

The increment is at most 22 for exponential-Golomb (u = 4092 at k = 0) and 19 for Golomb-Rice (an escape at
k = 0), so it takes 5 bits.

A window of ten candidates spans at most six orders. Its lowest order is k_lo = floor(b / 2), at most 6, and slot j
(0 to 9) stands for candidate b + j with order k_lo + d. Over all 13 bases the offset d runs from 0 to 4 for
exponential-Golomb slots and from 0 to 5 for Golomb-Rice slots, and each slot's code and offset depend on b alone.
Each lane's length unit therefore has two register stages:

==============  ============  =======================================================================================
Stage           Edges         Registers
==============  ============  =======================================================================================
first           c9 to c24     b, and from u >> k_lo the exponent floor(log2((u >> (k_lo + d)) + 1)) for d = 0 to 4
                              and the quotient min(u >> (k_lo + d), 8) for d = 0 to 5, 4 bits each
second (new)    c10 to c25    the ten slots' increments, each picked by the code multiplexer from twice the
                              exponent or the Golomb-Rice term (q, or 19 - k for a quotient of 8) of its offset
==============  ============  =======================================================================================

The window bases are looked up one cycle ahead, as in the base, now from 5-bit candidates with
b = min(max(p - 5, 0), 12). For the first tile of a stripe the flag picks the value shifted for the start window
(b = 0, k_lo = 0) instead of the planned one. The Golomb-Rice term and the code multiplexer sit in the new stage to
keep the first stage's depth that of the base.

Sums, choice and results
~~~~~~~~~~~~~~~~~~~~~~~~

The accumulators and the selectors are the base's. A band sum for slot j starts at n (k_j + 1) for a band of n
coefficients, k_j being the slot's order, and adds the four lanes' increments, at most 88 per cycle. A band sum can
still reach 16 x 23 = 368 in bands 0 to 5 and 23 in bands 6 to 9, so the sums keep 9 and 5 bits. The selector takes
the smallest sum and the lowest slot on a tie, which is the lower candidate, and b + j goes into the band's
previous-candidate register.

Each band's candidate is chosen at most 4 cycles after its last coefficient (bands 0 to 5 at c15, c19, c23, c24, c25
and c26, bands 6 to 9 at c27), at least 9 cycles before the same band of the next tile enters the statistics.
``band_stats`` converts each chosen candidate c into the order (c >> 1 below 20, c - 10 for 20 and 21) and the code
bit (1 for an even c and for 21), and hands both to the coder with the tile size and raw decision at c28.

Coder
~~~~~

The coder copies the ten code bits with the orders and the header fields, at c29. Its first stage forms, for a
Golomb-Rice lane, q = u >> k and the escape flag q >= 8, and registers the value 2^k + (u mod 2^k), or u for an
escape, with q, the flag, the lane's order k and its code bit. Its second stage gives the length q + 1 + k, or 20 for
an escape. An exponential-Golomb lane and a raw tile are coded as in the base. A Golomb-Rice value stays below 2^12
and a length below 24, so the value and length fields and the packer do not change. The header word carries the
code bits in bits 81:72.

``tile_buf`` starts the coder stream one cycle later, at c29, six cycles after the statistics stream's last row. It
reads a slot until c44, and the slot is written again at c58 at the earliest, so three slots still suffice. The last
code cycle (c44) has its first stage at c45, when the next tile's copy is taken, and its second stage at c46. The
second stage must therefore take k and the code bit from the first stage's registers, not from the copy, or the last
lanes of a tile get the next tile's lengths.

Pipeline and latency
~~~~~~~~~~~~~~~~~~~~

Every step after the first stage of the length units moves one cycle later. The front end, the reader rule and the
admission are unchanged.

=============  ==============================================================================
Edges          Step
=============  ==============================================================================
c0 to c3       read addresses into the request registers of the four macros of one set
c2 to c5       read data registered beside the macros, tile complete in c6
c7 to c9       Haar levels 1, 2 and 3
c8 to c23      statistics stream, four coefficients a cycle, level-1 bands first
c9 to c24      length units, first stage
c10 to c25     length units, second stage
c11 to c26     band sums
c15 to c27     each band's candidate, 4 cycles after its last coefficient at the latest
c28            tile size and raw decision
c29            the coder's copy of the orders, code bits and header fields
c29 to c44     coder stream
c30 to c48     codewords, lengths, running offset and placement in the packer's window
c34            header word into the packer's output queue
c35 to c49     payload words into the output queue
c35            header into ``out_cdc`` through the bypass
c36 to c42     pointer synchronization and fabric-side read, three to four ``clk_fabric`` cycles
c43 at most    header beat taken on ``m_axis``
=============  ==============================================================================

That is 43 of the 48 cycles, which leaves 5 cycles of margin against the required 4. The base's sign-off bench
measured at most 41.23 cycles in its ``workload`` run, so the final revision should measure about 42.2. A tile's last
payload word enters the queue at c49, before the c0 of the tile admitted 64 cycles after it, so at most four tiles
are in flight, as in the base.

Sources and layout
~~~~~~~~~~~~~~~~~~

The base revision's files stay as they are, and make builds the final revision's sources from them. It copies
``rtl/``, ``tb/``, ``tests/`` and ``models/`` to ``build/final-src/`` and applies each patch in ``eco/`` with
``patch -p1``, in name order. There is one patch per changed file, named after it (``eco/band_stats.sv.patch``
changes ``rtl/band_stats.sv``), with the paths ``a/rtl/band_stats.sv`` and ``b/rtl/band_stats.sv``. The changes are:

* ``band_stats``: the candidate ladder, both codes in the length units with the new stage, 5-bit previous candidates
  and the code bits
* ``eg_coder``: Golomb-Rice codewords and the code bits in the header
* ``tile_buf``: the coder stream one cycle later
* ``fbc``: the code bits from ``band_stats`` to the coder
* the reference model, its self-test and the testbench

The final revision has its own design file, ``design_final.json`` at the root, which names the files in
``build/final-src/``, and its own sign-off configuration, ``signoff/fbc_final.toml``. That configuration includes
the same limits and adds a ``[frozen]`` table, which holds the pins, the pin order and the outline to the base's
routed layout. A project script confirms that the macro names, places and orientations equal the base's.

The layout does not run the floorplan script again. Its first stage reads the die, the rows, the tracks, the pin
shapes and the placement blockages from the base's floorplan DEF, places every macro at the base's location and
orientation by name, and copies the taps, the end caps and the pixel-port fence from it. The base's own scripts then
rebuild the power grid and run every later stage. The final revision's clock tree stage also gives the pixel port
registers their own clock branch (Timing budgets, Pixel port registers). The outline, the pins, their order and the
macro placement are therefore unchanged. The standard cells were expected near 52% utilization (Floorplan), and the
floorplan check measured 50.7% on the first routed layout of the final revision, since its logic grew by 6.4% rather
than 8%, and 49.7% once the macro clock taps had taken 1,528 hold buffers off (run final-route).

1.2 GHz grade
-------------

The 1.2 GHz grade runs ``clk_core`` at 833 ps with the same RTL, the same bench and the same place on the chip: the
1.1 GHz grade's outline, pins, pin order and edge assignment. Every other bar stays as in the 1.1 GHz grade. The
grade is laid out from the current RTL of both revisions, as the 1.1 GHz grade is from release 2.2 on.
``grade.mk`` runs every target
of the 1.1 GHz grade for the grade as ``make grade-TARGET`` with the grade's constraints, flow settings, design
files and sign-off configurations, and every build folder below ``build/grade-1200``.

Constraints
~~~~~~~~~~~

``constraints/fbc_1200_func.sdc``, ``fbc_1200_shift.sdc`` and ``fbc_1200_common.sdc`` come from the grade's
limits (``signoff/fbc_1200.limits.toml``). Only what follows the period differs from the 1.1 GHz grade's:

===============================  ===============  ===============
Constraint                       1.1 GHz grade    1.2 GHz grade
===============================  ===============  ===============
``clk_core`` period              909 ps           833 ps
``pix_`` input and output delay  591 ps           542 ps (65%)
core scan ports                  455 ps           417 ps (50%)
reset pins' ``set_max_delay``    909 ps           833 ps
crossing bounds                  909 ps           833 ps
===============================  ===============  ===============

``clk_fabric`` (1.25 ns), the ``m_axis_`` budgets (625 ps), the uncertainties (27 ps setup, 8 ps hold), the 5%
derates and the fakeram's 10% derate are the 1.1 GHz grade's. Synthesis reads the grade's functional constraints.

Budgets at 833 ps
~~~~~~~~~~~~~~~~~

==========================  ================================================================================
Path                        Budget
==========================  ================================================================================
``pix_`` inputs             833 - 542 - 27 = 264 ps plus the insertion delay for setup; hold as before
``pix_ready``               264 ps from the pin edge, insertion delay included
``m_axis_`` ports           598 ps from the fabric pin edge, as before
internal ``clk_core``       806 ps less the setup time, against 882 ps in the 1.1 GHz grade
crossings and reset pins    833 ps, ignoring clock latency
==========================  ================================================================================

Release 1.3's routed layouts, timed by sign-off with the grade's constraints, miss setup by 5.1 ps in the base
revision and 14.6 ps in the final revision, both on the line-buffer data into the transform; ``pix_ready`` keeps
6.1 ps in the base and misses by 4.8 ps in the final revision (run record grade-1200). So the logic itself nearly fits the period: what the grade must find is room at
the pixel ready output, whose budget falls by 27 ps while the clock tree's insertion stays, and about 20 ps on the
deepest internal paths.

Plan
~~~~

* RTL: unchanged. No class of paths needs a change that the layout cannot make (run record grade-1200).
* Synthesis: the same script, reading the grade's constraints, so that mapping aims at 833 ps.
* Floorplan: the grade's base takes the 1.1 GHz grade's floorplan DEF by the frozen floorplan stage, so the die,
  rows, tracks, pins, pin order, blockages, macros, taps and the pixel-port fence are release 1.3's, and the power
  grid is rebuilt by the same script. The floorplan script itself would place the pins again from the new
  netlist's connections. The final revision takes the grade base's floorplan in the same way.
* Clock tree: as in the 1.1 GHz grade (SLVT buffers, M5 to M7, macro clock taps, scan order by leaf), with sink
  clusters of 40 within 50 um. The pixel ready register gets a branch of its own, chosen for the earliest arrival at
  SS, since its setup binds; the capture registers keep the branch that is earliest at FF. Both may reach the 5%
  port-register bar at the tree stage, since routing moved the registers 3.6 to 5.1 ps back toward the mean, and
  each may put a first buffer ahead of its branch buffer, the pixel ready register a chain of up to three, since
  the tree's tap levels above the port registers can lie further apart than one buffer bridges
  (``flow/grade_1200.tcl``).
* Repair: as in the 1.1 GHz grade, with the ECO round repairing setup to 15 ps rather than 2 ps, so that sign-off
  keeps the grade's 10 ps; hold repair with the same 7 ps margin, delay cells and missed-only padding.
* Threshold voltage: LVT and SLVT as in the 1.1 GHz grade; synthesis and repair take SLVT where a path needs it,
  within the 25% limit. The share by class is recorded (run record grade-1200).
* Spares, scan, clock gating, routing, the ECO round and the metal-only ECO stage (``changes/scan_out.txt``) as in
  the 1.1 GHz grade.
