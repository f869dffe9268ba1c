synth-widths: trial synthesis at three word widths
==================================================

The FFT word width ``FFT_WIDTH`` is the sizing parameter, 14 to 16, and the
estimate is about 50,000 placed instances. We synthesized the full design at each
width with ``make flow-synth`` and ``VERILOG_TOP_PARAMS="FFT_WIDTH W"`` in work
folders of their own, with the flow's synthesis settings (hierarchical, LVT,
SLVT barred, empty adder map). Counts are from Yosys's ``synth_stat.txt``; the
cell area leaves out the macros' 3,233 um2 of Liberty area. The scan netlist's
area comes from the floorplan step, after every flop became an SDFH.

.. list-table::
   :header-rows: 1

   * - W
     - Cells (11 macros included)
     - Cell area (um2)
     - Scan flops
     - Scan netlist cell area (um2)
     - Placed instances
   * - 14
     - 68,648
     - 8,604
     - 7,948
     - 9,183
     - 64,991 (run ``place-w14``)
   * - 15
     - 72,503
     - 9,077
     - 8,355
     - 9,687
     - 68,565 (run ``place-w15``)
   * - 16
     - 77,338
     - 9,682
     - not placed
     - not placed
     - not placed

We count placed instances as every standard cell and macro in the database after
detailed placement, tap cells excluded (4,212 at W = 14, 4,260 at 15). Every width
is above the estimate, and the count grows by about 4,000 a bit, so W = 14 comes
nearest and is the width of the RTL from now on. The twiddle multipliers of the
four FFTs take most of the growth (``dpac_twiddle_fine`` has about 6,100 cells an
instance at W = 15). The bench cases were regenerated from the model at W = 14 and
the bench passes on them (run ``bench-w14``).

Not checked: W = 16 was not placed, since synthesis alone already puts it
furthest from the estimate.
