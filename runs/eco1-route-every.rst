eco1-route-every: ECO 1 on the full outline, every net routed again
=====================================================================

Run ``eco1-layout`` left the full outline's ECO 1 without a final database: the
router's incremental mode stopped in its third pass on pins that had lost their
access points (DRT-1231 on ``u_encode/u_acos/angle[10]``'s SI, then on
``u_encode/y[9][2]``'s SE, neither next to a new cell), and the retry in the same
session ended at 192 markers. This run replaced that route with
``eco/eco1/route.tcl`` (commit a6c743f): the changed nets get new guides from the
incremental global route, every other net keeps the guide that the database
holds from the base's global route (the script stops on a net with pins to join
and no guide, and found none), every signal wire goes, and the router runs
once over the whole block with the flow's limit of 64 passes.
``eco/eco1/check_route.tcl`` then checks that every routed net was routed again
and that the router's final report holds no marker.

The layout ran in the working build at commit a6c743f (``make -o flow-final
eco1-layout``, 15:47 to 16:34, 8 threads), on the full outline's final database
of the last session's ``make flow-final``, with no other route beside it. The
clean clone of release 1.2 ran synthesis and placement beside it.

Layout
------

The edit is the same as in run ``eco1-layout``::

    [INFO FLW-1119] Hold repair at 36 endpoints: 13 buffers.
    [INFO FLW-0988] 62 cells placed, 121 nets with changed pins.
    [INFO FLW-0990] Every signal net is routed again: 69934 more wires removed,
                    70055 nets to route on their guides.
    [INFO FLW-1008] Routed every net in the whole block, 8 threads: the router left 0 markers
    [INFO FLW-1019] All 70055 routed nets were routed again, and the router left 0 markers
                    in the whole block.

The detailed route took 36.0 minutes at a 24.95 GB peak, with 22,254, 2,786,
2,003, 84, 9, 9 and 0 markers after its passes (the base's own route: 22,284 to 0
in 37.0 minutes, 23.0 GB).

Own checks (``make -o eco1-layout eco1-targets eco1-scan-shift eco1-reset-x
eco1-clock-report eco1-select-timing``), all passed::

    ECO 1 targets PASSED: 12 registers, 37 gates and 13 hold buffers added, 4 swept cells
    removed, 35 start cells rewired, none moved or resized, pins unchanged
    scan shift: PASS 16 chains, 7952 registers, 1126 cycles
    reset x: PASS 19 outputs from cycle 4 of 400, rst_n low for 1 cycles
    clock report: pass (least memory clock advance 77.8 ps at FF,
                  u_band_limit/u_mask_2 clk)
    ECO1 select: stage-20 sum, every path   slack 195.5 ps at u_encode/pad[20][7]$_DFF_P_/D

Sign-off
--------

``signoff run signoff/dpac_eco1.toml -j 4`` (without ``--record``, so that the
record comes from the release run) passed 29 checks, the frozen table, rule deck
and LVS among them, and failed only ``record``: runs/signoff.csv had no row for
``dpac-eco1`` yet. It is therefore not a sign-off.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run ``hold-incremental``)
     - ECO 1, this run
   * - Setup at SS (ps)
     - +38.2
     - +35.8
   * - Hold at FF, both modes (ps)
     - +9.62
     - +7.6
   * - Hold at SS (ps)
     - 
     - +21.7
   * - Cells added, removed
     - 
     - 62, 4
   * - Cell area (um2)
     - 9,436
     - 9,444.0
   * - Power (mW)
     - 
     - 121.80
   * - Static IR drop
     - 
     - 1.72%

Hold at FF lost 2 ps against the base: the worst endpoint is now
``u_encode/phase_19[14]`` from ``u_encode/token_delay[19]`` (+7.6 ps), a path
that the ECO did not change, whose wires moved with the whole route. The plan's
10 ps margin was already missed by the base (``hold_margin`` in
``signoff/pending``).

Check of the check
------------------

``make eco1-route-check-test`` ran on this run's result (16:58): ``check_route.tcl``
failed with FLW-1026 on the routed list without one net, FLW-1007 on a report
with one marker and FLW-1014 on a report line that is no marker; on the same
database with the full list and the router's empty report it passed in the
layout run. Before the layout, the same test ran on a copy of the failed run's
5_eco.odb with a list of its 70,055 routed nets, with the same three failures and
a pass on the full list.
