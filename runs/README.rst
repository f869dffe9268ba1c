Runs
====

Each run that decided something has a record here. Figures come from the run's
own reports, and a dash means that the stage did not reach the figure. Setup is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 27 ps of uncertainty, and
before the clock tree it is timed with ideal clocks.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC count
     - Cell area (um2)
   * - ``synth-widths``
     - synthesis at W = 14, 15 and 16
     - 
     - 
     - 
     - 
     - 
     - 8,604, 9,077, 9,682
   * - ``place-w15``
     - detailed placement, W = 15
     - +65.2
     - 0
     - 
     - 
     - 
     - 9,402
   * - ``place-w14``
     - detailed placement, W = 14
     - +64.2
     - 0
     - 
     - 
     - 
     - 8,921
   * - ``place-ports``
     - detailed placement, W = 14
     - +31.6
     - 0
     - 
     - 
     - 
     - 8,922
   * - ``route-w14``
     - GDS, whole sign-off run (FAIL)
     - +28.1
     - 0
     - +1.8 (FF)
     - 0
     - 2 router, 0 deck
     - 9,362
   * - ``release-full``
     - ``make signoff`` from a clean clone, full outline (OPEN: slew)
     - +38.5
     - 0
     - +5.0 (FF)
     - 0
     - 0 router, 0 deck
     - 9,361
   * - ``release-full``, third run
     - GDS with a 10% slew margin at global route (taken back)
     - +21.2 (flow)
     - 0
     - +2.7 (flow, SS)
     - 0
     - 0 router; 18 slew pins
     - 
   * - ``route-eco``
     - routed-database ECO (``flow-eco``) on the third run's routed database
     - +35.5 (func)
     - 
     - +6.2 (func, FF)
     - 
     - 0 router in the window; 0 slew pins (from 18)
     - 
   * - ``release-short``
     - ``make signoff-short``, short outline (PASS)
     - +47.0
     - 0
     - +4.3 (FF)
     - 0
     - 0 router, 0 deck
     - 9,385
   * - ``handoff``
     - hand-off views of both outlines, read back in OpenSTA and KLayout
     - +35.5; +47.0 (short)
     - 0
     - +6.2; +4.3 (short, FF)
     - 
     - 
     - 
   * - ``release-1.0``
     - full outline: clean clone to GDS, ``make signoff`` (PASS)
     - +33.7
     - 0
     - +3.6 (FF)
     - 0
     - 0 router, 0 deck
     - 9,429
   * - ``release-1.0``
     - short outline: ECO flow to GDS, ``make signoff-short`` (PASS)
     - +29.0
     - 0
     - +3.9 (FF)
     - 0
     - 0 router, 0 deck
     - 9,439
   * - ``release-1.1``
     - full outline: clean clone to GDS, ``make signoff`` (PASS)
     - +35.8
     - 0
     - +0.27 (FF)
     - 0
     - 0 router, 0 deck
     - 9,434
   * - ``release-1.1``
     - short outline: ECO flow to GDS, ``make signoff-short`` (PASS)
     - +30.7
     - 0
     - +5.3 (FF)
     - 0
     - 0 router, 0 deck
     - 9,451
   * - ``memory-clock-taps``
     - tree stage trial on release 1.0's placement
     - +32.8
     - 0
     - +6.3 (FF, estimate)
     - 
     - 
     - 
   * - ``hold-margin``
     - analysis of release 1.0's databases
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``route-eco-whole``
     - routed-database ECO, short outline, release 1.0's split taken whole
     - +29.0 (func)
     - 
     - +3.9 (func, FF)
     - 
     - 0 new router markers on changed nets
     - 
   * - ``hold-eco``
     - release 1.1's routed databases, new ECO stage, ``make signoff`` and
       ``make signoff-short`` (PASS)
     - +35.8; +30.7 (short)
     - 0
     - +0.27; +5.4 (short, FF)
     - 0
     - 0 router, 0 deck
     - 9,434; 9,451
   * - ``estimate-fit``
     - release 1.1's full outline rebuilt from a clean build folder; estimates
       against the extraction, 22 worst FF hold endpoints
     - +35.8
     - 0
     - +0.27 (FF, extraction)
     - 
     - 
     - 
   * - ``hold-incremental``
     - both outlines from a clean build folder with fitted fast-corner estimates,
       hold round routed in the whole block; ``make signoff`` and
       ``make signoff-short`` (PASS)
     - +38.2; +29.8 (short)
     - 0
     - +9.62; +9.98 (short, FF)
     - 
     - 0 router, 0 deck
     - 9,436
   * - ``bench-w14``
     - RTL bench and mutants, W = 14
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``bench-mutants``
     - RTL bench and mutants with the memory model checks
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``scan-enable-tree``
     - global route, scan-enable tree and flow SDC exception (trial)
     - +1.4 (flow)
     - 0
     - +19.3 (flow, SS, after the tree)
     - 0
     - 
     - 9,529
   * - ``ci-time``
     - CI on clean clones, layout checks side by side (27.6 and 20.7 min under load)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``rc-correlation``
     - parasitic estimates against extraction on the third full-size routed run
     - 
     - 
     - 
     - 
     - 
     - 
   * - ``spef-correlation``
     - final report's extraction on copies of release 1.0's databases, hand-off SDCs
     - +33.7; +29.0 (short)
     - 0
     - +2.4; +3.9 (short, FF)
     - 
     - 
     - 
   * - ``eco1-layout``
     - ECO 1 routed and signed off on the short outline; the full outline's
       first ECO route failed its rule check
     - +27.5 (short)
     - 0
     - +9.66 (short, FF)
     - 
     - 0 (short); 192 router markers (full)
     - 9,462.1 (short)
   * - ``release-1.2``
     - every level from a clean clone: ``dpac``, ``dpac-short``, ``dpac-eco1``
       and ``dpac-short-eco1`` SIGNOFF PASS, release bars PASS, hand-off checks
       PASS
     - +38.2; +29.8 (short); +35.8, +31.9 (ECO)
     - 0
     - +9.6; +9.98 (short); +7.6, +8.1 (ECO, FF)
     - 
     - 0 router
     - 9,436.1; 9,454.1; 9,444.0, 9,462.1
   * - ``eco1-route-every``
     - ECO 1 on the full outline with every net routed again; sign-off without
       a record (29 checks passed, ``record`` failed)
     - +35.8
     - 0
     - +7.6 (FF)
     - 
     - 0 router
     - 9,444.0
   * - ``fast-trial``
     - 1.25 GHz grade placed at 800 ps (ideal clocks)
     - -1.0
     - -1.0
     - 
     - 
     - 
     - 9,095
   * - ``fast-layout``
     - 1.25 GHz grade through the tree, global and detailed route; the ECO
       stage's incremental route left 121 markers and was replaced
     - +0.17 (global route); +14.5 (routed extraction)
     - 0
     - +5.1 (FF, routed extraction, before the hold round)
     - 0
     - 0 (detailed route); 121 router markers (ECO route)
     - 
   * - ``release-1.3``
     - ``dpac-fast`` from a clean clone through GDS: SIGNOFF PASS, own checks
       and hand-off checks PASS; the first ECO stage's database failed sign-off
       on hold at FF (-0.245 ps)
     - +16.4
     - 0
     - +13.1 (FF); -0.245 (FF, first ECO stage)
     - 0
     - 0 router, 0 deck
     - 9,991.1
   * - ``reset-token``
     - synthesis of the three netlists before and after the assertion change
       (the same databases); bench, coverage and mutants of every level pass;
       ``dpac`` from a clean clone through GDS: SIGNOFF PASS
     - +38.2
     - 0
     - +9.6 (FF)
     - 0
     - 0 router, 0 deck
     - 9,436.1

The placement picture ``place.png`` is written by ``flow/scripts/layout_image.py``
(``make flow-place-image``) from the database of run ``place-ports``, and
``final.png`` by the same script from the final database of the full outline
in run ``release-1.0``; ``fast-place.png`` by the same script from the grade's
placed database of run ``fast-trial``, and ``fast-final.png`` from its final
database of run ``release-1.3``. From ``release-full`` on, the slack figures are sign-off's
(setup at SS in mode ``func``, hold at FF); ``runs/signoff.csv`` holds the
recorded figures of the last sign-off run of each configuration. Run ``handoff``
reads the hand-off SDCs with the final netlists and SPEF of the third full-size
run and of ``release-short`` in OpenSTA.
