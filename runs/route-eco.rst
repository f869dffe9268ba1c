route-eco: slew ECO on the routed database
==========================================

The routed full-size database of the third ``release-full`` run (the one with
the 10% slew margin at global route, since taken back) misses one electrical
limit. On a fresh extraction in mode ``func``, 18 ``SE`` pins of the
scan-enable leaf net ``net6069`` (74 loads behind a BUFx10) are over the 320 ps
slew limit at both corners. We fix it after routing with the new make stage
``flow-eco``, which was run here on a copy of that database's ``5_route.odb``
(``make flow-eco -o flow-route FLOW_THREADS=6``).

Why the first attempt routed every net again
--------------------------------------------

The first attempt ran inside the final stage. It extracted the routed block,
split the net, and then ran ``detailed_route``. Its log shows track assignment
over every guide and far more violations than the original route had at the
same point of its first pass (3,667)::

    [INFO RCX-0045] Extract 68984 nets, 589169 rsegs, 589169 caps, 691803 ccs
    [INFO FLW-0995] ECO: 2 buffers added, 7 nets to route.
    [INFO DRT-0157] Number of guides:     585417
    [INFO DRT-0184] Done with 275129 vertical wires in 8 frboxes and 188423 horizontal wires in 5 frboxes.
        Completing 30% with 603467 violations.
        elapsed time = 00:04:43, memory = 24613.13 (MB).

The cause is ``extract_parasitics``. OpenRCX reorders the wires of every net
in the database before it extracts them, and in doing so it drops the router's
patch shapes. We counted the encoded wires of ``5_route.odb`` before and after
one extraction in a session that then wrote the database (path and patch counts
from the decoded wires, the changed nets by ``flow/scripts/wire_changes.py``):

.. list-table::
   :header-rows: 1

   * - Database
     - Routed nets
     - Wire paths
     - Patch shapes
   * - ``5_route.odb``
     - 68,919
     - 1,276,152
     - 115,048
   * - after ``extract_parasitics``
     - 68,919
     - 180,346
     - 0

46,252 nets came out with other decoded wires. The router reads the rewritten
wires as initial routing, so its first passes skip them, but they no longer meet its
rules (missing patches, pins that the decoded paths miss). The same order on
the small ORFS design ``gcd`` shows it in a few seconds. A plain
``detailed_route`` of its routed database ends the first pass with 4
violations and changes 5 nets, while after ``extract_parasitics`` it ends the
first pass with 5,698 violations and stops::

    [ERROR DRT-0206] checkConnectivity error.

``remove_fillers``, ``global_route -start_incremental`` and
``-end_incremental``, and ``odb::dbWire_destroy`` on three nets each left the
``gcd`` re-route at those same 5 changed nets, besides the destroyed ones. The
final stage itself writes ``6_final.odb`` before it extracts, and its 6_1_fill
step is a copy on ASAP7, so nothing else in it touched the wires.

A second finding
----------------

Without the extraction, the same edit on the whole block still cost as much as
the original routing pass. With the wires intact, every net has initial routing
and the router's first three passes run in its incremental mode, but each of
its work regions is still built with all the nets that cross it, and only the
unrouted ones are queued for routing. Pin access took 8 min 36 s, and the
first pass reached 16.9 GB at 20% (the original route had 13.0 GB there). We
stopped it at 20.7 GB. A second try with ``MALLOC_ARENA_MAX=2`` made pin
access much slower (10,000 of 43,102 groups after 13 minutes) and was stopped
before the first pass.

The stage
---------

``flow-eco`` runs seven short sessions between ``flow-route`` and
``flow-final``:

1. ``extract_limits.tcl`` extracts ``5_route.odb`` into a SPEF, with the kit's
   V1 and V2 resistance, reads ``constraints/dpac_func.sdc`` with both corners,
   and lists every net with a pin over a slew or capacitance limit. It never
   writes the database.
2. ``route_eco.tcl`` reads ``5_route.odb`` again. With no net listed it copies
   the database to ``5_eco.odb`` and stops. Otherwise it removes the fillers,
   starts an incremental global route, splits each listed net's loads in two
   halves along the longer side of their box, each behind a BUFx6f at its
   centre, legalizes only the new buffers (every other cell LOCKED), destroys
   the changed nets' wires and ends the incremental global route. It writes
   this as ``5_eco_edit.odb``. Then it cuts the block down to a window 5 um
   around the changed nets' guides, keeping every net that comes near the
   window whole with all its cells, and routes there in at most
   ``FLOW_ECO_ROUTE_ITERATIONS`` passes. DRT-1231 pins get their nets' wires
   destroyed and the route starts again.
3. ``merge_eco.tcl`` copies the wires of every net that the window route
   changed, whole, into ``5_eco_edit.odb``, also of a net that reaches beyond
   the window, and grows the check box to hold them. It places the fillers
   again, runs ``global_connect`` and ``check_antennas``, and writes
   ``5_eco.odb``.
4. ``check_window.tcl`` runs the router's rule check over the check box in the
   whole of ``5_route.odb``.
5. It runs the same check in the window route's own block.
6. It runs the check in ``5_eco.odb``, names the markers that are new, and
   fails on a new marker on a changed net or new cell that the window route's
   block does not also show, or on a changed net that does not carry exactly
   the window route's wires (record ``route-eco-whole``).
7. ``extract_limits.tcl`` extracts ``5_eco.odb`` and gives the figures after
   the change.

``flow-final`` then copies ``5_eco.odb`` to ``6_1_fill.odb`` and runs the final
report and GDS. The short outline has the same stage (``eco-short-eco``).

Results
-------

The window was 33.4 x 27.7 um and held 3,662 nets and 5,991 cells::

    [INFO FLW-0987] Net net6069 split into 37 and 37 loads.
    [INFO FLW-0999] Routing window (85 67) (118 95) um: 3662 nets and 5991 cells kept, 65325 nets and 67146 cells left out.
    [INFO DRT-0199]   Number of violations = 75.
    [INFO DRT-0199]   Number of violations = 46.
    [INFO DRT-0199]   Number of violations = 45.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1000] Wires of 6 nets taken from the routing window: u_band_limit/gated_clk, eco_net8527, eco_net8526, net6069, clk_regs, u_ingress/_0073_.
    [WARNING FLW-1001] Nets changed in the routing window but reaching beyond it, kept as they were: clk, clknet_0_clk, clknet_0_clk_regs, clknet_0_u_ingress\/gated_clk, clknet_0_u_fft_col_inv\/gated_clk, clknet_0_u_band_limit\/gated_clk, delaynet_9_clk, u_transpose_2/net4652.
    [INFO FLW-1002] Router rule markers in the window: 27 before the ECO, 28 after it, 1 new, 0 of them on changed nets or new cells.

The router cleared the violations of its first passes by moving the wires of
clock nets near the new cells and near the cut edges. The eight nets that reach
beyond the window keep their old wires, and the check in the whole block finds
no marker on a changed net or a new cell. The one new marker is an end-of-line
marker on the unchanged net ``u_fft_col_fwd/g_forward.u_twiddle_coarse/_0576_``,
at a spot where the routed block already has two markers of that net alone.
The 27 markers before the ECO are of the same kind, since the router reads them
from a block that it had left clean.

``flow/scripts/wire_changes.py`` finds other wires on 4 nets of ``5_route.odb``
(``net6069``, and ``clk_regs``, ``u_band_limit/gated_clk`` and
``u_ingress/_0073_`` inside the window) besides the 2 new nets, and 115,051
patch shapes against 115,048. The split halves' pins now reach 108 ps.

.. list-table:: Fresh extraction, mode ``func``
   :header-rows: 1

   * - Figure
     - ``5_route.odb``
     - ``5_eco.odb``
   * - Pins over the slew limit, SS and FF
     - 18 and 18
     - 0 and 0
   * - Worst slew at SS (pin)
     - 329.3 ps (``net6069``)
     - 274.5 ps (elsewhere)
   * - Worst slew at FF
     - 332.7 ps
     - 291.2 ps
   * - Pins over the capacitance limit
     - 0
     - 0
   * - Setup WNS at SS and FF
     - +35.5 and +392.8 ps
     - +35.5 and +392.8 ps
   * - Hold WNS at SS and FF
     - +17.7 and +6.2 ps
     - +17.7 and +6.2 ps
   * - Nets with other wires
     -
     - 4, and 2 new nets
   * - Router violations after detailed route (window)
     -
     - 0
   * - Antenna violations
     -
     - 0

The stage ran end to end in 20 min 44 s with a peak of 8.8 GB (``/usr/bin/time
-v`` on make, six threads). The two extractions took 3 to 4 minutes each. The window route took 11 min 42 s of which pin access took 46 s, and the
router's own peak was 8.6 GB. Most of the route time goes into the router's
passes over the empty rest of the die, which it still visits region by region.

What was and was not run
------------------------

That end-to-end run took every changed net from the window, the clock nets
included, and it had no window check. Taking those clock wires moved hold at
SS and FF to +16.6 and +5.9 ps. The merge rule for nets that reach beyond the
window and the window check were added after it. Their sessions (merge, both
window checks, final extraction) were then run on that run's window route,
which is where the figures above come from. The stage has not been run again
from the start with these scripts, because another run held more than 20 GB of
the machine at the time. The step that does nothing was shown on ``gcd``,
where ``5_eco.odb`` came out byte for byte equal to ``5_route.odb``. There, with a
limit of 110 ps in the SDC, the stage also took 67 pins to 0.

``make flow-final -o flow-eco`` then took the final ``5_eco.odb`` through the
final report and GDS in 11 min 7 s (2.9 GB). Its report uses the flow SDC, where
``scan_en`` is free, so it times the new buffers on the scan-enable path::

    [INFO FLW-0975] slow: setup WNS 21.1 ps, TNS 0.0 ps, hold WNS 2.7 ps, TNS 0.0 ps
    [INFO FLW-0975] fast: setup WNS 140.3 ps, TNS 0.0 ps, hold WNS 4.6 ps, TNS 0.0 ps

against 21.2, 2.7, 140.3 and 4.6 ps in the third run's own final report.

Not run: the project's own checks and ``signoff``, so the sign-off DRC deck and
LVS have not seen the ECO. The figures above come from the stage as it then
was. The merge that kept the old wires of nets reaching beyond the window was
replaced later, because it let a window route's neighbours be routed against
wires that the merge then dropped (record ``route-eco-whole``). The short outline's stage has not been run, nor has
the stage's DRT-1231 retry, which no run needed.
