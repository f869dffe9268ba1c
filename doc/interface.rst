Interface of the DPAC encoder
=============================

The block has one clock, one synchronous reset, a valid-only input stream from the
propagation engine on its west edge and a valid-only output stream to the SLM
formatter on its east edge. Neither stream can be stalled. Configuration arrives
in-band, as packets between tiles on the input stream.

ECO 1 (checkerboard select) adds one configuration bit, ``invert``, and the packet
that sets it (tag 5). They are present only in the ECO 1 deliverables, the levels
``dpac-eco1`` (full outline) and ``dpac-short-eco1`` (short outline). Releases 1.0
and 1.1 do not have them and discard tag 5 as an unknown tag. ECO 1 changes no
port, and the latency and throughput stay as given below. Everything else in this
document holds for all deliverables.

All signals are sampled at the rising edge of ``clk``. In this document a *cycle*
is the clock period that ends with the edge at which a value is sampled, and "the
word of cycle t" is the set of input values sampled at the end of cycle t.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - Port
     - Dir
     - Edge
     - Function
   * - ``clk``
     - in
     - south
     - Clock, 909 ps in mode ``func``, 5 ns in mode ``shift``
   * - ``rst_n``
     - in
     - south
     - Synchronous reset, active low, from the chip's reset controller
   * - ``scan_en``
     - in
     - south
     - Scan shift enable; 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     - south
     - Scan chain inputs, one a chain
   * - ``scan_out[15:0]``
     - out
     - south
     - Scan chain outputs; 0 in the RTL, driven by the chains once they are stitched
   * - ``in_valid``
     - in
     - west
     - The word of this cycle is present
   * - ``in_tile_start``
     - in
     - west
     - With ``in_packet`` low: sample (0, 0) of a tile. With ``in_packet`` high: the
       header of a packet
   * - ``in_packet``
     - in
     - west
     - The word belongs to a configuration packet
   * - ``in_data[23:0]``
     - in
     - west
     - Sample I in [23:12] and Q in [11:0], both two's complement; or packet contents
   * - ``out_valid``
     - out
     - east
     - ``out_phase`` holds a phase
   * - ``out_line_start``
     - out
     - east
     - First phase of a line (column 4); only with ``out_valid``
   * - ``out_line_end``
     - out
     - east
     - Last phase of a line (column 27); only with ``out_valid``
   * - ``out_phase[7:0]``
     - out
     - east
     - Phase in units of 1/256 turn; 0 whenever ``out_valid`` is low

Input words
-----------

A word is present only in a cycle with ``in_valid`` high. The flags then classify
it as follows. In a cycle with ``in_valid`` low the flags and data are ignored.

.. list-table::
   :header-rows: 1

   * - ``in_tile_start``
     - ``in_packet``
     - Word
   * - 1
     - 0
     - tile start, carrying sample (0, 0)
   * - 0
     - 0
     - tile sample
   * - 1
     - 1
     - packet header
   * - 0
     - 1
     - packet payload

Tiles
-----

A tile is 32 x 32 complex samples in raster order: sample index n = 32 r + c for
row r and column c, both 0 to 31. A tile occupies exactly 1,024 consecutive cycles,
starting with the cycle of its tile start word. The word of cycle t0 + n gives
sample n. If that cycle has no word (``in_valid`` low), sample n is zero.

Tiles may follow each other with no gap: the next tile start may come in cycle
t0 + 1024. Any gap from 0 cycles upward is allowed, and packets may fill it.

Packets
-------

A packet is a header word followed by its payload words. Payload words may have
gaps (cycles without a word) between them, but must all lie outside tiles. The
header's bits [23:20] hold the tag.

.. list-table::
   :header-rows: 1
   :widths: 10 14 34 42

   * - Tag
     - Packet
     - Header fields
     - Payload
   * - 1
     - mask
     - [17:16] color
     - 512 words; word k carries coefficient 2k in [7:0] and 2k + 1 in [15:8]
   * - 2
     - scale
     - [15:0] scale
     - none
   * - 3
     - color
     - [1:0] color
     - none
   * - 4
     - phase offset
     - [7:0] offset
     - none
   * - 5
     - checkerboard (ECO 1 only)
     - [0] invert
     - none

Header bits not listed are ignored, and so are payload bits [23:16]. Payload words
that follow a packet with no payload, or that follow a complete mask packet, are
discarded.

Mask coefficients are numbered in the order in which the band-limit stage uses
them, which is the order of the column FFT's output. Coefficient n multiplies the
frequency with vertical index ky = bitrev5(n mod 32) and horizontal index
kx = bitrev5(n div 32), where bitrev5 reverses the order of five bits. Each
coefficient is an unsigned gain in units of 1/128, so 128 is unity and 255 is the
largest gain (1.992).

Configuration registers
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 12 62

   * - Register
     - Bits
     - Reset value
     - Function
   * - color
     - 2
     - 0
     - Selects the mask of a tile (0 to 2)
   * - scale
     - 16
     - 0x1000
     - Amplitude gain of the encode unit, unsigned with 12 fraction bits (0x1000 is 1.0)
   * - offset
     - 8
     - 0
     - Phase offset added in the encode unit, 1/256 turn
   * - invert
     - 1
     - 0
     - Swaps the two checkerboard sites of a tile (ECO 1 only, see *Output stream*)
   * - mask_loaded[c]
     - 1 each
     - 0
     - Color c has a complete mask; until then its tiles use unity coefficients

Color, scale, offset and invert are captured with each tile start, so a packet
changes them for every tile that starts after the packet's header and for none
that started before it. Up to four tiles are in flight at once, and each keeps the
values that it captured.

A mask packet writes the mask of its color as its payload arrives. Its header
clears mask_loaded of that color and its 512th payload word sets it again. A tile
uses its color's mask if mask_loaded of that color is set when the tile reaches
the band-limit stage, 1,053 cycles after its tile start, and unity coefficients for
the whole tile otherwise.

Host rule for masks
-------------------

The band-limit stage reads a tile's mask from 1,053 to 2,069 cycles after that
tile's start. The header of a mask packet for color c must therefore come at
least 2,070 cycles after the tile start of every earlier tile of color c. The
earliest legal header is in cycle t0 + 2070 for a tile of color c that started
in cycle t0.

When the rule is broken, the earlier tile of that color receives, for each
coefficient, unity, its old value or its new value, and which one is not
specified. Every other tile follows the usual mask_loaded rule. The packet itself
is taken as usual.

Reset
-----

``rst_n`` is synchronous and resets the whole block. A reset may come at any
time, also in the middle of a tile or a packet, and it may be one cycle long.

- Tiles and packets that started before the reset are lost. Their phases do not
  appear after the reset, and a mask packet cut by the reset leaves its color
  with mask_loaded clear.
- ``out_valid``, ``out_line_start`` and ``out_line_end`` are low from the fourth
  cycle after the first cycle in which ``rst_n`` is low, and stay low until the
  first phase of a tile accepted after the reset. In the three cycles before, the
  outputs may still show phases of a tile that the reset cut.
- The configuration registers take their reset values.
- The first word that can be accepted is the word of the cycle after the first
  cycle in which ``rst_n`` is high again. A word in a cycle with ``rst_n`` low, or
  in that first cycle with ``rst_n`` high, is ignored.

After reset, packet payload words are discarded until a packet header arrives.
So the tail of a packet that the reset cut can never be taken as a header.

Output stream
-------------

The encode unit turns every sample of a tile into one phase. The output formatter
sends the phases of rows 4 to 27 and columns 4 to 27, the tile's 24 x 24
interior, in raster order. Each kept row is 24 cycles with ``out_valid`` high,
followed by 8 cycles with ``out_valid`` low. ``out_line_start`` is high with
column 4 of every kept row and ``out_line_end`` with column 27.

Each output phase is the sample's phase plus the arccosine of its amplitude on
one checkerboard site and minus it on the other (see the plan, section Encode).
In a tile with invert clear, and in every tile of releases 1.0 and 1.1, sample
(r, c) takes the sum where r + c is even and the difference where it is odd. A
tile that captured invert set takes the sum where r + c is odd and the difference
where it is even. For example, the first phase of a tile, sample (4, 4), is a sum
with invert clear and a difference with invert set. Hosts that show several
fields of one image in turn can alternate invert between them, so that the
residual light of the pattern averages out.

The first phase of a tile, sample (4, 4), is on the outputs exactly 2,278 cycles
after the tile's start: a tile start in cycle t0 gives ``out_valid`` high with
``out_line_start`` in cycle t0 + 2278. This latency is the same for every tile.
Since tiles take 1,024 cycles each, the block sustains one tile every 1,024
cycles.

Protocol errors
---------------

Every error has a defined outcome, and none moves the timing of the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Sample word outside a tile
     - Discarded. A mask packet in progress goes on
   * - Tile start within 1,023 cycles after an accepted tile start
     - The flag is ignored and the word is taken as the sample of that cycle
   * - Packet word (header or payload) inside a tile
     - Discarded, and the sample of that cycle is zero. Any packet in progress is
       abandoned and payload words are discarded until the next header
   * - Tile start while a mask packet has payload to come
     - The packet is abandoned, its color keeps mask_loaded clear, and the tile
       starts as usual
   * - Header while a mask packet has payload to come
     - The mask packet is abandoned as above, also when the new header is then
       discarded for an unknown tag or color 3
   * - Unknown tag (0 and 6 to 15, also 5 in releases 1.0 and 1.1)
     - The header and the payload words after it are discarded
   * - Mask or color packet with color 3
     - Discarded with its payload; color and mask_loaded are unchanged
   * - Mask packet header within 2,069 cycles after a tile of that color
     - See the host rule for masks

Concurrent requests
-------------------

The three mask memories are single-port. The band-limit stage reads one word
every 8 cycles while a tile passes, and a mask packet writes one word after every
four payload words. When both want the same memory in one cycle, the read goes
first and the write waits one cycle in a one-word buffer. Under the host rule
this cannot happen; when the rule is broken it decides which coefficients are old
and which are new.

Each transpose reads and writes its memories in every cycle. The packing of two
samples into a memory word (see the plan, section Transposes) makes sure that no
word is read and written in the same cycle for any gap between tiles.
