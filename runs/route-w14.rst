route-w14: clock tree, routing, GDS and the whole sign-off run
==============================================================

The database of run ``place-ports`` taken through ``make flow-final`` on eight
threads (clock tree, global route, detailed route, fill, extraction, GDS), then
the project's own checks on the final database and one whole ``signoff run
signoff/dpac.toml -j 10``. The flow's figures use the flow SDC, with ``scan_en``
free; sign-off's use the mode SDCs.

Clock tree. The 19 clock pins of the 11 memories are taken off ``clk`` before the
tree is built and hung on early taps after it, each memory with its own BUFx12
beside its pins::

    [INFO FLW-0973] Memory clock u_band_limit: tap clk_regs, advance 138.0 ps at SS, 85.8 ps at FF.
    [INFO FLW-0973] Memory clock u_transpose_1: tap delaynet_8_clk, advance 155.3 ps at SS, 93.3 ps at FF.
    [INFO FLW-0973] Memory clock u_transpose_2: tap clknet_0_clk, advance 174.9 ps at SS, 102.3 ps at FF.
    [INFO FLW-0974] After the tree at slow: setup WNS -11.9 ps, TNS -11.9 ps, hold WNS 14.9 ps.

Repair after the tree added 2,161 hold buffers, most of them on scan hops from
one register's QN to the next one's SI, and global route 163 more.

Global route: no overflow (M2 33%, M3 20%, M4 and above under 8%), setup WNS
-0.3 ps at SS on the path from ``scan_en`` into a clock gate's test pin, which
exists only in the flow SDC. Detailed route went from 23,025 violations after
the first pass to 2 after the fourth and kept those 2 through the remaining
passes (about 75 minutes in all). Final report on the extracted parasitics::

    slow: setup WNS 28.1 ps, TNS 0.0 ps, hold WNS 16.5 ps, TNS 0.0 ps
    fast: setup WNS 176.5 ps, TNS 0.0 ps, hold WNS 3.1 ps, TNS 0.0 ps

Own checks on the final database. The floorplan and scan check passed every rule
(SLVT 379 of 68,882 instances, 0.6%). The clock report passed::

    corner      min     mean      max     skew
    slow      286.7    306.4    337.5     50.8
    fast      170.0    183.0    202.1     32.1
    Port registers (38), offset from the mean, limit 45.5 ps
    slow       -0.1      2.8      0
    fast       -4.5     -0.4      0
    Memory inputs: 1307 and 64 tied, timed for hold at FF: 1307, worst 52.1 ps, below zero: 0

with every memory clock at least 75.7 ps ahead of the registers at FF. These
figures are estimates for the memory clock nets, whose parasitics were lost (see
below). The scan shift and reset simulations could not compile the final netlist.

Sign-off verdict: SIGNOFF FAIL, in 18 minutes. Figures from its report::

    setup slack func SS +28.1 ps, hold slack func FF +1.8 ps, shift SS setup +2,778 ps
    clock skew 47.3 ps, port skew 10.9 ps, clock slew 45.3 ps
    drc_violations 0 (34,463 markers in rules that stock blocks also break, not judged)
    router_violations 2, placed cells 68,882, cell area 9,362 um2, utilization 51.0%

lock, design, bench, coverage, mutants, size and goals passed. drc, lvs, slack,
corners, clocks, sdc, constrained, exceptions, placement, macros, grid and
antenna had every item of their own pass and failed only on rows of
``signoff/pending`` under which nothing failed any more. The real misses:

.. list-table::
   :header-rows: 1

   * - Checks
     - Cause
     - Fix
   * - rtl, structure, crossings, equiv, gatesim (final netlist), power, ir,
       parasitics
     - each memory clock driver had the same name as the net it drives, so Yosys
       rejects the final netlist and the SPEF loses those 11 nets
     - the clock tree script names the drivers ``..._driver``; not yet rerun
   * - electrical
     - the 16 ``scan_out`` pins were driven by their AND gates with no buffer,
       because a tied output gets no port buffer
     - scan stitching now adds a BUFx2 at the pin; checked after a replay of
       global placement's buffering on this netlist, not yet routed
   * - routing
     - 2 M4 spacing violations where mask memories 0 and 1 meet the
       ``mask_word`` registers beside their pins
     - open
   * - record
     - no row in ``runs/signoff.csv`` yet
     - written by the next clean run with ``--record``

Not run here: ``make signoff`` as one command from a clean checkout (its parts
were run one by one as above), and the hand-off views (``make flow-handoff``).
The design is not signed off.
