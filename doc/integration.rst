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
and ``make handoff-check`` passed on them.

Hand-off views
--------------

``make flow-handoff`` writes the views of the full outline into ``build/handoff``,
and ``make eco-short-handoff`` those of the short outline into
``build/handoff-short``. Each reads nothing but the final database of its outline
(``6_final.odb`` with the flow's SPEF and GDS), so all views of one outline
describe one routed layout. No view is kept in the repository.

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
     - the flow's extracted parasitics, one set for both corners
     - copied from the final report, which extracts with sign-off's cut
       resistances
   * - ``dpac_func.sdc``, ``dpac_shift.sdc``
     - the constraints of each mode, with every port delay written as a number
     - ``flow/scripts/handoff_sdc.tcl``, from the repository's constraints read
       on the routed database with both corners loaded
   * - ``dpac_slow.lib``, ``dpac_fast.lib``
     - Liberty timing models of mode ``func`` at SS and FF
     - ``write_timing_model``, in an OpenROAD session of their own for each corner
       and from the functional constraints without port drivers and loads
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

* OpenSTA reads both Liberty models. Every west input and ``rst_n`` must carry
  setup and hold arcs, every east output a clock-to-output arc, and ``clk`` its
  clock-tree-path arcs.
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
``in_valid`` moved 0.96 um north, and a folder without ``dpac_fast.lib``, and
passes only if each one fails. ``make handoff-compare`` times each Liberty model
against the block timed flat (see *Liberty models*).

Clock
-----

``clk`` runs at 1.10 GHz (909 ps) in functional mode and at 200 MHz in scan shift.
Both modes are timed with propagated clocks, 27 ps of setup and 8 ps of hold
uncertainty, so the chip's clock should reach the pin with no more skew than that
budget assumes.

The block's registers see the clock about 275 ps (SS) after it reaches the pin.
The chip's tree must deliver ``clk`` to the block's pin that much earlier than to
its own registers that exchange data with the block, so that both sides count the
port budgets from the same edge. The mean arrival is the one that sign-off uses
for the port budgets. The models also carry the spread as clock-tree-path arcs on
``clk``: the earliest clock pin (the memories, which are clocked ahead of the
registers on purpose) and the latest register, without derates.

.. list-table:: Clock insertion from the edge at the driver of ``clk`` (ps)
   :header-rows: 1

   * - Outline
     - Corner
     - Mean register arrival
     - Model, earliest pin
     - Model, latest register
   * - full
     - SS
     - 274.7
     - 103.1
     - 292.4
   * - full
     - FF
     - 165.9
     - 65.1
     - 181.3
   * - short
     - SS
     - 274.9
     - 101.5
     - 289.1
   * - short
     - FF
     - 165.3
     - 63.7
     - 180.4

The mean arrivals come from the SDC writer's session with a ``BUFx4_ASAP7_75t_L``
driving ``clk``, and the model's arcs from the model writer's session with an
ideal edge at the pin.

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

.. list-table:: Reference registers of the hand-off SDCs, arrival midpoints (ps)
   :header-rows: 1

   * - Outline
     - Mode
     - Register
     - SS
     - FF
   * - full
     - ``func``
     - ``u_fft_row_fwd/g_forward.u_twiddle_fine/cosine_held[5]$_DFF_P_``
     - 274.8
     - 165.8
   * - full
     - ``shift``
     - ``u_fft_col_inv/g_inverse.u_span_8/token_delay[0]$_SDFF_PP0_``
     - 277.6
     - 162.8
   * - short
     - ``func``
     - ``u_encode/re_1[12]$_DFF_P_``
     - 274.9
     - 165.3
   * - short
     - ``shift``
     - ``u_fft_row_inv/g_inverse.u_twiddle_fine/token_delay[2]$_SDFF_PP0_``
     - 283.2
     - 166.6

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

Each model holds setup and hold arcs to ``clk`` on the west inputs, ``rst_n`` and
``scan_in``, clock-to-output arcs on the east outputs, and the clock-tree-path
arcs on ``clk``. They are written in mode ``func``, so ``scan_en`` and
``scan_out`` have no arcs, and ``VDD`` and ``VSS`` appear as plain input pins.

``make handoff-compare`` places each model in a top of its own and times it in
OpenSTA against the block timed flat from ``dpac.v`` and ``dpac.spef``, at the same
corner and with the same drivers, loads and derates. With ideal edges at the pins
and no derate, as the models were written, the setup and hold arcs equal the flat
figures and the latest clock-to-output lies within 1.2 ps. Three things make the
rest of the difference:

* The models carry no derate, because ``write_timing_model`` sets the session's
  derates aside. A top's own 5% derate scales the model's clock-to-output arcs but
  not its setup and hold arcs, which lack the 12 to 22 ps that OCV adds to the
  block's clock and data paths.
* Each output has one clock-to-output arc, from the latest path, so the earliest
  output change is 13 to 15 ps too late at SS and 7 ps at FF.
* The arcs are scalars taken with ideal edges at the pins, so they do not follow
  the slew of the driver on ``clk``, which moves the flat figures by up to 9 ps
  at SS and 2 ps at FF.

.. list-table:: Model with a 5% top derate minus the flat block with sign-off's derates (ps)
   :header-rows: 1

   * - Outline
     - Corner
     - Setup, west inputs
     - Hold, west inputs
     - Clock to output, latest
     - Clock to output, earliest
   * - full
     - SS
     - -16.2 to -15.3
     - -26.2 to -25.5
     - -9.6 to -6.2
     - +6.2 to +10.3
   * - full
     - FF
     - -12.8 to -12.2
     - -11.4 to -11.1
     - -1.8 to -0.3
     - +6.1 to +7.5
   * - short
     - SS
     - -15.0 to -14.6
     - -26.3 to -25.8
     - -9.5 to -6.7
     - +4.3 to +9.7
   * - short
     - FF
     - -12.2 to -12.0
     - -10.9 to -10.7
     - -1.4 to -0.4
     - +5.6 to +7.5

Apart from the latest clock-to-output at FF, which lies within 1.8 ps, every
entry errs in the optimistic direction. A chip that keeps the port budgets
above is safe whatever the model says, because sign-off holds the block to those
budgets with its own derates. A chip that relies on the models beyond the budgets
should add the margins of this table, or time the block flat with ``dpac.v`` and
``dpac.spef`` (``read_spef -path`` with the instance name), which is also how the
chip should be signed off.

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

The models do not time scan shift. With ``scan_en`` held at 1, OpenSTA passes no
clock through the kit's clock gates and leaves the gated registers unclocked, so
``dpac_shift.sdc`` read in OpenSTA times only the free-running registers. Sign-off
times all of them in both modes, and at 5 ns the shift paths keep over 2.7 ns of
setup slack.

Estimates
---------

The kit gives the memories a typical timing view only, so these figures are
estimates: the memory clock advance and every path into or out of a memory, the
models' earliest clock-tree path (a memory clock pin), the block's power (most of
it in the memories) and its IR drop. The port paths and the models' setup, hold
and clock-to-output arcs run between port registers and the pins and do not pass
through a memory.
