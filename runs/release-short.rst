release-short: the short outline to GDS and its whole sign-off run
===================================================================

``make signoff-short`` in the clean clone of run ``release-full``: the ECO of
``eco/short`` from the full-size globally placed database of that run, then the
project's own checks on its final database and ``signoff run
signoff/dpac_short.toml -j 8 --record``. Commits bf073c9 to 175dc60 landed in
the clone while it ran; none of them changed an input or a command of the ECO's
stages. The frozen table compared the final layout with the full-size final
database of ``release-full`` as it stood after its second sign-off run.

Floorplan and placement::

    [INFO FLW-0981] Die 204.768 x 129.6 um becomes 204.768 x 117.720 um.
    [INFO FLW-0984] Removed 4217 taps, 2 special wires and 2 supply pins of the full-size grid.
    [INFO FLW-0985] Moved 5994 cells from the strip under the new north edge.
    [INFO FLW-0981] 60 port registers and their repeaters moved beside their pins.

Timing repair at placement found no setup violation (worst slack +86.9 ps at SS,
ideal clocks). Clock tree::

    [INFO FLW-0973] Memory clock u_band_limit: tap clk_regs, advance 109.2 ps at SS, 69.5 ps at FF.
    [INFO FLW-0973] Memory clock u_transpose_1: tap delaynet_10_clk, advance 129.3 ps at SS, 80.1 ps at FF.
    [INFO FLW-0973] Memory clock u_transpose_2: tap clknet_0_clk, advance 170.1 ps at SS, 100.3 ps at FF.
    [INFO RSZ-0032] Inserted 2119 hold buffers.
    [INFO FLW-0974] After the tree at slow: setup WNS 3.4 ps, TNS 0.0 ps, hold WNS 20.1 ps.

Global route: no overflow (M2 38.8%, M3 23.0%), 352 more hold buffers. Detailed
route: 22,497 violations after the first pass, 0 after the sixth, in 74 minutes
(22.6 GB; part of it beside a second router run). Final report::

    [INFO FLW-0975] slow: setup WNS 35.7 ps, TNS 0.0 ps, hold WNS 21.0 ps, TNS 0.0 ps
    [INFO FLW-0975] fast: setup WNS 211.1 ps, TNS 0.0 ps, hold WNS 4.3 ps, TNS 0.0 ps

Own checks, all passed. Utilization is that of the frozen scan netlist at
floorplan over the short core::

    PASS utilization: 55.05% (9182 um2 of cells and 3331 um2 of macros in 22731 um2)
    PASS slvt: 331 of 69253 instances (0.5%)
    PASS keep-out: 11 macros below 85% and clear of the edges
    PASS pins: 73 signal pins on their edges
    PASS scan: 16 chains of 496 to 497 registers
    scan shift: PASS 16 chains, 7940 registers, 1122 cycles
    reset x: PASS 19 outputs from cycle 4 of 400, rst_n low for 1 cycles

    corner      min     mean      max     skew
    slow      278.3    304.2    344.6     66.3
    fast      163.7    182.2    204.0     40.3
    Port registers (38), offset from the mean, limit 45.5 ps
    slow       10.7     39.7      0
    fast        3.0     21.2      0
    Memory inputs: 1307 and 64 tied, timed for hold at FF: 1307, worst 36.7 ps, below zero: 0

The scan shift followed the chain list of the full-size layout, so the chains
are unchanged. The mask memories' clock advance at FF is 62.0 to 66.4 ps (at
least 60 ps), the transposes' 69.6 to 103.2 ps; these rest on the typical-only
memory views and are estimates.

Sign-off verdict::

    SIGNOFF PASS dpac-short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures from its report: setup slack +47.0 ps at SS (func), hold +21.0 ps at SS
and +4.3 ps at FF in both modes, shift setup +2,752 ps; clock skew 63.5 ps, port
skew 38.8 ps, clock slew 47.6 ps; 69,253 placed cells, 9,385 um2 of cells, 56.4%
utilization after the tree and repair; 270,387 um of wire, 0 router and 0 deck
violations; 121.9 mW on the workload at TT, IR drop 1.55%. Frozen: ports, logic
and pin shapes unchanged from the full-size layout (4,491 cells added, 4,146
removed and 578 resized, which the logic item allows only as buffers, inverter
pairs and sizes). The memories' timing and power
views are typical only, so the paths through them, their power and the drop are
estimates.
