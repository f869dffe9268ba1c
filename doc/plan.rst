Tralee-DPAC encoder: specification and plan
===========================================

The DPAC encoder turns complex-field tiles from the wavefront propagation engine
into double-phase holograms for a phase-only SLM. Each tile is 32 x 32 samples. We
band-limit it in the frequency domain with a mask of the current color, convert
every sample to a pair of phases and send the 24 x 24 interior of the tile as 8-bit
phases to the SLM formatter. There are two blocks on the die, one for each eye. The
block runs on one clock at 1.10 GHz in ASAP7 and is implemented flat as the level
``dpac``.

The ports, packets, configuration registers and error cases are in *Interface of
the DPAC encoder*. This document gives the function in enough detail to build a
bit-exact model, and the plan for the implementation.

Data path
---------

Every unit takes one sample a cycle and never stalls. A tile start token travels
with the first sample of each tile, and every unit times its work from that token,
so the latency is the same for every tile.

.. list-table::
   :header-rows: 1
   :widths: 6 22 48 12

   * - Order
     - Unit
     - Function
     - Latency
   * - 1
     - ``dpac_ingress``
     - pin registers, tile framing, packet decoding, configuration
     - 2
   * - 2
     - ``dpac_fft32``, row forward
     - 32-point FFT of each row, natural order in, bit-reversed out
     - 43
   * - 3
     - ``dpac_transpose``, first
     - in-place transpose in four 1R1W memories
     - 965
   * - 4
     - ``dpac_fft32``, column forward
     - as the row FFT, on each column
     - 43
   * - 5
     - ``dpac_band_limit``
     - multiply by the mask coefficient of the tile's color
     - 4
   * - 6
     - ``dpac_fft32``, column inverse
     - 32-point inverse FFT, bit-reversed in, natural out
     - 43
   * - 7
     - ``dpac_transpose``, second
     - as the first transpose
     - 965
   * - 8
     - ``dpac_fft32``, row inverse
     - as the column inverse FFT, on each row
     - 43
   * - 9
     - ``dpac_encode``
     - polar form, scale and clip, arccosine, double phase, 8-bit quantization
     - 36
   * - 10
     - ``dpac_egress``
     - keeps rows and columns 4 to 27, line markers, output registers
     - 2

A unit's latency is the number of cycles from the first sample of a tile at its
input to the first sample of the tile at its output. The stream starts of a tile
are therefore 2,146 cycles apart at the input and output pins. The first phase is
sample (4, 4), 132 positions into the stream, so it leaves 2,278 cycles after the
tile start. The limit is 2,400 cycles. Each unit's latency is part of this
specification, because the model, the bench and the mask rule depend on it.

Sample order through the chain
------------------------------

Inside the block a tile is a stream of 1,024 complex words, and stream position
m = 32 a + b is split into a block index a and a position b within the block. The
FFTs work on blocks of 32, and both transposes turn the stream's 32 x 32 grid over,
so that position 32 a + b of their output is position 32 b + a of their input.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - After
     - Position 32 a + b holds
   * - ingress
     - sample x(r = a, c = b)
   * - row FFT
     - row a, horizontal frequency kx = bitrev5(b)
   * - first transpose
     - kx = bitrev5(a), row b
   * - column FFT and band limit
     - kx = bitrev5(a), vertical frequency ky = bitrev5(b)
   * - column inverse FFT
     - kx = bitrev5(a), row b
   * - second transpose
     - row a, kx = bitrev5(b)
   * - row inverse FFT, encode
     - sample (r = a, c = b)

So no unit needs a reorder buffer. The mask coefficient for stream position n in
the band-limit stage is coefficient n of the mask packet.

Number formats
--------------

``FFT_WIDTH`` (W) is the width of each real and imaginary part between the ingress
and the encode unit. It is a parameter of the top, 14 to 16. Trial synthesis gave
68,600 cells at W = 14, 72,500 at 15 and 77,300 at 16 against an estimate of
about 50,000 placed instances, so W is 14. In what follows, sat(v) clamps an integer to the
W-bit two's complement range, and ``>>`` is an arithmetic shift, rounding towards
minus infinity.

Ingress. A sample with I and Q becomes re = I * 2^(W-13) and im = Q * 2^(W-13). A
missing sample is zero. One bit of headroom is left above the input range.

Twiddle factors. For an integer k, the twiddle W32(k) = exp(-2 pi i k / 32) is held
as c(k) = floor(cos(2 pi k / 32) * 2^14 + 0.5) and s(k) = floor(-sin(2 pi k / 32)
* 2^14 + 0.5), 16-bit signed values. A twiddle multiply of z = (x, y) by
(c, s) gives

- re = sat((x c - y s + 2^13) >> 14)
- im = sat((x s + y c + 2^13) >> 14)

computed exactly before rounding. The inverse FFTs use the conjugate twiddle
(c, -s). A multiply by k = 0 leaves z unchanged.

Forward FFT
~~~~~~~~~~~

The forward FFT is a radix-2^2 decimation-in-frequency FFT. It takes the 32 words
of a block in natural order and gives the DFT in bit-reversed order: output
position p holds X(bitrev5(p)) / 32. It has five butterfly stages with spans
D = 16, 8, 4, 2 and 1. A stage combines each pair of positions (p, p + D) whose bit
of weight D is zero, the upper a at p and the lower b at p + D:

1. In the stages with D = 8 and D = 2, if the bit of weight 2D of p is one, b is
   first multiplied by -i: (x, y) becomes (y, -x), exactly.
2. a' = sat((a + b + 1) >> 1) and b' = sat((a - b + 1) >> 1), on the real and
   imaginary parts separately.

After the stage with D = 8, position p is multiplied by the twiddle W32(k) with
k = (p mod 8) * (p[4] + 2 p[3]), where p[j] is bit j of p. After the stage with
D = 2, position p is multiplied by W32(4 k) with k = p[0] * (p[2] + 2 p[1]). So
each forward FFT divides by 32 overall, and no word can overflow.

Inverse FFT
~~~~~~~~~~~

The inverse FFT is the transposed graph, a radix-2^2 decimation-in-time FFT. It
takes the 32 words of a block in bit-reversed order (position p holds Y(bitrev5(p)))
and gives the unscaled inverse DFT y(n) = sum over k of Y(k) exp(2 pi i n k / 32)
in natural order. Its stages run with spans D = 1, 2, 4, 8 and 16. On the pair
(p, p + D):

1. a' = sat(a + b) and d = a - b, exactly.
2. In the stages with D = 2 and D = 8, if the bit of weight 2D of p is one,
   b' = sat(i d), that is (sat(-d_im), sat(d_re)). Otherwise b' = sat(d).

After the stage with D = 1, position p is multiplied by the conjugate of W32(4 k)
with k = p[0] * (p[2] + 2 p[1]). After the stage with D = 4, position p is
multiplied by the conjugate of W32(k) with k = (p mod 8) * (p[4] + 2 p[3]). The
inverse FFTs do not scale, since the forward pair has already divided by 1,024.
Saturation only acts on fields that the band limit has made larger than the input
range.

Band limit
~~~~~~~~~~

Each part is multiplied by the tile's coefficient g (0 to 255, unity 128):
sat((x g + 64) >> 7). When mask_loaded of the tile's color is clear, g is 128.

Encode
~~~~~~

The encode unit takes z = (x, y) from the row inverse FFT and computes, for the
sample at row r and column c:

1. Polar form by CORDIC in vectoring mode, with 16-bit phases in units of 2^-16
   turn. If x < 0, then (x, y) becomes (-x, -y) and the phase starts at 32768,
   else at 0. Then for i = 0 to 11: if y >= 0, (x, y) becomes (x + (y >> i),
   y - (x >> i)) and the phase grows by t(i); otherwise (x, y) becomes
   (x - (y >> i), y + (x >> i)) and the phase falls by t(i). Here
   t(i) = floor(atan(2^-i) / (2 pi) * 2^16 + 0.5). The result is the magnitude
   M = x, which is K ``|z|`` with the CORDIC gain K = 1.64676, and the phase P modulo
   2^16. The registers are W + 3 bits wide, so nothing overflows.
2. Amplitude A = min((M * scale) >> 12, 4096), a fraction with 12 bits, where
   4096 is one.
3. Arccosine Q in units of 2^-16 turn, by linear interpolation in two tables:

   - A = 4096 gives Q = 0.
   - A < 3840: j = A >> 6, f = A mod 64,
     Q = T0(j) + (((T0(j + 1) - T0(j)) f + 32) >> 6),
     with T0(j) = floor(acos(j / 64) / (2 pi) * 2^16 + 0.5) for j = 0 to 60.
   - 3840 <= A <= 4095: e = A - 3840, j = e >> 2, f = e mod 4,
     Q = T1(j) + (((T1(j + 1) - T1(j)) f + 2) >> 2),
     with T1(j) = floor(acos((3840 + 4 j) / 4096) / (2 pi) * 2^16 + 0.5) for
     j = 0 to 64.

   The finer second table keeps the error near A = 1, where the arccosine is
   steep, under half a unit of the 8-bit output.
4. Phase with offset: U = (P + 256 * offset) mod 2^16.
5. Double phase on the checkerboard: V = (U + Q) mod 2^16 where r + c + invert
   is even, and V = (U - Q) mod 2^16 where it is odd. invert is the tile's
   checkerboard bit of ECO 1, and 0 in releases 1.0 and 1.1.
6. Output phase ((V + 128) >> 8) mod 256.

Accuracy. Every forward butterfly rounds, and the inverse FFTs add 1,024 spectral
values without scaling, so the rounding noise of the forward pair reaches the
interior at about 17 LSB of W bits rms, whatever W is. At W = 14 that
is about 8.8 input LSB rms. With unity coefficients the ideal output is the encode of
the input field itself. ``model/accuracy.py`` compares the two on four random tiles
at each width, counting the interior phases within one unit of 8 bits:

.. list-table::
   :header-rows: 1

   * - W
     - Full-scale field
     - Quarter-scale field
   * - 14
     - 99.3%
     - 86.8%
   * - 15
     - 99.8%
     - 97.3%
   * - 16
     - 100.0%
     - 99.3%

Rounding half up also leaves a
bias of several hundred LSB in sample (0, 0) and along column 0, which the output
formatter drops with the border.

To map a field whose largest magnitude is m to an amplitude of one, the host sets
scale = round(4096 * 4096 / (1.64676 * m)). For a full-scale 12-bit input field at
W = 14, m is about 5,800 and scale about 1,760.

Transposes
----------

Each transpose holds one tile in four ``fakeregfile_128x64`` macros, 512 words of
64 bits. A word holds two samples of 2W bits, one in each 32-bit half, with the
real part in the low W bits and the imaginary part above it.

The transpose works in place. We number memory locations (u, v), u and v from 0
to 31. Tiles alternate between two phases, starting with phase 0 after reset:

- Phase 0 writes input sample m = 32 a + b to location (a, b) and reads output
  position m' = 32 a' + b' from location (b', a').
- Phase 1 writes input sample m to location (b, a) and reads output position m'
  from location (a', b').

A tile's read of position m' happens 962 cycles after the write of its input
position m', counting from issue to issue at the macro pins. So every location
that the next tile writes has been read by then, whatever the gap between the
tiles, and the last sample of the first column, written 992 cycles after the
first, is read one cycle later.

Packing. Location (u, v) is in word (u >> 1, v >> 1, (u xor v) mod 2), half
u mod 2. A word thus holds the diagonal neighbours (u, v) and (u xor 1, v xor 1).
With this packing no word is read and written in the same cycle, for any gap from
0 to 962 cycles between tiles; beyond 962 cycles the tiles do not overlap. Row
neighbours in one word would collide in every tile: in phase 0, cycle 993 reads
(31, 0) and writes (31, 1). The model checks every gap, and the memory wrapper
asserts in the bench's RTL runs that no word is read and written in one cycle,
because the macro's behaviour in that case is undefined. The macro's simulation
model flags the same case in every functional simulation, so also in mutant and
gate-level runs, which leave the wrapper's assertion out. Since a tile reads each
location once, after writing it, the model also flags a word that is read more
often than it has been written since the simulation started.

Masks
-----

Three ``fakeram7_128x64`` macros hold one 1,024-coefficient mask a color. Word w
holds coefficients 8 w to 8 w + 7, coefficient 8 w + j in bits [8 j + 7 : 8 j].
The band-limit stage reads word w in the cycle in which stream position 8 w is at
its input, that is 1,053 + 8 w cycles after the tile start, and it samples the
tile's mask_loaded bit in the cycle of position 0. A mask packet writes word w
after its payload word 4 w + 3 has passed the ingress.

Since tiles start at least 1,024 cycles apart, a mask memory is read at most
once in eight cycles, and a read of word w > 0 comes exactly eight cycles after
a read of word w - 1 of the same memory. Whether a tile that takes unity reads
its words is free, because it uses none of them, so a word that was never written
may be read. The macro's simulation model flags any read outside this schedule.

Clock, reset and modes
----------------------

There is one clock, ``clk``, and no clock-domain crossing. Mode ``func`` runs at
909 ps with ``scan_en`` low, and mode ``shift`` runs at 5 ns with ``scan_en`` high.
Both use propagated clocks, 27 ps of setup and 8 ps of hold uncertainty, and 5%
derates on cells and nets, with 10% on the macros, whose only timing view is
typical.

``rst_n`` comes from the chip's reset controller, already synchronous to ``clk``.
It is registered at the pin and then distributed through one more register stage
to the units. The ingress enters reset first and leaves it last, so a tile that it
accepts never meets a unit in reset. A token that one unit passes to the next in
the cycle in which the reset reaches both arrives in the first cycle of the next
unit's reset, and is dropped there with the rest of its tile. Scan flops have no
asynchronous reset, which is why the reset is synchronous.

Each unit's datapath sits behind one clock gate, ``dpac_clock_gate`` (``ICGx1``),
enabled while the unit holds tile data or the internal reset is asserted, so a
reset reaches every register behind a gate. Token, valid and line-marker registers
run on the free clock. The gate's test enable is ``scan_en``. Sixteen scan chains
are stitched after global placement, and their ports already stand in the RTL with
``scan_out`` tied low. A chain's last register may have no reset, so it reaches
``scan_out`` through an AND with ``scan_en``, which keeps ``scan_out`` low outside
shift as in the RTL.

``scan_en`` reaches about 7,970 loads (the scan flip-flops' ``SE`` pins, the clock
gates' test enables and the ``scan_out`` gates). Its buffer tree is built after the
chains are stitched, by location: the loads are halved along the longer side of
their box until each leaf holds at most 32 loads within 50 um of half perimeter,
each leaf gets a ``BUFx4f`` at its centre, and each buffer above drives at most
eight of the level below. At the full size that gives 258 leaves in three levels
below the port buffer. The tree replaces the one that timing-driven global
placement had made from its parasitic estimate, whose longest leaf (74 loads)
missed the 320 ps slew limit after routing.

``scan_en`` is static in both sign-off modes and changes only between a shift and
a capture, with several slow clock periods around it. The flow's SDC, which
leaves ``scan_en`` free, therefore gives its paths three cycles of the functional
clock (2,727 ps). That is tighter than the 3,000 ps that a 5 ns shift cycle leaves
after the port's 40% input delay, and it keeps repair off these paths at 909 ps.
The sign-off SDCs hold ``scan_en`` by case analysis and need no such exception.

Hold margin. Timing repair fixes hold to 10 ps beyond the 8 ps uncertainty at
both corners, after the tree and again at global route. The margin is meant to
stand at sign-off, where the integrator's flat timing of the block starts, but
both repairs work on estimates. With the platform's layer values, global route's
estimate gave signal wires 1.31 and clock wires 1.60 times their extracted
capacitance (median), partly because global route lays a third more wire on M2
than the router does. Endpoints that global route left between 11 and 20 ps lost
up to 14 ps by sign-off (runs ``hold-margin`` and ``estimate-fit``). The fast
corner's estimates therefore use wire capacitance fitted to the extraction
(``route_rc.tcl`` and ``clock_rc.tcl``), which brings the 22 worst FF endpoints
within 1.7 ps of the extraction on average at global route, against 5.4 ps
before. The slow corner keeps the platform's values, whose overestimate guards
slew and setup. A last round in the ECO stage then repairs hold to 10 ps on the
routed block's extraction, which equals sign-off's, and routes its buffers in
the whole block. In the full outline this leaves +9.6 ps at sign-off, because the
round's new nets lose 0.4 ps between their estimate and their extraction (run
``hold-incremental``). A round aimed at 11 ps failed the stage's rule check.

Memory clocking. The macros have only a typical timing view with 50 ps of hold on
their inputs at every corner. We clock them ahead of the register tree, with an
advance of at least 60 ps at the fast corner (about 100 ps at the slow corner),
made of buffer delay, rather than adding hold buffers to some 1,370 macro inputs.
The write paths keep about 730 ps for setup with that advance.

The memories' clock pins are taken off the tree before it is built. Each memory
then gets its own driver beside its clock pins, the smallest of ``BUFx12``,
``BUFx16f`` and ``BUFx24`` that brings the slew at its pins under 35 ps at SS, or
the largest. A transpose's macro has two clock pins and stays at about 40 ps with
the largest. The drivers of one unit share a tap on the register tree. Starting
at the root, each unit's tap moves one level down towards its memories for as
long as the advance at FF stays at 66 ps or more, and the advance is measured
again after timing repair and legalization, where a unit under 66 ps goes back up
one level. The 6 ps above the floor is the largest difference that we measured
between this estimate and the routed block's extraction, per memory. The estimate
uses its own clock wire RC (26.4 ohm and 0.114 fF per um), which is what the
tree's long nets on M5 and M6 extract at. After routing, the ECO stage measures
each unit's advance on the extraction, and a unit under the 60 ps floor gets the
SLVT flavour of its drivers, which has the same footprint and needs no new wire
(about 3 ps earlier at FF for a transpose; run ``hold-eco``).

Floorplan
---------

The data flows from west to east and the floorplan follows it. Utilization is the
cell area of the scan netlist plus 3,331 um2 of macros, over the core area. The
core is a rectangle 1.6 times as wide as high at 50% utilization. The trial scan
netlist at W = 14 has 9,183 um2 of cells, which gives a core of 200.4 x 125.3 um
(the plan's estimate of 7,000 um2 gave 182 x 114 um). The outline is sized at RTL freeze
from the frozen scan netlist, together with the north strip whose removal takes the
same netlist to 55% for the short outline.

RTL freeze. The RTL is frozen at commit 5dda1de (``FFT_WIDTH`` 14). Later RTL
changes need a reason from a report, a review or a failing test. The frozen scan
netlist has 9,183 um2 of cells and 3,331 um2 of macros, which fixes both outlines
(``make flow-outline``):

.. list-table::
   :header-rows: 1

   * - Outline
     - Core (um)
     - Die (um)
     - Die area (um2)
     - Utilization
   * - full
     - 200.448 x 125.280
     - 204.768 x 129.600
     - 26,537.9
     - 49.8%
   * - short, north strip of 11.880 um removed
     - 200.448 x 113.400
     - 204.768 x 117.720
     - 24,105.3
     - 55.0%

The strip is a whole number of row pairs, the one that comes nearest 55%. The
west and east pins sit about 55 um above the south edge, inside the lower 85% of
the short outline's edges (100 um), so they keep their coordinates.

The first transpose's four macros stand about a quarter of the way across, as two
facing pairs whose pin edges share one routing channel. The three mask macros stand near
the middle beside the band-limit logic, stacked with one 2.16 um row grid between
them, since abutting macros left the lowest pin's M4 wire too close to the macro
below, and the second transpose about 60% of the
way across. Every macro lies below 85% of the core height, and flush with a core
edge or at least 14 um from it, so that no short row loses its taps. Inputs are on
the west edge and outputs on the east, both in the lower 85% of their edge, and
clock, reset and scan pins are on the south edge. Global placement pulls the input
registers towards the ingress logic, so after it every port register is moved
beside its pin and legalized there.

Short outline. The short outline is an ECO on the full-size design's database,
so that it changes none of the frozen RTL and flow scripts (``make eco-short-final``,
scripts in ``eco/short``). It starts from the full-size globally placed database,
which holds the frozen scan netlist with its stitched chains and port buffers;
both outlines are built from that one database, and later steps change only
buffers and sizes. The
die and core lose the north strip; the signal pins stay fixed at their
coordinates; the taps, rows and power grid are made again, and the macros are
placed again by the full-size macro placement script on the shorter core. The rest
of the flow then runs as for the full size, except that the chains are not
stitched again: port registers go beside their pins once more, and repair, the
clock tree, routing and GDS are new. The scan-enable tree is built again for the
new places. Its sign-off configuration,
``signoff/dpac_short.toml``, has the same limits and a frozen table that holds the
ports, the logic (up to sizes and buffers) and the pin shapes to those of the
full-size layout. The scan shift simulation of the short outline follows the chain
list of the full-size layout, so it fails if a chain changed.

Routed-database ECO. Global route estimates wire resistance, and the extracted
wires can still put a few pins over the Liberty slew limit of 320 ps (the first
full-size run left 17 scan-enable pins of one 74-load net at up to 325 ps). So
the flow checks slew and capacitance on the extracted routed design in mode
``func`` at both corners, before the final report (``make flow-eco``). Each net
with a pin over a limit gets its loads split in two halves by location, each
half behind a new buffer, and the changed nets are routed again by the router's
incremental mode on the whole block, which keeps the other wires but may move
neighbours and clock trunks. That route takes about as much memory and time as
the block's first detailed route (some 24 GB and 70 minutes), so it runs alone.
The stage then checks the router's rules in boxes around every shape that
changed, on the routed block before and on the result after, and fails on a new
marker on a changed net or cell. The extraction has a session of its own,
because it rewrites the wires of the database that it reads. Both outlines run this stage, and it leaves the routed
database as it is when nothing fails.

The power grid has M1 and M2 rails and straps on M5 to M9. M6 and M8 both run
horizontally, so straps on M7 join them. M8 and M9 carry only power, and the M9
straps are the block's supply pins. Signals use M1 to M7. The static IR drop stays
within 3% on each rail with 3 mW for each transpose macro and 1.5 mW for each mask
macro.

Verification
------------

The bit-exact model in ``model/`` computes every stage above and generates the
bench's vectors. The self-checking bench is written from this specification and
compares every output cycle with the model. It has at most twelve runs, and its
workload run sends tiles back to back and prints ``FIGURE tile_interval_cycles``.
Every run prints ``FIGURE latency_cycles`` with the smallest and largest latency
(``min_latency_cycles``, ``max_latency_cycles``) and fails if two tiles differ. The other runs cover packets between tiles with gaps
of 0, 1, 62, 450 and 962 cycles, each configuration change, a mask packet at the
earliest legal cycle, a tile after reset with no mask loaded, a reset in
mid-traffic and inside a mask packet, a tile start and a packet word in the last
cycle of reset and in the first cycles after it, and every protocol error.

Sign-off compares the final netlist with the RTL register by register. Synthesis
maps the register arrays (the FFT delay lines and the encode pipeline) to
flip-flops one word at a time before its memory passes, because Yosys would
otherwise merge a delay line's words into two wide words and its registers would
lose the word index of their RTL names. Every register is then proved by name.

ECO 1, checkerboard select
--------------------------

Displays that show several double-phase fields of one image in turn can alternate
the checkerboard between them, so that the residual light of the pattern averages
out. ECO 1 adds this to the frozen design as a functional ECO on the routed
databases of both outlines, delivered as the levels ``dpac-eco1`` and
``dpac-short-eco1``. A new packet (tag 5) sets the configuration bit invert, which
reset clears and each tile captures at its start like color, scale and offset
(see *Interface of the DPAC encoder*). The latency stays at 2,278 cycles and the
throughput at one tile per 1,024 cycles.

In the RTL, invert travels with the tile-start token through the context register
of every unit, next to color, scale and offset. The encode unit copies it again
when word 0 reaches stage 18, as it does scale and offset at stage 14, because the
next tile's token can arrive while the last words are still in the unit. It then
registers the site of each word a cycle before the word enters stage 19, already
combined with invert, so the select of the stage-20 adder is a register output
and the stage gains no gate level. Each new register is clocked by the gated
clock of its own unit.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Register
     - Loaded
   * - ``u_ingress/invert``
     - from header bit 0 of a tag-5 packet, 0 at reset
   * - ``u_ingress/out_invert``
     - at an accepted tile start
   * - ``out_invert`` of ``u_fft_row_fwd``, ``u_transpose_1``, ``u_fft_col_fwd``,
       ``u_band_limit``, ``u_fft_col_inv``, ``u_transpose_2``, ``u_fft_row_inv``
     - at the unit's input token
   * - ``u_encode/invert_input``
     - at the unit's input token
   * - ``u_encode/invert``
     - when word 0 reaches stage 18
   * - ``u_encode/difference_site``
     - every cycle, 1 where the word that enters stage 19 takes U - Q

ECO 1 changes none of the frozen RTL, tests and scripts, so that ``make`` still
rebuilds releases 1.0 and 1.1. The changes to the RTL, the model, the case
generator and the testbench are patches in ``eco/eco1`` (``rtl``, ``model``,
``tests`` and ``tb``), and ``make eco1-copy`` applies them in that order to a
fresh copy of the sources in ``build/eco1/src``. A patch that does not apply
exactly stops the build. The copy's ``design.json`` names the copy's files from
the repository root, as the sign-off command reads them, and the copy's
testbench reads the cases that the copy's generator writes. Tag 5 is no longer
among the unknown tags of the protocol-error run, whose cases are generated again
in the copy. ``make eco1-bench`` runs the lock, design and bench checks of
``signoff/dpac_eco1.toml`` on the copy.
``make eco1-synth`` synthesizes the copy with the frozen flow's synthesis settings
into ``build/eco1-flow``, and its netlist is the one that the ECO levels are
proved against.

No tool computes a functional patch, so ``make eco1-patch`` derives one from the
two synthesized netlists (``eco/eco1/netlist_patch.py``). Register names match
between them, and gate and net names don't, so the script matches the cones of
the new and changed registers by function and reuses every existing net that
carries the same value. The result is 12 registers and 37 gates to add, 29 pins
of the old odd-site select to move onto the new logic, and four cells of that
select to sweep. ``make eco1-patch-check`` applies the patch to the frozen
netlist and proves every register and output input against the new netlist with
ABC's ``cec``.

``eco/eco1/layout.tcl`` then edits each outline's final database in this order:

#. The patch's nets, registers and gates are created, the loads are moved, and
   the swept cells are removed once nothing else reads them. A new register
   becomes the scan flop of the same drive (SDFH), whose QN has the polarity of
   the synthesized DFFHQN.
#. New cells start at the centre of their nets' other pins and are legalized
   with every start cell locked.
#. Each new register joins the nearest leaf of its own unit's gated clock tree,
   found by walking the tree from the unit's gate through buffers only, and the
   nearest leaf of the scan-enable tree.
#. Each new register is inserted into its chain directly after the register
   that ``eco/eco1/scan_points.json`` names for it, a register of its own unit.
   Both outlines use the same file, so their chain lists stay the same.
#. Hold is repaired only at the ECO's endpoints (the new registers' D and SI
   and the SI of each register after an insertion point), with one BUFx2 at a
   time while the FF slack on the base's extraction is under 10 ps and the SS
   setup slack stays above 10 ps.
#. The changed nets get new guides from an incremental global route, every
   other net keeps the guide that the database holds, every signal wire goes,
   and the router routes the whole block again as in the flow's detailed route
   (``eco/eco1/route.tcl``). ``eco/eco1/check_route.tcl`` then fails unless
   every routed net was routed again and the router's final report over the
   whole block holds no marker. The router's incremental mode, which keeps the
   other wires, stopped in the full outline's third pass on pins that had lost
   their access points (DRT-1231, on nets that the ECO had not changed), and a
   retry in the same session ended at 192 markers (run ``eco1-layout``). The
   full route costs as much as the flow's (36 minutes and 25.0 GB on the full
   outline, run ``eco1-route-every``), so a layout run must run alone. Since no
   wire keeps its place, the ECO stage's box-by-box comparison with the base
   does not serve, and signoff's rule deck checks the GDS.

The library's scan flop has only QN, so the new site register drives 20 of the
stage-20 adder's select pins directly and the other 9 through one inverter.
That inverter stands on the adder's worst path, which starts at the select in
the frozen design too (through a buffer and three gates of the old select), and
the stage keeps its slack: +198.2 ps at SS against +197.3 ps in the short
outline (run ``eco1-layout``).

ECO 1's own targets are measured in each outline by ``make eco1-targets`` and
``eco1-short-targets`` (``eco/eco1/targets.tcl``, the ECO database against its
base): every new register and gate present and each register in a chain, the
removed cells exactly the patch's swept list, no start cell moved or resized,
and every port's shapes unchanged. The report lists every added, removed and
rewired cell, and each level's ``[frozen]`` table names the same cells.

Speed grade at 1.25 GHz (``dpac-fast``)
---------------------------------------

A second product drives a 100 Hz color-sequential panel: 300 fields a second of
3,600 tiles of 1,024 cycles need 1,105.9 M cycles/s, and with the same 10.5% for
blanking and packets as the 1.10 GHz grade, 1,222 M cycles/s. The grade runs at
1.25 GHz (800 ps), which leaves 13%. It is a new implementation of the released
function, the frozen RTL with ECO 1's patches, in the full outline, signed off
as its own level ``dpac-fast`` with the limits of ``dpac`` at 800 ps and the
macros' power scaled to the clock (3.41 and 1.71 mW). The four released levels
stay as built: the grade changes no file that their stages read, and their RTL
has changed since release 1.2 only in assertions and comments, which give the
same netlists.

Sources. ``make fast-copy`` makes ECO 1's copy again and copies its RTL to
``build/fast/src`` (``grade/fast/prepare.py``), where a patch of the grade's own
(``grade/fast/rtl.patch``) would apply; none was needed. The copy's
``design.json`` points the bench, vectors and model at ECO 1's copy, so the
grade runs the released bench unchanged, with the clock at 0.800 ns. ECO 1's
copy and its synthesized netlist are not written by the grade's build.

Constraints and flow. ``constraints/fast`` holds the grade's mode constraints:
the functional clock at 800 ps and the flow's constraints with ``scan_en`` free,
whose three-cycle allowance on ``scan_en`` becomes 2,400 ps (2,080 ps after
the port's 320 ps input delay, still inside the 3,000 ps that a shift cycle
leaves); the shift mode is the released one. The port budgets keep their
absolute values (365 and 410 ps), and ``rst_n`` and ``scan_*`` keep 40% of their
mode's period. The grade's stages (``grade/fast/fast.mk``) run the released
flow's scripts in ``build/fast-flow`` with ``grade/fast/config.mk``, which
includes the released configuration and sets only what differs.

Floorplan. The die (204.768 x 129.600 um) and core (2.160 to 202.608 by 2.160
to 127.440 um) are fixed numbers, not sized from the netlist, since ECO 1's
netlist would round the width up by a site. Every signal pin takes the layer
and shape that it has in ``dpac``, from ``grade/fast/pins.txt``, which
``grade/fast/write_pins.tcl`` writes from dpac's floorplan database. The macros
are placed by the released script from the data flow. ``make
fast-outline-check`` compares die, core and every pin with dpac's and fails on
a copy with a moved core edge, a moved pin and a pin on another layer.

Timing levers, in order of cost. Synthesis takes no period in this flow, so
the grade's synthesized netlist is ECO 1's (69,541 cells, run ``fast-trial``).
Each butterfly's feedback through its delay line had 114.7 ps or more of slack
at 800 ps after placement, so none needed more than sizing. The first lever,
the flow's repairs with SLVT allowed, closed the placed design (-1.0 ps on one
endpoint with ideal clocks, two SLVT cells), the tree (+1.1 ps) and global
route (+0.17 ps after repair, 43 cells swapped to SLVT), and the routed
extraction gave +14.5 ps (run ``fast-layout``). The delay-oriented ABC script
and retiming were not needed, and the RTL is ECO 1's as it stands.

ECO stage. The released ECO stage's repairs run on the routed extraction
(slew and capacitance splits, the memory clock check, the hold round to 10 ps
at FF), with two changes of the grade's own (``grade/fast/route_eco.tcl``):

#. Clock leaves. Sign-off measures the clock slew at the register pins at TT
   against 60 ps. The first routed database read 62.6 ps there, on long leaves
   of the second transpose's gated clock and of the register tree. A leaf whose
   register pins are over 55 ps at SS gets the next stronger buffer (``BUFx12``,
   ``BUFx16f``, ``BUFx24``), and one still over with the strongest is split
   between two buffers fed by the same net, so no register gets another level
   of the tree (``grade/fast/clock_leaves.tcl``). This runs before the memory
   clock check and the hold round, which see the new drivers.
#. Route. The router's incremental mode stopped on pins without access points
   and left 121 markers on clock trunks (run ``fast-layout``), as it did on
   ECO 1's full outline, so the grade's ECO stage routes every signal net again
   on its guide with ECO 1's ``route.tcl``, checked by ECO 1's
   ``check_route.tcl``. It is a full detailed route and runs alone.
#. Hold round at 20 ps. Since the route then takes every wire again, the
   round's estimates do not hold: a round at the flow's 10 ps ended at
   -0.245 ps at FF on one scan path at sign-off. The round aims at 20 ps at
   both corners (``FAST_ECO_HOLD_MARGIN``), which took 6,188 buffers at 6,707
   endpoints and left +13.1 ps at FF (run ``release-1.3``). A round between 10
   and 20 ps was not tried.

Checks of the grade. ``make signoff-fast`` runs the grade's own checks on its
final database (the floorplan and scan targets with the SLVT share, the outline
against dpac's, scan shift through all 16 chains, reset-x, the clock report with
port registers within 40 ps of the mean and the memory advance at FF), then the
sign-off command with ``signoff/dpac_fast.toml``. ``make fast-handoff`` writes
its views to ``build/handoff-fast`` with the grade's mode constraints, and ``make
fast-handoff-check`` and ``fast-handoff-compare`` read them back, with every pin
compared with the full outline's views.

Result. ``dpac-fast`` signs off (SIGNOFF PASS, 28 checks, run ``release-1.3``):
setup +16.4 ps at SS, hold +34.2 ps at SS and +13.1 ps at FF in both modes,
clock slew 54.4 ps at TT, port registers 20.8 ps from the mean, least memory
advance 79.2 ps at FF, SLVT 0.5% of 77,167 cells, utilization 53.5%, power
140.0 mW and IR drop 1.99% (the last two on typical-only memory views).
