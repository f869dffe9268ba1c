Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it
and saw only the requirements and the plan. Each finding below names the case that
fails, how serious it is, what changed in the plan, and the test or run that covers
it. A second reading of the plan and the requirements later gave finding S1, which
was worked into the specification in the same way.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - A transpose reads and half-writes one memory word in the same cycle. With
       row neighbours in one word, cycle 993 of every tile reads (31, 0) and writes
       (31, 1); with column neighbours cycle 992 does.
     - high
     - A word holds diagonal neighbours (u, v) and (u xor 1, v xor 1), with a read
       distance of 962 cycles (*Tralee-DPAC encoder: specification and plan*,
       section Transposes).
     - ``model/check_transpose.py`` sweeps every gap from 0 to 962 cycles, and fails
       on the row and column packings; the wrapper assertion runs in every bench
       run, and the macro's simulation model flags the same case in every
       functional simulation, mutant and gate-level runs included; bench run
       ``packet_gaps`` sends packets in gaps of 0, 1, 62, 450 and 962.
   * - R2
     - Inferred clock gates have their test pin tied low, so in shift mode a gated
       bank shifts only while its functional enable happens to be high.
     - high
     - Hand gates take ``scan_en``; a step after synthesis connects the test pin of
       every inferred gate to ``scan_en``.
     - Floorplan check fails on a gate test pin tied to a constant; scan shift
       simulation with every functional enable at 0.
   * - R3
     - M6 and M8 straps both run horizontally, so without M7 the lower grid and the
       macros have no path to the M9 supply pins.
     - high
     - M7 straps join M6 and M8, with via cut pitches that meet the spacing rules.
     - ``check_power_grid`` in the CI flow run; sign-off grid and ir with 3 and
       1.5 mW macros (run ``release-1.1``: grid passes, drop 1.72% and
       1.80%).
   * - R4
     - After reset the mask memories hold random words, so a tile with no mask
       loaded has no defined output.
     - medium
     - A mask_loaded bit for each color, cleared by reset and a mask header, set by
       the last payload word; unity coefficients until it is set.
     - Bench run ``reset_traffic`` (a tile with no mask loaded, and a reset inside a mask
       packet); gate-level runs from random starts.
   * - R5
     - A unit gate that stays closed through reset keeps stale registers, so a token
       can leave after reset and raise ``out_valid``.
     - medium
     - Reset is part of every unit gate's enable; token and valid registers are on
       the free clock.
     - The bench checks ``out_valid`` low from reset to the first phase in every
       run, also in gate-level runs from random starts (sign-off gatesim on the
       synthesized and final netlists from three random starts and all ones,
       run ``release-1.1``, both outlines).
   * - R6
     - With the reset pipelined, a tile start in the first cycle after reset reaches
       framing still in reset, and its samples then arrive outside any tile.
     - medium
     - The interface names the first accepting cycle; the ingress enters reset first
       and leaves it last. A token already between two units when the reset arrives
       reaches the next unit in the first cycle of its reset and is dropped there.
     - Bench run ``reset_edges`` puts a tile start and a packet word in the last
       cycle of reset and in each of the four cycles after it. Every unit asserts
       that no token reaches it after the first cycle of its reset. Run
       ``reset_sweep`` resets for one cycle 43, 1,051, 1,098, 2,106 and 2,142 cycles
       after a tile start, as the tile's token leaves each FFT and the encode unit,
       each followed by a tile in the first cycle that accepts one.
   * - R7
     - A mask packet sent right after a tile of the same color overwrites words that
       the band-limit stage has not read yet.
     - medium
     - A host rule in cycles (header at least 2,070 cycles after the tile start) and
       a defined outcome when it is broken.
     - The bench's protocol checker flags such a packet; run ``mask_host_rule`` sends
       one at the earliest legal cycle and three too early.
   * - R8
     - A macro clock advance built of buffers shrinks at the fast corner and leaves
       the typical-only 50 ps hold unmet.
     - medium
     - Advance of at least 60 ps at the fast corner.
     - Hold report at FF on every macro input after the clock tree; sign-off hold in
       both modes (run ``release-1.1``: 1,307 timed macro inputs, none below
       zero, worst +48.6 ps full and +28.3 ps short; the full outline's least
       advance is 78.0 ps at FF). Run ``hold-eco``: the ECO stage gives the short
       outline's first transpose SLVT drivers, and its least advance goes from
       58.3 to 61.3 ps at FF; the clock report passes on both outlines Run
       ``hold-incremental``: 78.5 ps (full) and 61.4 ps (short) after the
       whole-block hold round.
   * - R9
     - An outline sized before the word width is chosen starts away from 50%
       utilization.
     - medium
     - Both outlines are sized at RTL freeze from the frozen scan netlist.
     - Floorplan check of utilization against 50%, and of the short outline
       against 55% (in CI; runs ``release-1.0``, ``hold-incremental`` and ``release-1.2``:
       49.98% and 55.21%).
   * - R10
     - With ``scan_en`` held at 1 no edge passes the clock gates, so shift-mode hold
       is never repaired in the flow.
     - medium
     - The flow repairs with an SDC that leaves ``scan_en`` free; the mode SDCs are
       for sign-off.
     - Sign-off hold in mode ``shift`` at the fast corner (run ``release-1.1``,
       both outlines, +0.27 and +5.3 ps; +5.4 ps in the short outline of run
       ``hold-eco``; +9.62 and +9.98 ps in run ``hold-incremental``).
   * - S1
     - Packets had no start marker. A reset while the engine sends a mask packet, or
       a packet that starts in a tile's last cycle, makes a payload word the next
       header, which can load a false scale or a misaligned mask.
     - high
     - A header carries ``in_tile_start`` with ``in_packet``; payload words are
       discarded until a header arrives after reset, a rejected header, a packet
       word inside a tile, or a tile start or header that abandons a mask packet.
     - Bench runs ``reset_packet_tail`` (a mask packet through a reset, payload words
       shaped like headers of each tag, coefficients equal to the tag codes) and
       ``protocol_errors`` (a header in a tile's last cycle).

ECO 1, checkerboard select
--------------------------

The plan's section on ECO 1 was reviewed once by a review that read the
requirements, the whole plan and the released design. Each finding was checked
against the released RTL, bench and run records before the plan changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - E1
     - A new register joined to a neighbouring unit's leaf clock can sit behind a
       gate that is closed while that unit idles. A tag-5 header with the next tile
       62 cycles later then leaves ``invert`` at 0. On the free clock, the encode's
       site register changes while its own gate is closed, and equivalence fails.
     - high
     - Each new register takes the clock that the new netlist gives it (its own
       unit's gated clock or the free clock), joined at the nearest leaf of that
       clock's tree.
     - Bench run ``checkerboard`` starts from reset with every unit idle and sends
       the tile 62 cycles after the tag-5 header (``make eco1-bench``, passes on the
       patched RTL, fails on the frozen RTL). ``eco/eco1/layout.tcl`` joins each
       new register to the nearest leaf below its own unit's gate and stops if the
       leaf traces to another gate. Run ``eco1-layout``: ``dpac-short-eco1``
       passes both checkerboard runs on its synthesized and final netlists and
       proves all 7,952 registers equivalent. Run ``release-1.2``: the same on
       ``dpac-eco1`` and ``dpac-short-eco1`` (sign-off's gate simulation and
       equivalence checks pass in both).
   * - E2
     - Copying the whole fan-in cone of a changed register such as ``pad[20]``
       brings a new add, subtract and select, and sweeps the old cone with its
       repair buffers, so the frozen placement check counts removed start cells.
     - medium
     - Existing nets are reused where the new logic allows, so only the replaced
       cells die. The RTL registers the site with ``invert`` a stage ahead, so the
       stage-20 adder keeps its cells and only its select net changes. Swept and
       new cells are listed by name with reasons.
     - ``eco/eco1/netlist_patch.py`` matches the patched synthesis to the frozen
       one by function and rewires the odd-site gates to the new site register:
       12 registers and 37 cells added, 29 pins moved, 4 cells swept, and
       ``check_patch.py`` proves the patched frozen netlist against the new one.
       Run ``eco1-layout``: the ``[frozen]`` check of ``dpac-short-eco1``
       (ports, netlist, pins and placement kept, 103 cells named) passes, and
       ``make eco1-short-targets`` finds exactly the four swept cells removed
       and no start cell moved. Run ``release-1.2``: the same on both ECO
       levels (``[frozen]`` PASS; 13 and 15 hold buffers, 4 swept cells, no
       start cell moved).
   * - E3
     - Stitching each new register after its nearest register picks different
       chains in the two outlines, so the short outline's shift simulation against
       the full list fails, or passes only on a list of its own.
     - medium
     - Insertion points are fixed once by name, after a named register of the
       register's own unit, and used in both outlines.
     - Insertion points in ``eco/eco1/scan_points.json``; ``make
       eco1-chains-check`` compares both outlines' lists and its ``-test`` fails on
       a swapped pair. Run ``eco1-layout``: both outlines' lists are the same,
       and the short ECO database shifts all 16 chains along the full outline's
       list. Run ``release-1.2``: both ECO databases shift all 16 chains
       (7,952 registers) along the full outline's ECO list, and the two lists
       are the same.
   * - E4
     - A hold round on the routed extraction adds buffers over the whole core that
       are not the ECO's, and the incremental route on the whole block runs like a
       full route and moves neighbouring wires and clock trunks.
     - medium
     - Hold is repaired only at the ECO's own endpoints. The route runs alone,
       budgeted as a full route. Hold at FF and a memory clock advance of at least
       60 ps after the ECO's route are among ECO 1's targets.
     - The whole-block route of the ECO stage ran alone on the full outline's
       hold round (run ``hold-incremental``: 27 buffers, 19.5 minutes of
       detailed routing, 24.6 GB, ``clk`` and five gated clocks moved, no new
       marker, memory advance 78.5 ps after it). Run ``eco1-layout``: 15 hold
       buffers at the ECO's 36 endpoints in the short outline, whose route ran
       alone (19.3 minutes, 24.2 GB), sign-off hold +9.66 ps at FF in both
       modes and a memory advance of 61.3 ps. The full outline's incremental
       route stopped on DRT-1231; the ECO route now takes every wire again
       (run ``eco1-route-every``: 36.0 minutes, 24.95 GB, run alone). Run
       ``release-1.2``: ``dpac-eco1`` and ``dpac-short-eco1`` SIGNOFF PASS, hold
       +7.6 and +8.1 ps at FF in both modes (the plan's 10 ps margin missed,
       ``hold_margin``), memory advance 77.8 and 61.6 ps.
   * - E5
     - The protocol-error case sends tag 5 as an unknown tag with bit 0 set, so on
       the ECO RTL every later tile of the run is inverted and the frozen vectors
       fail.
     - low
     - The case generator's patch takes tag 5 out of the unknown tags, and the copy
       regenerates the vectors. The interface's error table names tag 5 as known in
       ECO 1.
     - Bench run ``protocol_errors`` on the patched RTL (``make eco1-bench``,
       passes; the frozen vectors fail on the patched RTL), and on the netlists of
       ``dpac-short-eco1`` (run ``eco1-layout``), and on both ECO levels in run
       ``release-1.2`` (sign-off's bench and gate simulation pass).

Speed grade at 1.25 GHz
-----------------------

The plan's section on the 1.25 GHz grade was reviewed once, independently, by a
review that read the requirements, the whole plan and the released design. Each
finding was checked against the released flow, model and bench before the plan
changed.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 28 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - F1
     - Retiming that adds a cycle fails the locked bench: band-limit stage 3
       over two registers makes the latency 2,279 cycles, and the bench compares
       every output cycle with vectors whose first phase comes at 2,278. A patch
       in ECO 1's copy is wiped by ``make eco1-copy``, or, in ECO 1's list,
       changes ``dpac-eco1``'s netlist.
     - medium
     - Retiming only moves logic across a unit's existing registers; a patch of
       the grade goes to a copy of its own made from ECO 1's copy
       (``grade/fast/prepare.py``, ``grade/fast/rtl.patch``); a stage that needs
       another cycle is listed with its best figure.
     - No retiming was needed and the grade's RTL is ECO 1's (run
       ``fast-trial``). Every locked bench run passes on the grade's RTL
       (``signoff --only bench`` on ``signoff/dpac_fast.toml``, 15 of 15, latency
       2,278 cycles), and in run ``release-1.3`` sign-off's bench (15 of 15) and
       gate-level runs on the grade's netlists (``gatesim``, 24 of 24) pass. The grade's build writes neither ECO 1's
       copy nor its synthesized netlist.
   * - F2
     - Synthesis at 800 ps gives the released netlist: the flow's ABC call uses
       a script file, which ignores the period, and every adder already maps to
       Kogge-Stone, so the plan's first lever gives nothing.
     - medium
     - Synthesis is not a lever by period; the levers are SLVT on the critical
       cones, sizing and placement, then a delay-oriented ABC script on the
       units that still miss, with its area checked against the outline.
     - Run ``fast-trial``: the grade's synthesized netlist equals ECO 1's but for
       the source paths (69,541 cells and 9,255.7 um2 in both); the first placed
       report at 800 ps lists every failing endpoint by unit and stage
       (``grade/fast/endpoints.tcl``: one, -1.0 ps) with the SLVT share (2
       cells) and utilization (49.5%).
   * - F3
     - The outline would be sized again from ECO 1's netlist and its width
       rounded up by a site (200.880 um), failing the die-area goal and moving
       the east pins.
     - low
     - The grade takes dpac's outline and core as fixed numbers
       (``grade/fast/config.mk``) and every pin from dpac's
       (``grade/fast/pins.txt``).
     - ``make fast-outline-check`` compares die, core and every pin's layer and
       shape with dpac's (PASS, 73 ports; its ``-test`` fails on a moved core
       edge, a moved pin and a pin on another layer); on the final database
       too, and sign-off's ``die_area_um2`` goal passes with 26,537.9 um2 (run
       ``release-1.3``).
