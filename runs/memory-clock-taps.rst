memory-clock-taps: the first transpose's clock advance
======================================================

In run ``release-1.0`` the first transpose's banks 0, 1 and 3 were clocked 54.6
to 59.9 ps ahead of the registers' mean arrival at FF, under the plan's floor of
60 ps, although the tree step had logged 75.4 ps for that unit::

    [INFO FLW-0973] Memory clock u_transpose_1: tap delaynet_9_clk, advance 119.3 ps at SS, 75.4 ps at FF.

This record traces the 20 ps and changes the tree step (``cts_memory_tap.tcl``).
The trials ran on release 1.0's placed database, whose ``3_5_place_dp.odb`` is
the same file (equal SHA-1) as that of release 1.1.

Cause
-----

We timed release 1.0's ``4_cts.odb`` again with the clock report, under three
clock wire settings, against the final database with sign-off's extraction. The
table gives the advance at FF, lowest and highest pin of each unit, and the
registers' mean arrival at FF.

.. list-table::
   :header-rows: 1

   * - Parasitics
     - First transpose
     - Second transpose
     - Masks
     - Register mean
   * - tree step's log (platform clock RC, before the clocks were propagated)
     - 75.4
     - 97.3
     - 88.3
     - 
   * - ``4_cts``, platform clock RC (51.4 ohm and 0.145 fF per um)
     - 58.1 to 69.9
     - 98.2 to 116.2
     - 102.8 to 120.4
     - 234.4
   * - ``4_cts``, ``set_wire_rc -clock -layer M5`` (the old clock report)
     - 59.6 to 65.5
     - 96.5 to 104.2
     - 84.4 to 92.2
     - 201.3
   * - ``4_cts``, fitted clock RC (26.4 ohm and 0.114 fF per um)
     - 51.7 to 57.9
     - 87.0 to 95.4
     - 77.6 to 86.1
     - 183.4
   * - ``6_final``, sign-off's extraction
     - 54.6 to 60.6
     - 91.2 to 98.2
     - 74.8 to 80.6
     - 178.1

Three faults added up:

* The walk measured the advance before the hook set the clocks propagated. In
  that state the same database reads 79.3 ps at SS where the propagated tree
  reads 92.1 ps.
* The hook estimated clock wires with the platform's clock RC. The tree's delay
  lies in its long nets, which route on M5 and M6, and sign-off's extraction
  gives the clock nets of 10 um and more that top out there a median 26.4 ohm and
  0.114 fF per um. The platform's figure placed the registers' mean 56 ps late at
  FF, and a late mean reads as a large advance.
* Timing repair and legalization ran after the walk. On the trial database they
  moved the mask drivers onto the column of the tap's driver, which changed the
  tap net's Steiner tree. The wire delay from ``delaybuf_9_clk/Y`` to the
  driver of bank 1 went from 14.6 to 30.2 ps at FF, the slew at that driver's
  input from 60 to 94 ps, and the bank's advance from 68.5 to 45.1 ps, all
  after the walk had measured it.

With the fitted RC, the estimate of each memory's advance came within 5.5 ps of
the extraction (5.3 ps below it to 5.5 ps above it), and the mean within 5.3 ps.

Change
------

* ``flow/scripts/clock_rc.tcl`` sets the clock wire RC to the fitted values. The
  tree hook and the clock report (placement and tree stages) source it.
* The hook sets the clocks propagated before it measures.
* Each memory's driver is the smallest of ``BUFx12``, ``BUFx16f`` and ``BUFx24``
  that brings the slew at its clock pins under 35 ps at SS, or the largest. The
  masks keep ``BUFx12`` (31.7 to 32.7 ps). A transpose macro has two clock pins
  and reaches 39.5 to 40.3 ps with ``BUFx24`` (51 ps with ``BUFx12`` in release
  1.0).
* The walk stops at 66 ps at FF, the floor plus the largest error of the fitted
  estimate (the 75 ps target with its hand-set 15 ps is gone).
* After repair and legalization the hook measures again, and a unit under 66 ps
  at FF goes back up one level until it meets it or reaches the root.

Trial on release 1.0's placement::

    [INFO FLW-0977] Memory clock u_transpose_1: 48.4 ps at FF after repair, one level up from delaynet_9_clk.
    [INFO FLW-0973] Memory clock u_band_limit: tap delaynet_9_clk, advance 132.7 ps at SS, 87.2 ps at FF.
    [INFO FLW-0973] Memory clock u_transpose_1: tap delaynet_8_clk, advance 138.0 ps at SS, 78.4 ps at FF.
    [INFO FLW-0973] Memory clock u_transpose_2: tap clknet_0_clk, advance 158.2 ps at SS, 90.5 ps at FF.

The clock report on that ``4_cts.odb`` read 74.2 to 83.5 ps for the first
transpose, 85.8 to 97.0 ps for the second and 84.7 to 88.0 ps for the masks at
FF, with 141.8 ps of setup slack into the memories at SS, and passed.

Result
------

Release 1.1 built both outlines with the new hook. The clock report on each final
database, at FF (ps):

.. list-table::
   :header-rows: 1

   * - Outline
     - Unit
     - Tap
     - Tree step, after repair
     - Final, extracted
   * - full
     - first transpose
     - ``delaynet_8_clk`` (one level up after repair)
     - 78.4
     - 81.0 to 87.8
   * - full
     - second transpose
     - ``clknet_0_clk``
     - 90.5
     - 90.5 to 99.3
   * - full
     - masks
     - ``delaynet_9_clk``
     - 87.2
     - 78.0 to 80.4
   * - short
     - first transpose
     - ``delaynet_9_clk``
     - 66.8
     - 58.3 to 69.2
   * - short
     - second transpose
     - ``clknet_0_clk``
     - 94.2
     - 92.2 to 100.3
   * - short
     - masks
     - ``delaynet_9_clk`` (one level up after repair)
     - 80.8
     - 72.7 to 81.5

The full outline meets the floor everywhere, and its memory inputs' worst hold at
FF went from +23.8 to +48.6 ps, with 145.2 ps of setup into the memories at SS.
In the short outline the first transpose's banks 1 and 3 end at 58.3 to 59.9 ps,
so the report fails there and the miss stands in the pending list. Its tap net
``delaynet_9_clk`` also carries the masks' drivers, and routing took 8.5 ps of
the unit's advance, more than the 6 ps that
we had allowed from release 1.0's full outline (there the final advance came
2.6 ps above the estimate). Memory hold still passes at every input (worst +28.3
ps at FF). A shared tap net whose loads are far apart keeps this sensitivity
to the route. A group driver next to the tap, with its own net to the unit,
would take the unit off the shared net. We did not try that.

After release 1.1
-----------------

The ECO stage now measures each unit's advance at FF on the routed block's
extraction, which reads the clock report's figures to 0.1 ps, and gives a unit
under the 60 ps floor the SLVT flavour of its drivers. The flavours share
footprint and pins, so no wire changes and the extraction stays exact. In run
``hold-eco`` the short outline's first transpose went from 58.3 to 61.3 ps at
FF, with hold and setup unchanged; the full outline's units were all over the
floor and the stage changed nothing there. A first version moved the unit one
level up the tree instead (28.3 ps earlier on the estimate), which changes two
clock nets that must then be routed again, and was dropped with the window
route (run ``hold-eco``).
