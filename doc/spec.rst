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
window base for N orders is b = min(max(p - floor(N/2), 0), 16 - N), which gives the interface note's rule for N = 8.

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
``stats_attr``      20     tile attributes, valid with ``stats_first``: first tile of stripe (19), fallback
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

Pipeline and latency
--------------------

Cycle numbers count from a tile's first line-buffer read (c0).

=============  ==============================================================================
Cycles         Step
=============  ==============================================================================
c0 to c3       four reads from the four macros of one set, 16 samples a cycle
c2 to c5       read data registered beside the macros, tile complete in c6
c7 to c9       Haar levels 1, 2 and 3
c8 to c23      band statistics, four coefficients a cycle, level-1 bands first
c24 to c26     last band's minimum, tile size, raw decision
c27            header word enters the packer's output stream
c28 to c43     coder and packer, payload words follow the header
c28 to c32     header through the write queue and the staging FIFO or its bypass, into ``out_cdc``
c33 to c38     pointer synchronization and fabric-side read, about four ``clk_fabric`` cycles
c39 to c41     header beat valid on ``m_axis`` and taken on the next ``clk_fabric`` edge
=============  ==============================================================================

That is 41 of the 48 cycles that the codec's write scheduler reserves, which leaves 7 cycles of margin. The margin
must not fall below 4 cycles. A store-and-forward output stage would wait for the last payload word (c43) and miss
the bound, so the output stage forwards each word as soon as it is written.

Each band's order is chosen 3 cycles after its last coefficient, at least 10 cycles before the same band of the next
tile enters the statistics. The coder latches its own copy of the ten orders with the header, because
``band_stats`` overwrites its registers with the next tile's choices while this tile is still being coded. A tile
that is the first of its stripe carries a flag, and ``band_stats`` then uses the start value 3 as that tile's
previous order, band by band. The registers are never reloaded at a stripe boundary, since a reload would have to
fall between the old tile's coder copy (c27) and the new tile's first band (the old tile's c24), an empty window.

The packer adds four code lengths to a 10-bit running offset each cycle and places words by the offset modulo 128, so
a coded tile of more than 1,024 bits (possible with fallback disabled) wraps without harm. The header is the first
word of the packer's own output stream, so it can never overtake the previous tile's last payload word. A queue of
three words sits in front of the staging write port.

Memories
--------

==================  =====  ============  =================================================================
Macro               Count  Wrapper       Use
==================  =====  ============  =================================================================
``fakeram_256x64``  8      ``lb_ram``    line buffers: set A in macros 0 to 3, set B in macros 4 to 7
``fakeram_256x128`` 2      ``stg_ram``   staging FIFO of 512 words, even words in macro 0, odd in macro 1
==================  =====  ============  =================================================================

Macro m of a set holds band lines m (words 0 to 127) and m+4 (words 128 to 255), four samples in bits 39 to 0 of each
word, bits 63 to 40 written as 0. A 512-sample line takes 128 words. A tile takes two words from each of the eight
lines, so its 16 words come in four reads of the set's four macros: line m words 2t and 2t+1 in c0 and c1, line m+4
in c2 and c3, for tile column t.

The writer fills one set while the reader drains the other. For a stripe width of W samples the writer fills a set in
2W cycles. The reader starts 6 cycles after the band's last beat is taken and issues its last tile's reads 2W - 16
cycles later, so the set is released 2W - 6 cycles after the band's last beat, 7 cycles before the writer comes back.
The writer therefore never waits at a fixed width, down to W = 8.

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

====================  ===========  ===============================================================================
Reset                 Domain       Source and use
====================  ===========  ===============================================================================
``core_rst_n``        clk_core     ``rst_core_n``, or the fabric pin one cycle after it has crossed; all core
                                   control registers
``config_rst_n``      clk_core     ``rst_core_n`` alone; the active and pending configuration
``fabric_reset_seen`` clk_core     the fabric pin, crossed; drives ``pix_ready`` low through its D input one
                                   cycle before ``core_rst_n`` clears the other core registers
``fabric_rst_n``      clk_fabric   ``rst_fabric_n`` alone; ``axis_out``
``core_reset_seen``   clk_fabric   the core pin, crossed; ``axis_out`` stops reading ``out_cdc`` and completes an
                                   open packet with padding beats
====================  ===========  ===============================================================================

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
