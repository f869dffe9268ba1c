Run fast-layout: the 1.25 GHz grade through the clock tree, global route and detailed route
===========================================================================================

Working tree on top of commit 8f11896, 2026-12-24 and 25, build folder
``build/fast-flow``, eight threads a stage, from the placement of run
``fast-trial``: ``make fast-global-route``, then ``make fast-final``. The
route ran alone. Figures at SS are with 5% OCV and 27 ps of uncertainty.

Clock tree and global route
---------------------------

After the tree (log ``4_1_cts``, propagated clocks, repair in the tree step's
hook): 8 setup buffers and 2,165 hold buffers (release 1.2's ``dpac``: 2,445);
setup WNS +1.1 ps at SS, hold WNS +17.9 ps at SS and +9.0 ps at FF on the
flow's estimates. The memory groups' taps: band limit 84.1 ps of advance at FF,
first transpose 76.4 ps, second transpose 90.8 ps.

Global route (log ``5_1_grt``): no overflow on any layer (M2 34.2%, M3 20.3%
of their tracks), 367,554 um of wire. Repair on the global-route estimates
started at -40.0 ps (a write-mask input of the first transpose's third bank)
with 133 failing endpoints, and ended at +0.17 ps with 45 buffers, 56 cells
resized (43 of them to SLVT) and one clone; 190 hold buffers. No antenna
violation. ``flow/scripts/clock_report.tcl`` on ``5_1_grt``: skew 60.5 ps at SS
and 35.1 ps at FF, port registers 17.0 ps at most from the mean (limit 40 ps),
least memory clock advance at FF 90.6 ps (a mask macro), worst hold slack at
the 1,307 timed memory inputs 59.5 ps at FF, clock report pass; worst register
clock pin slew 80.3 ps on the estimate.

Detailed route
--------------

``5_2_route``: 0 markers after the router's passes, 38.0 minutes, 23.1 GB at
the peak (release 1.2's ``dpac``: 40.5 minutes, 23.5 GB).

ECO stage, first attempt
------------------------

On the routed extraction (log ``5_eco_1_extract``): no pin over the slew or
capacitance limit; setup WNS +14.5 ps at SS and +293.5 ps at FF, hold WNS
+22.2 ps at SS and +5.1 ps at FF. Memory clock advance at FF on the
extraction: 78.8, 82.4 and 90.7 ps (band limit, first and second transpose).
The hold round repaired to 10.0 ps at FF with 45 buffers (89 nets to route).

The released ECO stage routes the changed nets with the router's incremental
mode in the whole block. Here it stopped on two pins without access points
(DRT-1231, scan inputs of the inverse column FFT's delay lines), and its retry
ended at 121 markers after eight passes: 117 metal spacing, 2 shorts and 2
cut spacing, between clock trunk nets (``clknet_0`` of the gated clocks of the
row FFT, band limit, egress, first transpose and column FFT, ``delaynet_7_clk``)
and the supply rails (log ``5_eco_2_route``). The stage was stopped in its
check. This is the failure that ECO 1 met in the full outline (run
``eco1-layout``), and the grade's ECO stage now routes every signal net again
on its guide with ECO 1's ``route.tcl``, checked by ECO 1's ``check_route.tcl``
(``grade/fast/route_eco.tcl``); the released levels' ECO stage is unchanged.

Clock slew
----------

On the same extraction, the register clock pins read up to 67.7 ps at SS
(``reset_pin``, on a leaf of the register tree with 10 registers) and 62.6 ps
at TT (a register of the second transpose), against the plan's 60 ps, which
sign-off measures at TT. 32 pins were over 55 ps at SS, on three leaves: two
of the second transpose's gated clock (``BUFx12`` with 16 and 21 registers)
and one of the register tree. The grade's ECO stage therefore repairs clock
leaves first (``grade/fast/clock_leaves.tcl``): a stronger buffer until the
leaf is under 55 ps at SS, and a split between two buffers on the same net
where the strongest is not enough.

Both changes were run up to the start of the route in this working tree (the
route was stopped, since the clean clone's route was running): the clock leaf
repair gave ``BUFx16f`` on the first leaf (57.5 to 53.6 ps at SS), and split the
two others (21 registers as 10 and 11, with 46.8 ps; 10 registers as 5 and 5,
with 58.8 ps on the split net's estimate, the kept half still carrying the old
net's extracted wire); the hold round then added 69 buffers, and 71,065 nets
were handed to the router on their guides. The stage's results are those of
run ``release-1.3``, which ran it in a clean clone.
