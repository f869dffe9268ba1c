Integration notes
=================

The DPAC encoder is a hard block with one clock and one supply pair. Two copies sit
on the die, one for each eye, between the wavefront propagation engine to the west
and the SLM formatter to the east. This page lists what the chip needs to know to
place, connect and time it. The stream protocol is in *Interface of the DPAC
encoder*.

Clock and reset
---------------

``clk`` runs at 1.10 GHz (909 ps) in functional mode and at 200 MHz in scan shift.
Both modes are timed with propagated clocks, 27 ps of setup and 8 ps of hold
uncertainty, so the chip's clock should reach the pin with no more skew than that
budget assumes.

``rst_n`` is synchronous and active low. The chip's reset controller must
synchronize it to ``clk`` before the pin, because the block has no synchronizer of
its own (its scan flops have no asynchronous reset). One cycle low is enough to
reset the whole block. The interface document gives the first cycle in which the
block accepts a word after reset.

Port budgets
------------

The budgets count from the mean clock arrival at the block's registers, so the
chip's timing should use the block's Liberty model, which carries the arrival.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget inside the block
     - Outside
   * - ``in_*``
     - west
     - the rest of the period after 365 ps of input delay
     - driven like a ``BUFx2_ASAP7_75t_L``
   * - ``out_*``
     - east
     - the period less 410 ps of output delay
     - 10 fF load
   * - ``rst_n``, ``scan_*``
     - south
     - 60% of the period (40% outside)
     - driven like a ``BUFx2_ASAP7_75t_L``, 10 fF on ``scan_out``
   * - ``clk``
     - south
     -
     - driven like a ``BUFx4_ASAP7_75t_L``

Every input is registered next to its pin and every output leaves a register next
to its pin, so the block adds no combinational path between its neighbours.

Pins and outline
----------------

Inputs lie on the west edge and outputs on the east edge, both in the lower 85% of
their edge. Clock, reset and scan pins lie on the south edge, and the north edge has
no pins. The west, east and south pins keep their coordinates in the short outline,
where a strip of the north edge is given to the eye-tracking accelerator, so the
chip's routing to the block is the same for both outlines.

Signals use M1 to M7. M8 and M9 carry only power, and the M9 straps are the
block's supply pins (``VDD`` and ``VSS``). The chip's grid should connect to every
M9 strap.

Power
-----

The static IR drop inside the block stays within 3% of the supply at the
workload's power, with each transpose macro counted at 3 mW and each mask macro at
1.5 mW. The chip's own grid adds its drop on top, so the chip's share of the
supply budget must leave room for the block's.

Scan
----

There are sixteen scan chains from ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted
at 200 MHz with ``scan_en`` high. The kit's scan flip-flop has only an inverted
output, so every hop inverts the data, and the ``scan_out`` gate and buffer do
not: a chain with an odd number of registers inverts it. The hand-off's
``dpac_scan_chains.json`` lists each chain's registers from ``scan_in`` to
``scan_out``; the short outline keeps the full-size layout's chains.

Hand-off views
--------------

``make flow-handoff`` (full outline) and ``make eco-short-handoff`` (short
outline) write the views into ``build/handoff`` and ``build/handoff-short``:

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``dpac.gds``, ``dpac.lef``
     - the layout, and its abstract with pins and obstructions
   * - ``dpac.v``, ``dpac.spef``
     - the final netlist and its extracted parasitics (the flow's extraction)
   * - ``dpac_slow.lib``, ``dpac_fast.lib``
     - Liberty timing models in the functional mode at SS and FF, each written
       in an OpenROAD session with only that corner's libraries loaded, from the
       functional SDC without the port drivers and loads, with propagated clocks
   * - ``dpac_common.sdc``, ``dpac_func.sdc``, ``dpac_shift.sdc``
     - the block's constraints by mode
   * - ``dpac_scan_chains.json``
     - the scan chains, register by register
