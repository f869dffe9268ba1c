release-full: make signoff from a clean clone, full outline
============================================================

``make signoff`` on a clean clone of commit 7cb6f4c with an empty build folder:
synthesis, floorplan, global placement with scan stitching, placement, clock
tree, global and detailed route, fill, extraction and GDS on eight threads, then
the project's own checks on the final database and the whole ``signoff run
signoff/dpac.toml -j 8 --record``. The flow took 2 h 0 min and the sign-off run
23 min. The flow's figures use the flow SDC, with ``scan_en`` free; sign-off's
use the mode SDCs.

Changes since ``route-w14``: the memory clock drivers are named apart from their
nets, scan stitching puts a BUFx2 between each ``scan_out`` gate and its pin, and
the three mask macros stand one 2.16 um row grid apart.

Clock tree::

    [INFO FLW-0972] 19 clock pins of 11 memories taken off clk.
    [INFO FLW-0973] Memory clock u_band_limit: tap delaynet_9_clk, advance 134.6 ps at SS, 86.6 ps at FF.
    [INFO FLW-0973] Memory clock u_transpose_1: tap delaynet_8_clk, advance 143.7 ps at SS, 86.2 ps at FF.
    [INFO FLW-0973] Memory clock u_transpose_2: tap clknet_0_clk, advance 159.1 ps at SS, 93.0 ps at FF.
    [INFO RSZ-0032] Inserted 2132 hold buffers.
    [INFO FLW-0974] After the tree at slow: setup WNS 1.1 ps, TNS 0.0 ps, hold WNS 10.6 ps.

Global route: no overflow (M2 32.9%, M3 19.8%, M4 and above under 8%), 140 more
hold buffers. Its setup repair ended at -14.2 ps on ``scan_en`` into a clock
gate's test enable, a path that only the flow SDC times (in sign-off's modes
``scan_en`` is a constant, or the period is 5 ns). Detailed route: 21,728
violations after the first pass, 61 after the fourth and 0 after the eighth, in
59 minutes (23.6 GB). The two M4 spacing violations of ``route-w14`` at the mask
macros are gone. Final report on the extracted parasitics::

    [INFO FLW-0975] slow: setup WNS 30.3 ps, TNS 0.0 ps, hold WNS 5.9 ps, TNS 0.0 ps
    [INFO FLW-0975] fast: setup WNS 144.4 ps, TNS 0.0 ps, hold WNS 5.0 ps, TNS 0.0 ps

Own checks on the final database, all passed::

    PASS utilization: 49.83% (9182 um2 of cells and 3331 um2 of macros in 25112 um2)
    PASS slvt: 348 of 68908 instances (0.5%)
    PASS keep-out: 11 macros below 85% and clear of the edges
    PASS orientation: no macro turned, both transposes face their channels
    PASS pins: 73 signal pins on their edges
    PASS layers: signals on M1 to M7, supply pins on M9
    PASS test-enable: 10 clock gates and 7940 scan registers on scan_en
    PASS scan: 16 chains of 496 to 497 registers
    scan shift: PASS 16 chains, 7940 registers, 1122 cycles
    reset x: PASS 19 outputs from cycle 4 of 400, rst_n low for 1 cycles

    corner      min     mean      max     skew
    slow      277.6    295.8    336.4     58.7
    fast      163.5    177.1    206.2     42.7
    Worst slew at a register clock pin, any corner: 40.3 ps
    Port registers (38), offset from the mean, limit 45.5 ps
    slow       15.0     21.8      0
    fast        7.8     12.9      0
    Memory inputs: 1307 and 64 tied, timed for hold at FF: 1307, worst 49.5 ps, below zero: 0

Every memory clock pin is 76.6 to 95.2 ps ahead of the register mean at FF (at
least 60 ps). The memory timing views are typical only, so these advances and
the memory paths are estimates.

First sign-off run: SIGNOFF FAIL. Besides rows of ``signoff/pending`` under
which nothing failed any more (the name clash of ``route-w14`` is gone: rtl,
structure, crossings, equiv, gatesim, power, ir and parasitics all ran), two
checks failed on their own items:

.. list-table::
   :header-rows: 1

   * - Check
     - Item and figure
     - Cause
     - Fix
   * - rtl
     - 672 of 7,025 registers' next states differ from the RTL; 1,223 RTL and
       1,120 netlist registers without a partner
     - synthesis maps the 8- and 16-word delay lines of the FFT butterflies as
       memories and packs their words into two wide words, so the netlist's
       ``delay_im[0][0..111]`` pair by name with the wrong RTL words
       (``delay_im[0..15][0..13]``); equiv (final against synthesized netlist)
       passed
     - ``[[retimed]]`` for ``*.u_span_16.delay_*`` and ``*.u_span_8.delay_*``;
       rerun with ``--only rtl``: 8,145 of 8,145 registers' next states proved
       equal to the RTL
   * - electrical
     - slew: 17 ``SE`` pins over 320 ps at SS, worst 325.2 ps (336 ps at FF)
     - one scan-enable net of 74 loads behind a BUFx10, 88.8 fF; the wire adds
       104.5 ps of delay, and global route's estimate kept the far pins just
       under the limit
     - open, see below

The routed-database ECO that was tried for the slew miss split the net's loads
between two BUFx6f and routed the changed nets again after an incremental
global route. Its detailed route on the loaded routed design routed every net
once more (603,467 violations at 30% of the first pass, 24.8 GB) and was
stopped; the ECO was taken out of the flow. The miss stands in
``signoff/pending``; the next full run repairs with a slew margin before
routing.

Second run, ``make signoff`` again in the same clone at commit 175dc60 (the
stages were kept except the final one, which was rebuilt unchanged after the
withdrawn ECO; the own checks passed as above): SIGNOFF OPEN, 27 checks passed,
``electrical`` open on the listed slew miss, written to ``runs/signoff.csv``::

    SIGNOFF OPEN dpac (not signed off): 27 passed; open: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures from its report: setup slack +38.5 ps at SS (func; the flow's own final
report said +30.3 ps), hold +16.2 ps at SS and +5.0 ps at FF in both modes,
shift setup +2,752 ps; clock skew 54.0 ps, port skew 22.2 ps, clock slew
35.9 ps; 68,908 placed cells, 9,361 um2 of cells, 51.0% utilization after the
tree and repair; 254,246 um of wire, 0 router and 0 deck violations (34,446
markers in rules that stock blocks also break, not judged); LVS pass; 121.5 mW
on the workload at TT, IR drop 1.57% (VDD) and 1.57% (VSS); gatesim passed every
bench run on the synthesized and the final netlist from three random starts and
from all ones; rtl proved all 8,145 registers' next states equal to the RTL. The
memories' views are typical only, so the paths through them, their power and
the drop are estimates.

Third run, with global route repairing slew at a 10% margin (commit 988dfc6,
global route onwards rebuilt, then ``make signoff``). Global route's repair found
2 nets over the tighter limit and added 3 buffers, but not on the scan-enable
net: after detailed routing its far pins stood at up to 329.3 ps (18 pins over
320 ps in the flow's final report), and the flow's setup WNS at SS fell from
30.3 to 21.2 ps. Global route's estimate for that net lies more than 10% under
the extracted slew, so a margin does not reach it. The change was reverted, and
the records and ``runs/signoff.csv`` stay those of the second run. Next: give
the scan-enable tree's nets a routing rule on the upper layers or a bound on
their length before routing, or a routed-database ECO that reroutes only the
changed nets.
