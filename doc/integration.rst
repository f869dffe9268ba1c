Integration notes
=================

The DPAC encoder is a hard block with one clock and one supply pair. Two copies sit
on the die, one for each eye, between the wavefront propagation engine to the west
and the SLM formatter to the east. This page lists what the chip needs to know to
place, connect and time it. The stream protocol is in *Interface of the DPAC
encoder*.

The block comes in two outlines from the same frozen netlist: the full outline
(204.768 x 129.600 um) and the short one (204.768 x 117.720 um), which gives a
strip of the north edge to the eye-tracking accelerator. Figures here come from
the views of both outlines made in run ``release-1.0`` (``runs/release-1.0.rst``),
and ``make handoff-check`` passed on them. The Liberty models and the figures of
the models come from run ``handoff-models``, made from the same databases, except
where a table names another run (the fitted ``clk`` capacitance and the
models' pessimism, from the current views). The
views of release 1.1 (run ``release-1.1``) pass ``make handoff-check`` and
``make handoff-compare`` too, and so do the short outline's views made again from
run ``hold-eco``'s final database, in which four clock drivers of the first
transpose are SLVT.

ECO 1, checkerboard select
--------------------------

ECO 1 is delivered in both outlines, as the levels ``dpac-eco1`` and
``dpac-short-eco1``. The top sees no new port, pin or outline, and the latency
and throughput do not change. The one addition is a packet type on the west
stream, tag 5, whose header bit 0 sets ``invert`` for every tile that starts after
it. With ``invert`` set, the tile's checkerboard sites are swapped (see *Interface
of the DPAC encoder*). The bit resets to 0, so as long as the propagation engine
sends no tag-5 packet, an ECO 1 block gives exactly the phases of releases 1.0 and
1.1. Note that releases 1.0 and 1.1 discard tag 5 as an unknown tag, so the same
stream gives uninverted tiles there. Both ECO levels are signed off (run
``release-1.2``), with the same ports, pins and clock budget as their bases, and
their views (``make eco1-handoff`` and ``eco1-short-handoff``) pass the hand-off
checks; the clock insertion and reference-register tables below include them.

1.25 GHz grade, ``dpac-fast``
-----------------------------

``dpac-fast`` is the released function (ECO 1's RTL) implemented again for a
second product at 1.25 GHz (800 ps), in the full outline. For the chip it is a
drop-in for ``dpac-eco1``: the same ports, the same die (204.768 x 129.600 um)
and every signal pin at the same layer and shape (``make fast-outline-check``
on the final database, and ``make fast-handoff-check``, which compares its LEF
with the full outline's views of release 1.2), so the chip's routing to the
block is the same for both grades. The stream protocol, the latency of 2,278
cycles and the tile interval of 1,024 cycles are the released ones. Its views
are made by ``make fast-handoff`` into ``build/handoff-fast`` with the grade's
mode constraints (``constraints/fast``). Figures in this section come from run
``release-1.3``.

Clock. ``clk`` runs at 800 ps in ``func`` and at 5 ns in ``shift``, with the
same uncertainties and derates as the 1.10 GHz grade. The registers see the
clock about 280 ps (SS) after the pin, 4.5 ps later than in ``dpac``.

.. list-table:: Clock insertion from the edge at the driver of ``clk`` (ps), run ``release-1.3``
   :header-rows: 1

   * - Outline
     - Corner
     - Mean register arrival
     - Model, earliest pin
     - Model, latest register
   * - fast
     - SS
     - 280.5
     - 100.1
     - 316.7
   * - fast
     - FF
     - 167.5
     - 65.8
     - 193.1

.. list-table:: Reference registers of the hand-off SDCs, arrival midpoints (ps), run ``release-1.3``
   :header-rows: 1

   * - Outline
     - Mode
     - Register
     - SS
     - FF
   * - fast
     - ``func``
     - ``u_fft_row_fwd/g_forward.u_span_16/delay_re[2][8]$_DFF_P_``
     - 280.4
     - 167.6
   * - fast
     - ``shift``
     - ``u_encode/token_delay[26]$_SDFF_PP0_``
     - 283.6
     - 164.4

Both tables are written by ``scripts/integration_tables.py`` from the grade's
views of run ``release-1.3``.

Port timing. The port budgets keep their absolute values, since the
neighbours' own paths do not shrink with our clock: ``in_*`` arrive up to
365 ps after the clock and ``out_*`` must be valid 410 ps before the next edge,
which leaves the block 435 ps and 390 ps of its 800 ps. ``rst_n`` and
``scan_*`` keep 40% of their mode's period (320 ps in ``func``, 2,000 ps in
``shift``). The Liberty models of the grade carry these arcs per mode and
corner, and ``make fast-handoff-compare`` compares every arc with the block
timed flat.

Power. Sign-off's workload at TT gives 140.0 mW, of which 97.8 mW are the
macros (3.41 mW for each transpose macro and 1.71 mW for each mask macro,
scaled to the clock), and the static IR drop is 1.99% of the supply; both
figures are estimates on typical-only memory views. The supply pins and the
grid are those of ``dpac``.

Timing inside the block. Setup at SS is +16.4 ps and hold at FF +13.1 ps in
both modes at sign-off. The grade has 77,167 placed cells against 70,023 in
``dpac-eco1``: its ECO stage added 6,188 hold buffers in a round aimed at 20 ps
and two clock buffers (see
*Tralee-DPAC encoder: specification and plan*, section Speed grade at
1.25 GHz).

Hand-off views
--------------

``make flow-handoff`` writes the views of the full outline into ``build/handoff``,
and ``make eco-short-handoff`` those of the short outline into
``build/handoff-short``. Each reads nothing but the final database of its outline
(``6_final.odb`` with its GDS) and one SPEF, ``HANDOFF_SPEF`` for the full outline
and ``HANDOFF_SHORT_SPEF`` for the short one, by default the flow's own
``6_final.spef``. All views of one outline therefore describe one routed layout
with one set of parasitics, and the SPEF handed over is the one that the models
and SDCs were made from. No view is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - File
     - Content
     - How it is made
   * - ``dpac.gds``
     - the layout, top cell ``dpac``; the memory cells ``fakeram7_128x64`` and
       ``fakeregfile_128x64`` are empty, because the kit has no layout for them
     - the flow's merged GDS, copied
   * - ``dpac.lef``
     - the abstract: outline, signal pins, the M9 supply straps as pins ``VDD``
       and ``VSS``, and an obstruction on every layer over the block
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``dpac.v``
     - the final netlist, without fill, decap and tap cells, which have no
       timing view and stand in the GDS
     - ``write_verilog -remove_cells`` with the kit's physical-only cells
   * - ``dpac.spef``
     - the extracted parasitics, one set for both corners
     - the final report's SPEF (``HANDOFF_SPEF``, ``HANDOFF_SHORT_SPEF``), which
       is extracted with sign-off's cut resistances, copied
   * - ``dpac_func.sdc``, ``dpac_shift.sdc``
     - the constraints of each mode, with every port delay written as a number
     - ``flow/scripts/handoff_sdc.tcl``, from the repository's constraints read
       on the routed database with both corners loaded
   * - ``dpac_MODE_CORNER_max.lib``, ``dpac_MODE_CORNER_min.lib``
     - Liberty timing models of modes ``func`` and ``shift`` at ``slow`` (SS) and
       ``fast`` (FF), eight files: the late arcs for ``read_liberty -max`` and
       the early ones for ``read_liberty -min``
     - ``flow/scripts/handoff_model.tcl`` from the block timed flat in OpenROAD,
       a session for each mode and corner, then
       ``flow/scripts/handoff_model_fit.tcl`` in OpenSTA (see *Liberty models*)
   * - ``dpac_scan_chains.json``
     - the scan chains, register by register
     - the list that scan stitching wrote at global placement, copied
   * - ``libraries_slow.txt``, ``libraries_fast.txt``
     - the kit's Liberty files that each corner's session read
     - written with the models

``make handoff-check`` reads the views of both outlines back in the tools that use
them and fails on a missing view, on any warning while OpenSTA reads the netlist,
SPEF and SDCs (an unmatched name among them), or on a moved pin. It runs these
steps:

* OpenSTA reads the eight Liberty models. In the functional models every west
  input, ``rst_n`` and ``scan_in`` must carry setup and hold arcs and every east
  output a clock-to-output arc. In the shift models ``scan_in`` and ``scan_en``
  must carry setup and hold arcs and ``scan_out`` clock-to-output arcs. In all of
  them ``clk`` must carry its clock-tree-path arcs.
* For each mode and corner, OpenSTA reads the kit's libraries, ``dpac.v``,
  ``dpac.spef`` and the mode's SDC in a fresh session. No warning may follow the
  kit's libraries, every driver with loads must be annotated, and the worst setup
  and hold slack must be those that the SDC's writer read with the repository's
  constraints (within 0.5 ps). Every register of the chain list must be in the
  netlist.
* KLayout reads the GDS: one top cell ``dpac``, its bounding box equal to the LEF
  outline, no empty cell but the two memories, and a label of every LEF pin's
  name on that pin.
* The LEF, the Liberty models and the netlist have the same signal ports, every
  signal pin lies on the west, east or south edge, and each one has the same
  layer and shape in both outlines.

``make handoff-check-test`` runs the same check on a full-outline SDC with a
delay on a port that the block does not have, a short-outline LEF with
``in_valid`` moved 0.96 um north, and a folder without
``dpac_func_fast_max.lib``, and passes only if each one fails. ``make
handoff-compare`` times every arc of the models against the block timed flat (see
*Liberty models*).

Clock
-----

``clk`` runs at 1.10 GHz (909 ps) in functional mode and at 200 MHz in scan shift.
Both modes are timed with propagated clocks, 27 ps of setup and 8 ps of hold
uncertainty, so the chip's clock should reach the pin with no more skew than that
budget assumes.

``clk`` may stop, low or high, between any two edges. The block keeps its state
and goes on at the next edge.

The block's registers see the clock about 276 ps (SS) after it reaches the pin.
The chip's tree must deliver ``clk`` to the block's pin that much earlier than to
its own registers that exchange data with the block, so that both sides count the
port budgets from the same edge. The mean arrival is the one that sign-off uses
for the port budgets. The models also carry the spread as clock-tree-path arcs on
``clk``: the earliest clock pin (the memories, which are clocked ahead of the
registers on purpose) and the latest register, with sign-off's derates and as
tables over the transition at ``clk``.

.. list-table:: Clock insertion from the edge at the driver of ``clk`` (ps), run ``release-1.2``
   :header-rows: 1

   * - Outline
     - Corner
     - Mean register arrival
     - Model, earliest pin
     - Model, latest register
   * - full
     - SS
     - 276.0
     - 96.1
     - 311.1
   * - full
     - FF
     - 165.3
     - 62.7
     - 190.7
   * - short
     - SS
     - 275.2
     - 93.6
     - 309.7
   * - short
     - FF
     - 164.2
     - 60.7
     - 194.3
   * - full, ECO 1
     - SS
     - 275.2
     - 95.4
     - 310.3
   * - full, ECO 1
     - FF
     - 164.7
     - 62.2
     - 189.9
   * - short, ECO 1
     - SS
     - 274.9
     - 93.5
     - 309.4
   * - short, ECO 1
     - FF
     - 164.0
     - 60.6
     - 193.7

Both tables are written by ``scripts/integration_tables.py`` from the hand-off
views of each level in run ``release-1.2``. The mean arrivals come from the SDC writer's session with a ``BUFx4_ASAP7_75t_L``
driving ``clk``, and the model's arcs from the functional models at a 20 ps
transition at the pin.

Reset
-----

``rst_n`` is synchronous and active low. The chip's reset controller must
synchronize it to ``clk`` before the pin, because the block has no synchronizer of
its own (its scan flops have no asynchronous reset). One cycle low is enough to
reset the whole block. The interface document gives the first cycle in which the
block accepts a word after reset.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers. Every
input is registered next to its pin and every output leaves a register next to
its pin, so the block adds no combinational path between its neighbours.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Outside the block
     - Driver or load assumed
   * - ``in_*``
     - west
     - at most 365 ps after the mean arrival, at least 0 ps
     - ``BUFx2_ASAP7_75t_L``
   * - ``out_*``
     - east
     - 410 ps before the next edge at the mean arrival, at least 0 ps
     - 10 fF
   * - ``rst_n``, ``scan_*``
     - south
     - 40% of the period (363.6 ps in mode ``func``, 2,000 ps in ``shift``),
       at least 0 ps
     - ``BUFx2_ASAP7_75t_L``, 10 fF on ``scan_out``
   * - ``clk``
     - south
     -
     - ``BUFx4_ASAP7_75t_L``

In the repository's constraints the mean arrival is found by a helper of the
sign-off command, which the chip does not have. The hand-off SDCs therefore give
every port delay as a number against the clock pin of one register, named in the
header of each file, whose arrival lies nearest the mean at both corners. In mode
``shift`` OpenSTA leaves the gated registers unclocked (see *Scan*), so that SDC
uses the free-running register nearest the functional mode's mean. With
``-reference_pin`` the delays hold at any corner, and OpenSTA counts them from the
register's late arrival for setup and its early arrival for hold, as sign-off does.

.. list-table:: Reference registers of the hand-off SDCs, arrival midpoints (ps), run ``release-1.2``
   :header-rows: 1

   * - Outline
     - Mode
     - Register
     - SS
     - FF
   * - full
     - ``func``
     - ``u_encode/y[7][15]$_DFF_P_``
     - 275.9
     - 165.3
   * - full
     - ``shift``
     - ``u_fft_col_inv/g_inverse.u_twiddle_fine/token_delay[2]$_SDFF_PP0_``
     - 280.1
     - 162.6
   * - short
     - ``func``
     - ``u_fft_row_inv/g_inverse.u_twiddle_fine/re_sum_held[11]$_DFF_P_``
     - 275.2
     - 164.2
   * - short
     - ``shift``
     - ``u_transpose_1/read_count[3]$_SDFFE_PP0P_``
     - 284.3
     - 164.5
   * - full, ECO 1
     - ``func``
     - ``u_fft_col_inv/g_inverse.u_span_2/delay_im[0][9]$_DFF_P_``
     - 275.2
     - 164.8
   * - full, ECO 1
     - ``shift``
     - ``u_fft_col_inv/g_inverse.u_twiddle_fine/token_delay[2]$_SDFF_PP0_``
     - 280.1
     - 162.8
   * - short, ECO 1
     - ``func``
     - ``u_fft_row_fwd/g_forward.u_span_2/delay_re[0][3]$_DFF_P_``
     - 274.9
     - 164.0
   * - short, ECO 1
     - ``shift``
     - ``u_fft_col_fwd/g_forward.u_span_2/token_delay[1]$_SDFF_PP0_``
     - 284.7
     - 165.3

The chip will time the block flat with ``dpac.v`` and ``dpac.spef``, so the
hand-off SPEF must time it as sign-off does. It is the flow's own extraction of
the final database, made with the kit's rules and the cut resistances that
sign-off's extraction uses (``flow/scripts/extraction_rc.tcl``). The flow's
layer settings double the V1 and V2 resistance for the estimates before routing,
and the views of release 1.0 were extracted with that doubling. Read with their
functional SDCs, they give setup +20.5 ps at SS and hold +1.6 ps at FF for the
full outline, and +25.6 and +2.7 ps for the short one, where sign-off reads
+33.7 and +3.6 ps, and +29.0 and +3.9 ps. Those views are therefore pessimistic
by up to 13 ps. Extracted again with sign-off's values, the flow's SPEF equals
sign-off's extraction on every net of both outlines, and the same SDCs read
setup +33.7 ps at SS and hold +2.4 ps at FF for the full outline, and +29.0 and
+3.9 ps for the short one (run ``spef-correlation``). The full outline's hold
figure stays 1.2 ps below sign-off's because its SDC counts the port delays
from one register for both corners, while sign-off takes the register nearest
the mean at each corner. The next views will carry the new extraction.

Liberty models
--------------

Each mode has a pair of models at each corner. The functional models
(``dpac_func_*``) hold setup and hold arcs to ``clk`` on the west inputs,
``rst_n`` and ``scan_in``, and clock-to-output arcs on the east outputs. The shift
models (``dpac_shift_*``) time scan shift at 5 ns: setup and hold on ``scan_in``
and ``scan_en``, and clock-to-output on ``scan_out``. In both, ``clk`` carries
clock-tree-path arcs for the earliest clock pin (a memory, clocked ahead of the
registers on purpose) and the latest register. ``scan_en`` has no arc in the
functional models because it is held at 0 in that mode, and ``rst_n`` and the
stream ports have none in the shift models because shift does not use them.

The ``_max`` file of a pair holds the latest clock-to-output and the ``_min``
file the earliest, and both hold the same setup and hold arcs. A top reads them
as a pair, for example in mode ``func`` at SS::

    read_liberty -max dpac_func_slow_max.lib
    read_liberty -min dpac_func_slow_min.lib

One file cannot hold both, because OpenSTA keeps only the first of two
``rising_edge`` groups between the same pins.

How the models are made
~~~~~~~~~~~~~~~~~~~~~~~

``flow/scripts/handoff_model.tcl`` loads the routed block in OpenROAD with the
libraries of one corner and the hand-off SPEF, and reads the mode's constraints
with sign-off's derates (5% early and late on cells and nets, 10% on the
memories) but without the port drivers and loads. It then times the block flat
from an ideal edge at each pin and writes every arc as a table:

.. list-table::
   :header-rows: 1

   * - Arc
     - Indexed by
   * - setup and hold, each data edge
     - transition at ``clk`` and at the input (5 to 160 ps)
   * - clock to output, delay and output transition, each output edge
     - transition at ``clk`` (5 to 160 ps) and load on the output (1 to 40 fF)
   * - clock tree path, earliest and latest
     - transition at ``clk``

Every input pin carries the capacitance of its net, pins and wire. The clock pin
needs more care. The top's driver sees it as one lumped capacitance, whereas in
the block it drives about 100 um of wire whose resistance hides part of the
net's 13 fF. With the whole 13 fF on the pin, the top's clock reached the model
about 4 ps late at SS, which made setup and the earliest output optimistic.
``flow/scripts/handoff_model_fit.tcl`` therefore places each new model in a top
with the stated drivers and loads (``BUFx4_ASAP7_75t_L`` on ``clk``,
``BUFx2_ASAP7_75t_L`` on the inputs, 10 fF on the outputs) and gives ``clk`` a
capacitance range: the largest value at which no setup or earliest output arc is
optimistic against the flat block, and the smallest at which no hold or latest
output arc is. OpenSTA uses the lower end for early and the upper end for late
arrivals.

.. list-table:: Capacitance of ``clk`` fitted for ``BUFx4_ASAP7_75t_L`` (fF), views of runs ``release-1.1`` (full) and ``hold-eco`` (short)
   :header-rows: 1

   * - Outline
     - Mode
     - SS
     - FF
   * - full
     - ``func``
     - 9.97 to 10.84
     - 8.52 to 9.76
   * - full
     - ``shift``
     - 9.97 to 10.75
     - 8.52 to 9.76
   * - short
     - ``func``
     - 10.14 to 10.97
     - 8.69 to 10.45
   * - short
     - ``shift``
     - 10.14 to 10.97
     - 8.69 to 10.45

A top that drives ``clk`` with another cell should repeat the fit with that cell
in the constraints (``set_driving_cell`` in the sign-off constraints), or check
its own figures as ``make handoff-compare`` does.

In mode ``shift`` the models are measured with ``scan_en`` left free rather than
held at 1 (see *Scan*), and its path through the ``scan_out`` gates is set aside,
since changing ``scan_en`` changes the mode.

Derates in the top
~~~~~~~~~~~~~~~~~~

The models already hold the block's OCV, so the top must not count it again. It
sets derate 1.0 on the model's instance and keeps its own derates on its cells
and nets, including the drivers of the block's pins::

    set_timing_derate -cell_delay -early 1.0 [get_cells u_dpac]
    set_timing_derate -cell_delay -late 1.0 [get_cells u_dpac]
    set_timing_derate -cell_check -early 1.0 [get_cells u_dpac]
    set_timing_derate -cell_check -late 1.0 [get_cells u_dpac]

Pessimism
~~~~~~~~~

``make handoff-compare`` places each pair of models in a top of its own
(instance ``u_dpac``) and times every arc, for each edge at the port, in OpenSTA
against the block timed flat from ``dpac.v`` and ``dpac.spef``, at the same
corner and mode, with the stated drivers and loads, sign-off's derates on the
flat block and derate 1.0 on the model. Pessimism is the model's figure minus
the flat one in the direction that is safe for the top (a later setup or hold
limit, a later latest output, an earlier earliest output), and the comparison
fails if any arc is optimistic by more than 0.5 ps.

The figures below come from ``make handoff-compare`` in run ``hold-eco``, on the
views of the full outline made in run ``release-1.1`` and on those of the short
outline made again in run ``hold-eco``, each from its own final SPEF: every one of
the 704 arcs of each outline is between 0.0 and +1.0 ps (full) and 0.0 and
+1.4 ps (short) pessimistic, none optimistic. (Run ``handoff-models`` published a
table here whose functional rows were release 1.0's models, read from a file
that the comparison's test had overwritten; see that record.)

.. list-table:: Pessimism of the models against the flat block, least to most (ps)
   :header-rows: 1

   * - Outline
     - Mode
     - Corner
     - Setup
     - Hold
     - Clock to output, latest
     - Clock to output, earliest
   * - full
     - ``func``
     - SS
     - +0.1 to +1.0
     - +0.0 to +0.9
     - +0.2 to +1.0
     - +0.0 to +0.8
   * - full
     - ``func``
     - FF
     - +0.0 to +0.8
     - +0.0 to +0.9
     - +0.4 to +0.9
     - +0.0 to +0.4
   * - full
     - ``shift``
     - SS
     - +0.1 to +0.5
     - +0.4 to +0.7
     - +0.0 to +0.8
     - +0.0 to +0.8
   * - full
     - ``shift``
     - FF
     - +0.4 to +0.8
     - +0.0 to +0.3
     - +0.4 to +0.9
     - +0.0 to +0.4
   * - short
     - ``func``
     - SS
     - +0.1 to +1.0
     - +0.0 to +0.8
     - +0.2 to +0.8
     - +0.0 to +0.7
   * - short
     - ``func``
     - FF
     - +0.1 to +1.3
     - +0.0 to +1.3
     - +0.9 to +1.4
     - +0.0 to +0.3
   * - short
     - ``shift``
     - SS
     - +0.1 to +1.0
     - +0.0 to +0.8
     - +0.2 to +0.8
     - +0.0 to +0.6
   * - short
     - ``shift``
     - FF
     - +0.3 to +1.3
     - +0.0 to +1.3
     - +0.9 to +1.4
     - +0.0 to +0.3

The models hold at the stated drivers and loads, within the ranges of their
tables. A chip that keeps the port budgets above is safe whatever the model
says, because sign-off holds the block to those budgets. The chip should still
be signed off with the block flat, from ``dpac.v`` and ``dpac.spef``
(``read_spef -path`` with the instance name).

Pins and outline
----------------

Inputs lie on the west edge and outputs on the east edge, on M4, between 42.6 and
67.6 um above the south edge. Clock, reset and scan pins lie on the south edge on
M5, and the north edge has no pins. The 73 signal pins have the same layer and
shape in both outlines, so the chip's routing to the block is the same for both.

Signals use M1 to M7. M8 and M9 carry only power, and the M9 straps are the
block's supply pins (``VDD`` and ``VSS``, 23 straps each). The chip's grid should
connect to every M9 strap. The LEF obstructs every layer from the south edge up to
the last shape of the block (127.463 um in the full outline and 115.619 um in the
short one), so the chip cannot route over the block.

Power
-----

The static IR drop inside the block stays within 3% of the supply at the
workload's power, with each transpose macro counted at 3 mW and each mask macro at
1.5 mW. Sign-off reads 121.7 mW on the workload at TT with 1.61% of drop for the
full outline and 122.0 mW with 1.66% for the short one (run ``release-1.0``). The chip's own grid adds its drop on top, so the chip's
share of the supply budget must leave room for the block's.

Scan
----

There are sixteen scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, of 496
and 497 registers (7,940 in all), shifted at 200 MHz with ``scan_en`` high. The
kit's scan flip-flop has only an inverted output, so every hop inverts the data,
and the ``scan_out`` gate and buffer do not: a chain with an odd number of
registers inverts it. The hand-off's ``dpac_scan_chains.json`` lists each chain's
registers from ``scan_in`` to ``scan_out``, and the short outline keeps the
full-size layout's chains, which its netlist holds register for register.

With ``scan_en`` held at 1, OpenSTA passes no clock through the kit's clock gates
and leaves the gated registers unclocked, so ``dpac_shift.sdc`` read in OpenSTA
times only the free-running registers. Every chain starts and ends at a gated
register, so the shift models are measured with ``scan_en`` left free, which
clocks every register as the forced-open gates do in shift (see *Liberty
models*). Sign-off times all registers in both modes, and at 5 ns the shift paths
keep over 2.7 ns of setup slack.

Estimates
---------

The kit gives the memories a typical timing view only, so these figures are
estimates: the memory clock advance and every path into or out of a memory, the
models' earliest clock-tree path (a memory clock pin), the block's power (most of
it in the memories) and its IR drop. The port paths and the models' setup, hold
and clock-to-output arcs run between port registers and the pins and do not pass
through a memory.
