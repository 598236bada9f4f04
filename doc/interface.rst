Krennerite-FBC interface
========================

Krennerite-FBC takes reconstructed 10-bit samples of a reference frame, four per ``clk_core`` cycle, cuts each
stripe into 8x8 tiles, codes each tile losslessly and sends one AXI4-Stream packet per tile on ``clk_fabric``. This
note fixes everything that can be seen at the ports: the port list, the beat formats, the packet format bit by bit,
the rules for stripes, the timing of the tile reader, the resets and the test ports. The testbench and the reference
model are written from it alone.

Ports
-----

==================  ====  =====  ============  ======================================================================
Port                Dir   Width  Clock         Meaning
==================  ====  =====  ============  ======================================================================
``clk_core``        in    1                    core clock, 1.1 GHz
``clk_fabric``      in    1                    fabric clock, 800 MHz, asynchronous to ``clk_core``
``rst_core_n``      in    1                    core reset, active low, asserted asynchronously
``rst_fabric_n``    in    1                    fabric reset, active low, asserted asynchronously
``pix_valid``       in    1      clk_core      a beat is offered
``pix_ready``       out   1      clk_core      the block takes the offered beat; driven by a register
``pix_data``        in    40     clk_core      sample beat: sample i in bits 10i+9 to 10i, sample 0 first in raster
                                               order; configuration beat: see below
``pix_type``        in    2      clk_core      0 sample beat, 1 configuration beat, 2 and 3 reserved
``pix_first``       in    1      clk_core      first sample beat of a stripe
``pix_last``        in    1      clk_core      last sample beat of a stripe
``m_axis_tvalid``   out   1      clk_fabric    a beat is presented
``m_axis_tready``   in    1      clk_fabric    the receiver takes the presented beat
``m_axis_tdata``    out   128    clk_fabric    header beat, then payload beats
``m_axis_tlast``    out   1      clk_fabric    last beat of a tile packet
``scan_en``         in    1                    scan shift enable, also the clock gates' test enable
``scan_mode``       in    1                    test mode: the reset pins drive the resets directly
``scan_in``         in    8                    scan chain inputs, one bit per chain
``scan_out``        out   8                    scan chain outputs, one bit per chain
==================  ====  =====  ============  ======================================================================

A beat moves on a rising edge of its clock at which both valid and ready are 1. In functional operation
``scan_en`` and ``scan_mode`` are 0.

Pixel input
-----------

Each beat carries ``pix_type``. A sample beat (type 0) holds four consecutive samples of one line. A configuration
beat (type 1) holds the fields below in ``pix_data``, and its ``pix_first`` and ``pix_last`` are ignored. Beats of
the reserved types 2 and 3 are taken and discarded with their flags. A beat that has not been taken may be changed
or withdrawn.

===========  =====================  ===============================  ==================
Bits         Field                  Meaning                          Value after reset
===========  =====================  ===============================  ==================
5:0          ``width_code``         stripe width W = 8 (code + 1)    63 (W = 512)
15:6         ``height_code``        frame height H = 8 (code + 1)    1023 (H = 8192)
17:16        ``plane``              plane number, copied to headers  0
18           ``fallback_en``        allow raw fallback               1
39:19                               reserved, ignored
===========  =====================  ===============================  ==================

A configuration beat is held as the pending configuration, and a later one replaces it. The pending configuration
becomes the active one on the next sample beat with ``pix_first``. A configuration beat inside a stripe therefore
takes effect at the next stripe. The configuration is cleared only by ``rst_core_n``, and it survives a reset that
comes from ``rst_fabric_n`` alone.

Stripes
~~~~~~~

A stripe is W samples wide and H lines tall. Its samples arrive in raster order, W/4 sample beats per line, and
lines 8k to 8k+7 form band k. Band k yields W/8 tiles, numbered left to right by their column ``tile_col``, and its
band number ``band_row`` is k.

* A sample beat with ``pix_first`` starts a stripe at line 0, column 0, with the pending configuration.
* The beat that completes line 8k+7 completes band k, and its tiles are coded in column order.
* The stripe ends with the beat that completes line H-1.
* A sample beat with ``pix_last`` also ends the stripe. If it completes a band, that band is coded. Otherwise the partly
  written band is dropped and yields no tiles.
* A sample beat with ``pix_first`` inside a stripe ends that stripe and starts a new one. A partly written band of
  the old stripe is dropped.
* Sample beats between the end of a stripe and the next ``pix_first``, and after any reset of the core domain up to
  the next ``pix_first``, are taken and discarded. So is ``pix_last`` arriving after the end of the stripe.

Ready
~~~~~

``pix_ready`` comes straight from a register, and every ``pix_`` input goes straight into a capture register. The
block drops ``pix_ready`` only while the core domain is in reset or while the line buffer that the next band needs is
still being read. At a fixed width with no back-pressure on ``m_axis`` it stays high, down to W = 8. When the width
falls from W1 to W2 between two stripes, ``pix_ready`` is low for at most 2 (W1 - W2) cycles in total after the
fall, because the last wide band is still being read when the second narrow band needs its buffer. When the
narrower stripe holds a single band, that second band and the wait lie in the next stripe.
Back-pressure on ``m_axis_tready`` also drops ``pix_ready`` once the staging buffer can no longer hold the tiles
that would be admitted (see below).

Tile reader timing
~~~~~~~~~~~~~~~~~~

The reader is not visible at the ports, but its start times define the latency. Let A be the ``clk_core`` edge at
which the beat completing a band is taken. The first line-buffer read of a tile (its cycle c0) falls on the edge

* A + 6 for the band's first tile, or 16 edges after the previous tile's c0 if that is later,
* 16 edges after the previous tile's c0 for the band's other tiles,

and in both cases later still while admission is held back by a full staging buffer. Without back-pressure the
staging buffer never holds admission back, so the rule above gives c0 exactly.

Transform and code
------------------

Transform
~~~~~~~~~

A tile holds samples x[r][c], r the line and c the column, both 0 to 7. Each level of the transform takes an n x n
block (n = 8, 4, 2) and lifts pairs of values a, b with arithmetic shifts::

    d = a - b
    s = b + (d >>> 1)            # equals floor((a + b) / 2)

First every row is lifted on column pairs (2i, 2i+1), giving a low half L[r][i] = s and a high half H[r][i] = d.
Then every column of L and of H is lifted on row pairs (2j, 2j+1)::

    LL[j][i] = s of L,   LH[j][i] = d of L
    HL[j][i] = s of H,   HH[j][i] = d of H

The next level runs on LL. Level 1 gives HL1, LH1, HH1 (4 x 4 each), level 2 gives HL2, LH2, HH2 (2 x 2 each) and
level 3 gives HL3, LH3, HH3 and LL3 (one value each). Every coefficient fits 12 bits signed: LL values lie in 0 to
1023, HL and LH values in -1023 to 1023 and HH values in -2046 to 2046.

Bands are numbered in the order in which they are coded:

====  =====  ============
Band  Name   Coefficients
====  =====  ============
0     HL1    16
1     LH1    16
2     HH1    16
3     HL2    4
4     LH2    4
5     HH2    4
6     HL3    1
7     LH3    1
8     HH3    1
9     LL3    1
====  =====  ============

Within a band the coefficients are taken in raster order (j, then i).

Exponential-Golomb code
~~~~~~~~~~~~~~~~~~~~~~~

A coefficient v is first mapped to u = 2v for v >= 0 and u = -2v - 1 for v < 0, so u lies in 0 to 4092. Its codeword
of order k (0 to 15) is the value m = u + 2^k written in L bits, most significant bit first, where::

    L(u, k) = 2 floor(log2(u + 2^k)) - k + 1

The codeword thus starts with floor(log2 m) - k zeros, followed by m in binary. L lies between 1 and 23.

Order choice
~~~~~~~~~~~~

Each band has a previous order p, the order chosen for it in the tile before, in coding order. For the first tile
of a stripe p is the start value 3 for every band, whatever the registers hold. The block evaluates the N = 10
consecutive orders k = b to b + 9 with::

    b = min(max(p - 5, 0), 6)

It sums L over the band's coefficients for each k and takes the k with the smallest sum, the lower k on a tie. That
k is the band's order in this tile and its previous order for the next tile. The previous orders are 3 after reset.
The coded size S of a tile is the sum of the ten smallest sums. It is at least 64 bits, and since no codeword is
longer than 23 bits it can never pass 1,472 bits. The window of ten orders keeps the real maximum well below that
bound: the largest size that a search over worst-case tiles found with the reference model is 789 bits.

The tile is sent raw when ``fallback_en`` of its stripe is 1 and S >= 640. A tile of exactly 640 bits would save no
bandwidth coded and costs the receiver a decode, so it goes raw (up to release 1.2 it was sent coded, since the
rule was S > 640). With ``fallback_en`` at 0 every tile is coded. A raw tile carries the 64 samples in
raster order (r, then c), 10 bits each, most significant bit first, 640 bits in all. A coded tile carries the 64
codewords in band order. The orders are chosen and the previous orders updated in both cases.

Packets
-------

A tile goes out as one packet: a header beat, then P = ceil(size / 128) payload beats, ``m_axis_tlast`` on the
last. Packets leave in tile order. ``m_axis_tvalid`` may be low between two beats of a packet. Once it is high it
stays high, with ``m_axis_tdata`` and ``m_axis_tlast`` unchanged, until the beat is taken.

Header beat
~~~~~~~~~~~

=========  =============  =================================================================
Bits       Field          Meaning
=========  =============  =================================================================
10:0       ``size``       payload length in bits: S for a coded tile, 640 for a raw one
11         ``raw``        1 for a raw tile
13:12      ``plane``      the stripe's plane
19:14      ``tile_col``   tile column in the band, 0 to W/8 - 1
29:20      ``band_row``   band number in the stripe, 0 to H/8 - 1
31:30                     0
71:32      ``order``      order of band b in bits 32 + 4b + 3 to 32 + 4b
81:72                     0 (the final revision's code bits, see Final revision)
127:82                    0
=========  =============  =================================================================

Payload beats
~~~~~~~~~~~~~

The payload is a string of bits p[0] to p[size - 1], codewords or raw samples one after another, each most
significant bit first. Bit p[n] is bit 127 - (n mod 128) of payload beat floor(n / 128). Bits after the end of the
payload in the last beat are 0. A coded tile takes at most 12 payload beats by the bound above, and a raw tile 5. A
packet is therefore at most 6 beats long with fallback enabled, and the staging buffer reserves 13 for a tile with
fallback disabled.

Decoding
~~~~~~~~

A receiver decodes a coded tile band by band with the orders of the header. For each coefficient it counts z zeros
up to the next 1, reads z + k + 1 bits from that 1 as m, and takes u = m - 2^k and v = u / 2 for even u or
-(u + 1) / 2 for odd u. The inverse transform undoes each lift with b = s - (d >>> 1) and a = b + d, from level 3
back to level 1, columns before rows.

Throughput and latency
----------------------

At a fixed stripe width, with ``m_axis_tready`` held at 1, the block takes one sample beat in every ``clk_core``
cycle and sends one tile packet every 16 ``clk_core`` cycles on average. A tile's header beat is taken on
``m_axis`` at most 48 ``clk_core`` cycles after its c0 edge. The testbench measures both on the ports:

* ``FIGURE tile_cycles``: (t_last - t_first) / ((n - 1) T), where t_first and t_last are the times of the first and
  the last header beat taken in the run, n the number of tiles and T the ``clk_core`` period. Because the header
  times fall on ``clk_fabric`` edges, each end carries up to 1.25 ns of quantization. The figure is printed with two
  decimals.
* ``FIGURE tile_latency_cycles``: the largest (t_header - t_c0) / T over the run's tiles, t_c0 being the time of the
  tile's c0 edge from the reader rule above.

Shared resources
----------------

Where two requests can meet on one resource inside the block, the outcome is fixed as below. None of these cases
changes what is seen at the ports, except for the timing of ``pix_ready`` and of the beats on ``m_axis``.

========================  ===============================================================================
Resource                  Outcome
========================  ===============================================================================
line-buffer set           The writer fills one set of four macros while the reader drains the other. The
                          reader starts a band only after its last sample is written, and releases the set
                          after c3 of the band's last tile. A writer that reaches a set that is not yet
                          released waits, with ``pix_ready`` low. A macro is never read and written in one
                          cycle.
staging macro             A write wins over a read of the same macro. The read is retried in the next cycle,
                          so words still leave in the order in which they were written.
staging buffer            A tile is admitted (its c0 issued) only when the staging buffer has room for the
                          worst-case packet of every admitted tile not yet written, plus this one: 6 words
                          with fallback enabled, 13 with it disabled. Admission is the only stall, and no
                          word is ever dropped.
crossing FIFO full        The staging side waits. Words stay in the staging buffer in order.
crossing FIFO empty       ``m_axis_tvalid`` stays low until the next word has crossed, also inside a packet.
========================  ===============================================================================

Resets
------

Each reset pin asserts its own domain at once. After the pin rises, the fabric domain is released on the third
``clk_fabric`` edge, the core domain's configuration on the third ``clk_core`` edge and the rest of the core domain
on the fourth. The other domain sees the pin through a synchronizer, so it enters and leaves reset on its own clock's
edges. In either case the whole block is reset. A reset pin must stay low for at least 25 ns (20 ``clk_fabric``
cycles, 28 ``clk_core`` cycles), long enough for both synchronizers and the flush of the crossing FIFO.

======================  ===================================================================================
Reset                   What is seen at the ports
======================  ===================================================================================
``rst_core_n`` alone    ``pix_ready`` falls at once and rises again within 8 ``clk_core`` cycles after the
                        core domain is released. Tiles in flight and words not yet sent are lost, and the
                        configuration returns to its reset values. On ``m_axis`` a beat already presented
                        stays presented until it is taken. If a packet is open, it is then completed with
                        padding beats (``m_axis_tdata`` 0) up to the beat count that its header gives, the
                        last with ``m_axis_tlast``. Words that the fabric side has read from the crossing
                        FIFO before it sees the reset, within 4 ``clk_fabric`` edges of the pin falling,
                        are still sent, and a packet that they open is completed the same way. No other packet
                        starts until the core domain has been released and has coded a new tile.
``rst_fabric_n`` alone  ``m_axis_tvalid`` falls at once. ``pix_ready`` falls on a ``clk_core`` edge within
                        4 edges and rises again within 17 ``clk_core`` edges after the pin rises. Beats
                        taken before ``pix_ready`` falls and tiles in flight are lost, but the
                        configuration is kept. A configuration beat taken before ``pix_ready`` falls
                        still takes effect. The first packet after the reset is a new tile's, starting
                        with its header.
both together           As for ``rst_core_n`` alone, with no padding: ``m_axis_tvalid`` falls at once.
======================  ===================================================================================

After any reset of the core domain, sample beats are discarded up to the next ``pix_first``. The previous-order
registers, all valid bits, counters and handshake outputs are reset, ``m_axis_tlast`` included.

Test
----

In test mode (``scan_mode`` = 1) the reset pins drive both domains' resets directly, bypassing the synchronizers. With
``scan_en`` = 1 every register shifts: eight chains, chains 0 to 6 holding the ``clk_core`` registers and chain 7 the
``clk_fabric`` registers, from ``scan_in[i]`` to ``scan_out[i]``. The chains invert, since the scan flip-flop has only
an inverted output; the layout's chain list gives each chain's order and polarity.

``scan_out[i]`` is 0 whenever ``scan_en`` is 0, from the reset on and in every functional cycle, and the output of
the last register of chain i whenever ``scan_en`` is 1. The RTL ties ``scan_out`` to 0, since the chains exist only
in the layout; from release 1.2 the layout gates each pin with an AND of the chain's end and ``scan_en``, made from
spare cells by the metal-only ECO (specification, section Metal-only ECO stage), so the layout matches the RTL in
functional mode. In release 1.1 and before, the layout showed the chain's last register on ``scan_out`` in
functional mode too, an unknown value after reset. A pattern sees the last register on ``scan_out[i]`` in the
shift cycles as before; in a capture cycle, with ``scan_en`` at 0, ``scan_out`` is 0.

Final revision
--------------

The final revision adds Golomb-Rice orders to the order choice, with an escape on long prefixes, and marks each
band's code with one header bit. Everything above holds for it, except for the order choice, the size bound, the
header's bits 81:72 and the decoding, which this section replaces.

Golomb-Rice code
~~~~~~~~~~~~~~~~

A coefficient is mapped to u (0 to 4092) as for the exponential-Golomb code. Its Golomb-Rice codeword of order k
(0 to 11) depends on the quotient q = u >> k:

* For q < 8 the codeword is q zeros, a 1, then the k low bits of u. This is the value 2^k + (u mod 2^k) written in
  q + 1 + k bits, most significant bit first.
* For q >= 8 the codeword is an escape: 8 zeros, then u in 12 bits. This is the value u written in 20 bits.

A codeword without escape is at most 8 + k bits long, and none is longer than 20 bits. Some cases for the testbench:

=====  ==  =========================  ======
u      k   Codeword                   Length
=====  ==  =========================  ======
0      0   ``1``                      1
7      0   ``00000001``               8
8      0   ``00000000 000000001000``  20
31     2   ``0000000111``             10
32     2   ``00000000 000000100000``  20
4092   0   ``00000000 111111111100``  20
4092   11  ``01 11111111100``         13
=====  ==  =========================  ======

Candidates
~~~~~~~~~~

The two codes form one ladder of 22 candidates, ordered by the magnitude that they suit. A candidate c (0 to 21)
stands for a code and an order:

===============  ====================  ===========
Candidate c      Code                  Order k
===============  ====================  ===========
0 to 18, even    Golomb-Rice           c / 2
1 to 19, odd     exponential-Golomb    (c - 1) / 2
20 and 21        Golomb-Rice           c - 10
===============  ====================  ===========

The final revision uses exponential-Golomb orders 0 to 9 only. Orders 10 and 11 never code a value in fewer bits
than Golomb-Rice of the same order, and orders 12 to 15 never in fewer than Golomb-Rice order 11.

Each band has a previous candidate p, the candidate chosen for it in the tile before, in coding order. For the first
tile of a stripe p is the start candidate 5 (exponential-Golomb order 2) for every band, whatever the registers hold,
and the previous candidates are 5 after reset. The block evaluates the N = 10 consecutive candidates c = b to b + 9
with::

    b = min(max(p - 5, 0), 12)

N is fixed at 10 in the final revision, and the upper limit 12 is the ladder's 22 candidates less N. The block sums
the codeword lengths over the band's coefficients for each candidate and takes the candidate with the smallest sum,
the lower c on a tie. That candidate gives the band's code and order in this tile and is its previous candidate for
the next tile. The window at both ends of the ladder, where the start candidate also falls:

=========  ==  ===================================================
p          b   Candidates evaluated
=========  ==  ===================================================
0 to 5     0   Golomb-Rice 0 to 4, exponential-Golomb 0 to 4
6          1   Golomb-Rice 1 to 5, exponential-Golomb 0 to 4
16         11  Golomb-Rice 6 to 10, exponential-Golomb 5 to 9
17 to 21   12  Golomb-Rice 6 to 11, exponential-Golomb 6 to 9
=========  ==  ===================================================

Every candidate can be chosen in the HH bands (2, 5 and 8). In the other bands u is at most 2046, and candidates 19
(exponential-Golomb order 9) and 21 (Golomb-Rice order 11) are never chosen there. Below u = 2048 Golomb-Rice order 9
is never longer than exponential-Golomb order 9 and Golomb-Rice order 10 never longer than order 11. The lower
candidate of each pair is in every window that holds the higher one, so it wins or ties.

The coded size S of a tile is the sum of the ten smallest sums. It lies between 64 and 1,280 bits, and the
testbench checks that bound. A coded tile thus takes at most 10 payload beats and its packet at most 11 beats. The
11-bit size field and the staging reserve of 13 words are kept from the base revision and are margin.

The largest size that a search over worst-case tiles found with the reference model, with fallback disabled, is
1,094 bits (9 payload beats), both for the first tile of a stripe and with each band's previous candidate free in 0
to 21. The search is a hill climb on the samples (and on the previous candidates in the second case) in the model's
self-test, 24 restarts of 12,000 steps for each case. Three longer runs with other seeds, 30 restarts of 20,000
steps each, found the same 1,094 bits in both cases.

The raw fallback rule and the raw tile format are the base revision's, so the tile is sent raw when ``fallback_en``
of its stripe is 1 and S >= 640 (S > 640 up to release 1.2). The candidates are chosen and the previous candidates updated in both cases.

Header beat
~~~~~~~~~~~

Bits 71:32 still carry the order k of band b in bits 32 + 4b + 3 to 32 + 4b. Bit 72 + b carries the code of band b,
1 for Golomb-Rice and 0 for exponential-Golomb. Bits 127:82 and 31:30 stay 0, and every other field is as in the
base revision. A raw tile carries the orders and code bits of its chosen candidates. The order of an
exponential-Golomb band is at most 9 and that of a Golomb-Rice band at most 11.

Decoding
~~~~~~~~

A receiver decodes a coded tile band by band with the orders and code bits of the header. An exponential-Golomb
band is decoded as in the base revision. For each coefficient of a Golomb-Rice band it counts zeros z, stopping at
the first 1 or at the eighth zero:

* z < 8: it skips the 1, reads k bits r and takes u = z 2^k + r.
* z = 8: it reads the next 12 bits as u.

It then takes v from u as for the exponential-Golomb code. Note that the 12 bits of an escape can begin with zeros,
so the count must stop at 8.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

The final revision keeps one tile every 16 ``clk_core`` cycles and the 48-cycle bound on the header beat, with the
reader rule for c0 unchanged. Its statistics pipeline is one cycle longer, so without back-pressure a header beat
leaves about one ``clk_core`` cycle later than in the base revision.
