Run fast-trial: the 1.25 GHz grade placed at 800 ps
====================================================

Working tree on top of commit 424e5c0, 2026-12-24, build folder
``build/fast-flow``; ``make fast-place`` (14.2 min wall, 8 threads), then
``make fast-place-report fast-place-image``. Sources: ECO 1's patched copy,
copied again by ``grade/fast/prepare.py`` (no RTL patch of the grade), at
800 ps in ``constraints/fast/dpac_flow.sdc``. Floorplan with dpac's outline
and core as fixed numbers and every pin from ``grade/fast/pins.txt``.

Synthesis
---------

The synthesized netlist is ECO 1's: ``build/fast-flow/.../1_2_yosys.v`` and
``build/eco1-flow/.../1_2_yosys.v`` differ only in the source-file attributes
(the copy's path), and both synthesized databases hold 69,541 cells of
9,255.7 um2 (count of ``1_synth.odb``, macros excluded). The flow's ABC call
takes no period, so the clock changes nothing here.

Outline and pins
----------------

``grade/fast/check_outline.tcl`` on the grade's ``2_floorplan.odb`` against
dpac's ``6_final.odb``: ``PASS die`` (0 0 204768 129600), ``PASS core``
(2160 2160 202608 127440), ``PASS pins: 73 ports of dpac, 73 of the grade,
0 differ``. On a copy with the core one row lower, ``in_valid`` 0.96 um north
and ``scan_out[3]`` on M6 it printed ``FAIL core`` and ``FAIL pins`` with both
ports (``grade/fast/outline_bad.tcl``).

Butterfly feedback loops
------------------------

``grade/fast/endpoints.tcl``: the worst path from the end of each delay line
to its head (a one-word line is its own register ``a_re``/``a_im``), at SS
with 5% OCV and 27 ps uncertainty, ideal clocks.

=========================  =====================================  ===============================
Butterfly                  synthesized netlist, no wires: slack   placed (3_place): slack, arrival
=========================  =====================================  ===============================
row/col forward, span 16   +236.0                                 +164.2 / +182.4 ps, 571 / 555 ps
row/col forward, span 8    +207.2                                 +149.4 / +114.7 ps, 599 / 635 ps
row/col forward, span 4    +193.2                                 +120.4 / +138.6 ps, 628 / 606 ps
row/col forward, span 2    +190.8                                 +133.0 / +137.9 ps, 611 / 606 ps
row/col forward, span 1    (not listed in this run)               +141.7 / +138.4 ps, 608 / 606 ps
inverse, spans 16 to 1     +254.5 or more                         +187.7 or more
=========================  =====================================  ===============================

Every loop closes at 800 ps with at least 114.7 ps to spare (column forward,
span 8) after placement, so none needs more than the flow's sizing. The
synthesized-netlist figures come from ``2_floorplan.odb`` before buffering, and
that run listed spans 16 to 2 only; its endpoint table is meaningless (scan_en
unbuffered, slack of -24 ns) and is not used.

First placed report at 800 ps
-----------------------------

``flow/scripts/report_place.tcl`` on ``3_place.odb`` (placement parasitics,
ideal clocks, scan flops and clock gates in)::

  placed standard cells (taps excluded): 67007
    of which buffers: 2842
    of which SLVT: 2 (0.0%)
  tap cells: 4217
  macros: 11
  cell area: 9095 um2, macro area: 3331 um2
  utilization: 49.5% of 200.4 x 125.3 um
  setup at slow: WNS -1.0 ps, TNS -1.0 ps
  setup at fast: WNS 292.0 ps, TNS 0.0 ps

Failing endpoints by unit and stage (``grade/fast/endpoints.tcl``, slack under
0 ps)::

  endpoints under 0 ps of slack: 1
  u_fft_row_fwd  g_forward.u_twiddle_fine/im_sum_held   1   -1.0  from u_fft_row_fwd/g_forward.u_twiddle_fine/x

The placement repair (``repair_timing`` after global placement) met two
endpoints of -8.3 ps with two threshold-voltage swaps (log ``3_4_place_resized``:
``Found 2 endpoints with setup violations``, WNS -8.255 to +4.040 ps); the
legalized design then reads -1.0 ps on one endpoint of the row FFT's fine
twiddle multiplier. SLVT: 2 of 67,007 cells.

The plan's estimate of about -73 ps came from the released design's slack at
909 ps. At 909 ps the flow's timing-driven placement and its design repair
had nothing to do on the 74 endpoints under 110 ps of slack (dpac's placed
database, ``endpoints.tcl`` with a 110 ps window: band-limit stage 3 from the
gain register at +44.0 ps, the fine twiddle sums and carries of every FFT at
+72.8 to +107.3 ps, column forward span 8 at +100.2 ps). At 800 ps the same
placement and design repair buffered and sized those cones: the band-limit
stage 3 paths, the worst at 909 ps, are no longer among the five worst.

Picture: ``runs/fast-place.png`` (cells coloured by unit).

Next: clock tree and global route at 800 ps, judged there before routing.
