handoff: hand-off views of both outlines, read back
=====================================================

The hand-off views were written from the final databases of the third
full-size routed run (full outline) and of run ``release-short`` (short
outline), copied into the build folder and used as they were: ``make -o
flow-final flow-handoff`` and ``make -o eco-short-final eco-short-handoff``, then
``make handoff-check``, ``make handoff-check-test`` and ``make handoff-compare``.
No flow stage and no sign-off run was repeated. The views had so far been made
only from an older database.

Cause and fix
-------------

The first ``flow-handoff`` on the new database wrote every view, but the SDCs it
handed over were the repository's own, which source the sign-off command's helper
for the mean clock arrival. Read without that helper's tree flag, the same
constraints count the budgets from the clock at the pin, and OpenROAD then timed a
west input 202 ps short of hold at SS::

    0.00    0.00 v input external delay
    ...
   -202.53   slack (VIOLATED)

With the flag set, the helper names the register nearest the mean and the same
path has +50.9 ps. ``flow/scripts/handoff_sdc.tcl`` now reads each mode's
constraints on the routed database with both corners loaded and writes them back
with ``write_sdc``, which keeps that register as ``-reference_pin`` and writes the
budgets as numbers::

    [INFO FLW-0977] Mode func, slow: mean arrival 274.9 ps; this pin 254.1 to 295.5 ps, midpoint 274.8 ps.
    [INFO FLW-0977] Mode func, fast: mean arrival 165.1 ps; this pin 153.2 to 177.0 ps, midpoint 165.1 ps.
    [INFO FLW-0979] Mode func, slow: setup WNS 35.55 ps, hold WNS 17.67 ps.
    [INFO FLW-0979] Mode func, fast: setup WNS 392.80 ps, hold WNS 6.22 ps.
    [INFO FLW-0978] Wrote .../build/handoff/dpac_func.sdc, reference u_fft_row_fwd/g_forward.u_span_16/delay_im[1][7]$_DFF_P_/CLK.

In mode ``shift`` the helper's choice is not usable. With ``scan_en`` held at 1
OpenSTA passes no clock through the kit's clock gates, so the helper's mean counts
only the free-running registers, and the functional reference register, which sits
behind a gate, has no clock at all (the first try stopped on an empty arrival
list). The shift SDC therefore counts from the free-running register nearest the
functional mean at both corners (5.5 ps from it at SS, 0.7 ps at FF for the full
outline).

The old netlist also held the fill, decap and tap cells, which have no Liberty
view, and OpenSTA warned once for each of their 15 masters::

    Warning 198: build/handoff/dpac.v line 68939, module DECAPx6_ASAP7_75t_L not found. Creating black box for FILLER_0_1003.

``dpac.v`` is now written without them. Each corner's session also lists the
kit's Liberty files it read, so that the check reads the same ones.

Results
-------

The SDC writer's figures on both databases, with the repository's constraints:

.. list-table::
   :header-rows: 1

   * - Outline, mode
     - Mean arrival SS / FF (ps)
     - Setup WNS SS / FF (ps)
     - Hold WNS SS / FF (ps)
   * - full, ``func``
     - 274.9 / 165.1
     - 35.55 / 392.80
     - 17.67 / 6.22
   * - full, ``shift``
     - (functional mean)
     - 2,767.50 / 2,859.11
     - 32.47 / 10.10
   * - short, ``func``
     - 282.8 / 169.9
     - 46.95 / 383.45
     - 21.00 / 4.32
   * - short, ``shift``
     - (functional mean)
     - 2,765.08 / 2,856.60
     - 32.13 / 10.03

The functional figures agree within 0.01 ps with sign-off's reports on the same
two databases (setup 35.547 ps at SS and hold 6.23 ps at FF for the full outline,
from a sign-off run on the third run's database that the runs table does not
list; 46.951 and 4.322 ps for ``release-short``). The shift hold figures are larger than
sign-off's because OpenSTA leaves the gated registers untimed in that mode.

``make handoff-check`` passed on both outlines in 3 min 7 s (two OpenSTA
sessions at a time). Some of its lines::

    PASS liberty: full: OpenSTA read dpac_slow.lib and dpac_fast.lib without a warning
    PASS names: full func slow: netlist, SPEF and dpac_func.sdc read without a warning
    PASS parasitics: full slow: every loaded net annotated (738 drivers without loads)
    PASS slack: full func fast: setup WNS 392.80 ps, hold WNS 6.22 ps, as the writer read them
    PASS chains: short: all 7940 registers of the chain list are in the netlist
    PASS ports: short: LEF, Liberty and netlist have the same 73 signal ports; 16 scan chains
    PASS gds: full: top cell dpac, 42 layers, bounding box 0 0 204.768 129.6 um, 131 cells, empty: fakeram7_128x64, fakeregfile_128x64
    PASS gds: short: top cell dpac, 42 layers, bounding box 0 0 204.768 117.72 um, 127 cells, empty: fakeram7_128x64, fakeregfile_128x64
    PASS pins: full: 204.768 x 129.6 um, pins 11 east, 35 south, 27 west
    PASS pins: every signal pin has the same layer and shape in full and short
    HANDOFF PASS: 0 failures

The drivers without annotation are the clock tree's dummy loads (674 in the full
outline) and unused memory read-data bits, whose nets have no load.

``make handoff-check-test`` passed: the check failed on each bad input, with
these lines::

    FAIL names: full func slow: constraints: Warning 366: dpac_func.sdc line 255, port 'in_ready' not found.
    FAIL gds: short: LEF pins without a GDS label on them: ['in_valid']
    FAIL pins: moved or new pins: ["in_valid [('M4', (0.0, 67.536, 0.084, 67.56))] in full, [('M4', (0.0, 68.496, 0.084, 68.52))] in short"]
    FAIL views: full: missing or empty: dpac_fast.lib

Liberty models against flat timing
----------------------------------

``make handoff-compare`` puts each model in a top of its own and times it in
OpenSTA against ``dpac.v`` with ``dpac.spef`` at the same corner, with the
hand-off SDC's drivers, loads and derates, no uncertainty and port delays of 0.
Setup is the time before a clock edge at the driver of ``clk`` by which an input
must arrive, hold the time after that edge for which it must stay, and
clock-to-output the arrival at an output pin after the edge. Each pair is taken three ways: with sign-off's 5%
derates (``ocv``; for the model this is a top's own derate on its arcs), without
derates (``nom``), and without derates or port drivers (``ideal``, the
conditions in which the model was written). Full outline, third full-size routed
run::

    corner  port            figure                flat_ocv  model_ocv   diff  flat_nom  model_nom   diff  flat_ideal model_ideal  diff
    slow    in_data[0]      hold                     194.5      168.8  -25.7     172.7      167.6   -5.1       148.9       148.9   0.0
    slow    in_data[0]      setup                   -113.6     -130.2  -16.6    -135.1     -131.4    3.7      -112.7      -112.7   0.0
    slow    in_data[11]     hold                     198.2      172.9  -25.4     177.1      171.7   -5.4       152.1       152.1   0.0
    slow    in_data[11]     setup                   -119.2     -134.7  -15.5    -139.9     -135.9    4.0      -116.2      -116.2   0.0
    slow    in_data[12]     hold                     181.5      156.1  -25.4     160.0      154.9   -5.1       135.7       135.7   0.0
    slow    in_data[12]     setup                   -100.2     -116.6  -16.5    -121.8     -117.8    4.0       -98.3       -98.3   0.0
    slow    in_data[23]     hold                     185.6      160.7  -24.9     164.7      159.5   -5.2       140.1       140.1   0.0
    slow    in_data[23]     setup                   -103.8     -119.9  -16.1    -125.2     -121.1    4.1      -101.3      -101.3   0.0
    slow    in_packet       hold                     185.8      160.8  -24.9     164.8      159.7   -5.2       140.2       140.2   0.0
    slow    in_packet       setup                   -103.9     -120.0  -16.1    -125.3     -121.2    4.1      -101.5      -101.5   0.0
    slow    in_tile_start   hold                     186.2      161.3  -24.9     165.3      160.1   -5.2       140.6       140.6   0.0
    slow    in_tile_start   setup                   -104.3     -120.4  -16.1    -125.6     -121.5    4.1      -101.8      -101.8   0.0
    slow    in_valid        hold                     185.7      160.8  -24.9     164.8      159.6   -5.2       140.2       140.2   0.0
    slow    in_valid        setup                   -103.9     -120.0  -16.1    -125.2     -121.2    4.1      -101.5      -101.5   0.0
    slow    out_line_end    clock_to_output_max      439.3      430.8   -8.5     418.4      410.3   -8.1       389.5       388.8  -0.7
    slow    out_line_end    clock_to_output_min      378.7      385.1    6.3     398.7      405.3    6.7       370.7       383.9  13.2
    slow    out_line_start  clock_to_output_max      440.6      432.1   -8.5     419.7      411.6   -8.1       390.8       390.1  -0.7
    slow    out_line_start  clock_to_output_min      379.9      386.2    6.3     399.9      406.6    6.6       371.9       385.1  13.2
    slow    out_phase[0]    clock_to_output_max      444.1      438.9   -5.2     422.9      418.0   -5.0       397.2       396.5  -0.8
    slow    out_phase[0]    clock_to_output_min      382.0      392.2   10.2     402.1      412.8   10.7       377.2       391.3  14.1
    slow    out_phase[1]    clock_to_output_max      448.0      442.6   -5.4     426.7      421.5   -5.2       401.0       400.0  -1.0
    slow    out_phase[1]    clock_to_output_min      385.4      395.4   10.0     405.7      416.3   10.6       380.8       394.8  14.0
    slow    out_phase[2]    clock_to_output_max      438.6      433.2   -5.4     417.7      412.6   -5.1       392.0       391.1  -0.9
    slow    out_phase[2]    clock_to_output_min      377.1      387.3   10.2     396.9      407.7   10.8       372.0       386.2  14.2
    slow    out_phase[3]    clock_to_output_max      440.7      435.4   -5.2     419.7      414.7   -5.0       394.0       393.2  -0.8
    slow    out_phase[3]    clock_to_output_min      378.8      389.1   10.4     398.7      409.6   10.9       373.8       388.1  14.3
    slow    out_phase[4]    clock_to_output_max      439.3      434.3   -5.0     418.4      413.6   -4.8       392.7       392.1  -0.6
    slow    out_phase[4]    clock_to_output_min      377.7      388.2   10.5     397.6      408.6   11.1       372.6       387.2  14.5
    slow    out_phase[5]    clock_to_output_max      439.5      434.3   -5.2     418.6      413.6   -5.0       392.9       392.1  -0.8
    slow    out_phase[5]    clock_to_output_min      377.8      388.2   10.4     397.7      408.6   10.9       372.8       387.1  14.3
    slow    out_phase[6]    clock_to_output_max      438.6      433.6   -5.1     417.8      412.9   -4.8       392.1       391.5  -0.6
    slow    out_phase[6]    clock_to_output_min      377.1      387.6   10.5     397.0      408.0   11.1       372.1       386.6  14.5
    slow    out_phase[7]    clock_to_output_max      438.5      433.4   -5.2     417.7      412.7   -4.9       392.0       391.2  -0.7
    slow    out_phase[7]    clock_to_output_min      376.7      387.4   10.7     396.6      407.8   11.2       371.7       386.3  14.7
    slow    out_valid       clock_to_output_max      451.8      443.1   -8.6     430.2      422.0   -8.2       401.4       400.6  -0.8
    slow    out_valid       clock_to_output_min      389.3      395.9    6.6     409.8      416.7    6.9       381.8       395.3  13.5
    fast    in_data[0]      hold                     128.7      118.1  -10.6     116.2      117.5    1.3       108.6       108.6   0.0
    fast    in_data[0]      setup                    -79.3      -92.7  -13.4     -91.6      -93.3   -1.7       -84.5       -84.5   0.0
    fast    in_data[11]     hold                     129.8      119.5  -10.3     117.8      119.0    1.2       109.5       109.5   0.0
    fast    in_data[11]     setup                    -82.1      -94.9  -12.8     -93.9      -95.5   -1.6       -86.1       -86.1   0.0
    fast    in_data[12]     hold                     121.4      110.6  -10.7     108.8      110.1    1.2       100.7       100.7   0.0
    fast    in_data[12]     setup                    -72.8      -86.1  -13.2     -85.0      -86.7   -1.6       -77.4       -77.4   0.0
    fast    in_data[23]     hold                     122.6      112.0  -10.6     110.3      111.5    1.2       102.0       102.0   0.0
    fast    in_data[23]     setup                    -74.6      -87.6  -13.0     -86.6      -88.2   -1.6       -78.8       -78.8   0.0
    fast    in_packet       hold                     122.7      112.1  -10.5     110.3      111.5    1.2       102.1       102.1   0.0
    fast    in_packet       setup                    -74.7      -87.7  -13.0     -86.7      -88.3   -1.6       -78.8       -78.8   0.0
    fast    in_tile_start   hold                     122.9      112.3  -10.5     110.5      111.7    1.2       102.3       102.3   0.0
    fast    in_tile_start   setup                    -74.9      -87.9  -13.0     -86.9      -88.5   -1.6       -79.1       -79.1   0.0
    fast    in_valid        hold                     122.7      112.1  -10.6     110.3      111.5    1.2       102.1       102.1   0.0
    fast    in_valid        setup                    -74.7      -87.7  -13.0     -86.7      -88.2   -1.6       -78.8       -78.8   0.0
    fast    out_line_end    clock_to_output_max      250.2      249.7   -0.5     238.3      237.8   -0.5       227.9       227.3  -0.6
    fast    out_line_end    clock_to_output_min      218.7      225.9    7.2     230.2      237.8    7.5       220.1       227.2   7.1
    fast    out_line_start  clock_to_output_max      250.8      250.2   -0.6     238.9      238.3   -0.5       228.5       227.8  -0.7
    fast    out_line_start  clock_to_output_min      219.3      226.4    7.1     230.9      238.3    7.4       220.8       227.8   7.1
    fast    out_phase[0]    clock_to_output_max      251.2      251.7    0.5     239.3      239.7    0.4       229.9       229.2  -0.8
    fast    out_phase[0]    clock_to_output_min      219.8      227.5    7.7     231.4      239.5    8.1       222.2       229.0   6.8
    fast    out_phase[1]    clock_to_output_max      253.2      253.4    0.3     241.1      241.4    0.2       231.8       230.9  -0.9
    fast    out_phase[1]    clock_to_output_min      221.4      228.9    7.5     233.0      240.9    7.9       223.9       230.4   6.6
    fast    out_phase[2]    clock_to_output_max      248.8      249.1    0.3     236.9      237.2    0.3       227.6       226.7  -0.9
    fast    out_phase[2]    clock_to_output_min      217.7      225.3    7.6     229.2      237.2    8.0       220.0       226.7   6.7
    fast    out_phase[3]    clock_to_output_max      249.4      249.9    0.4     237.6      238.0    0.4       228.2       227.5  -0.8
    fast    out_phase[3]    clock_to_output_min      218.4      226.0    7.6     229.8      237.9    8.1       220.7       227.4   6.7
    fast    out_phase[4]    clock_to_output_max      248.8      249.4    0.6     236.9      237.5    0.6       227.6       227.0  -0.6
    fast    out_phase[4]    clock_to_output_min      217.8      225.6    7.9     229.2      237.5    8.3       220.1       227.0   6.9
    fast    out_phase[5]    clock_to_output_max      249.0      249.4    0.4     237.1      237.6    0.4       227.8       227.1  -0.8
    fast    out_phase[5]    clock_to_output_min      217.9      225.7    7.7     229.4      237.5    8.1       220.3       227.0   6.8
    fast    out_phase[6]    clock_to_output_max      248.6      249.2    0.6     236.8      237.3    0.6       227.4       226.8  -0.6
    fast    out_phase[6]    clock_to_output_min      217.6      225.5    7.9     229.0      237.3    8.3       219.9       226.8   6.9
    fast    out_phase[7]    clock_to_output_max      248.1      248.7    0.5     236.3      236.8    0.5       227.0       226.3  -0.7
    fast    out_phase[7]    clock_to_output_min      217.1      224.9    7.9     228.5      236.8    8.3       219.4       226.3   6.9
    fast    out_valid       clock_to_output_max      256.2      255.5   -0.7     244.0      243.4   -0.6       233.7       232.9  -0.8
    fast    out_valid       clock_to_output_min      223.5      230.6    7.2     235.2      242.8    7.5       225.1       232.3   7.1

Under the writing conditions the model's setup and hold equal the flat block's
and its latest clock-to-output lies within 1.2 ps, so the arcs are right for what
they hold. Three causes make the differences that exceed a few picoseconds:

* ``write_timing_model`` sets the session's derates aside, so the models are
  nominal. A top's derate restores the clock-to-output arcs, but not the setup
  and hold arcs, which miss the 21 ps (SS) and 12 ps (FF) that OCV adds to the
  block's clock and data paths.
* Each output has one clock-to-output arc, from its latest path, so the earliest
  change is 13 to 15 ps too late at SS and 7 ps at FF (``ideal`` columns).
* The arcs are scalars, taken with ideal edges at the pins. The slews of the
  port drivers in the flat timing, above all the ``BUFx4_ASAP7_75t_L`` on
  ``clk``, move the figures by 4 to 9 ps at SS and under 2 ps at FF (``nom``
  columns against ``ideal``).

The short outline, run ``release-short``, gives the same picture (model with a
top derate minus flat with sign-off's, ps):

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup
     - Hold
     - Clock to output, latest
     - Clock to output, earliest
   * - SS
     - -16.2 to -15.7
     - -26.4 to -26.2
     - -9.5 to -6.4
     - +5.4 to +10.0
   * - FF
     - -13.0 to -12.6
     - -11.5 to -11.2
     - -1.4 to -0.1
     - +6.1 to +7.6

None of this is repaired in the models. The integration notes give the margins
and say that the chip is safe within the port budgets, which sign-off holds with
its own derates, and should be signed off flat.

Not checked
-----------

* OpenSTA's ``report_lib_cell`` crashes (segmentation fault after ``Timing
  arcs``) on the slow model of either outline, and runs once the
  clock-tree-path arcs on ``clk`` are removed from a copy. The check reads the models and their pins instead and
  counts the arcs from the Liberty text.
* No chip placed, routed or powered the LEF. Its obstruction covers M1 to M9,
  including the M9 supply straps that are the block's power pins, and no chip
  grid was connected to them.
* The GDS was read but not merged into a chip or run through a deck at that
  level. Its memory cells are empty.
* The netlist was not simulated from the hand-off folder, and no model of the
  shift mode or of the TT corner was written. The models have no power data.

Release 1.0
-----------

The same targets ran on the final databases of run ``release-1.0``, whose record
gives their results: ``make handoff-check`` passed with 0 failures, the check's
bad inputs failed as they must, and the model-against-flat differences moved by
at most 1.5 ps from the table above. *Integration notes* carry that run's figures.
