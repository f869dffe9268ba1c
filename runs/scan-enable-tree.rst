Scan-enable tree and flow exceptions, trial to global route
===========================================================

Run ``scan-enable-tree`` took the flow from synthesis to global route in the
working build at commit 724d284, with the platform's layer RC (before the change
of ``rc-correlation``). It tried three changes together before the closing run:
the scan-enable tree built by location after stitching, three cycles for
``scan_en`` paths in the flow SDC, and register arrays mapped word by word ahead
of synthesis.

Cause
-----

In the earlier runs the scan-enable tree was what timing-driven global placement
had made from its estimate. The longest leaf (``net6069``, 74 loads behind a
``BUFx10``) reached 325 to 329 ps of slew after routing against 320 ps. The flow
SDC also timed ``scan_en`` into every scan multiplexer and clock-gate test enable
at 909 ps, so repair worked on paths that neither sign-off mode times, and the
worst endpoints at placement were scan-enable pins.

What the tools said
-------------------

From ``3_3_place_gp.log``::

    [INFO FLW-0946] Scan enable: level 1 has 258 buffers.
    [INFO FLW-0946] Scan enable: level 2 has 34 buffers.
    [INFO FLW-0946] Scan enable: level 3 has 6 buffers.
    [INFO FLW-0947] Scan enable: 7966 loads, 212 placement buffers removed, a tree
    of 3 levels below the port buffer with 258 leaves of 8 to 32 loads and up to
    49.7 um of half perimeter; 6 buffers on the root.

From ``clock_5_1_grt.rpt`` (``make flow-clock-report FLOW_CLOCK_STAGE=5_1_grt``,
global-route estimate with the corrected layer RC of ``rc-correlation``)::

    Scan-enable tree: 3 levels, 258 leaves of 8 to 32 loads
      worst slew at a load at slow: 184.1 ps (u_fft_row_inv/u_clock_gate/u_cell/SE)
      worst slew at a load at fast: 137.9 ps (...u_span_4/delay_re[1][13]$_DFF_P_/SE)

The leaf with the worst pin holds 31 loads, whose cells spread over 46 x 24 um
after legalization.

The RTL comparison ran on this run's globally placed database with the
renaming exception removed (``signoff run --only rtl,equiv``)::

    PASS  equiv        6 of 6 items passed, 68 s
    PASS  rtl          6 of 6 items passed, 144 s
    8129 of 8129 registers' next states proved equal to the RTL

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure (flow SDC, SS)
     - Third full-size run
     - ``scan-enable-tree``
   * - Setup WNS after placement repair
     - +29.2 ps
     - +40.6 ps
   * - Setup WNS and hold WNS after the tree (SS)
     - +1.1 ps, +10.6 ps
     - +23.3 ps, +19.3 ps
   * - Setup slack at global route after repair
     - -36.1 ps
     - +1.4 ps
   * - Hold buffers at global route
     - 141
     - 215
   * - Global-route overflow
     - 0
     - 0
   * - Worst scan-enable slew, estimate at global route
     - 344.5 ps on ``net6069`` (corrected RC)
     - 184.1 ps
   * - RTL comparison
     - 8,145 registers, 672 through the renaming exception
     - 8,129 registers, all by name

The third full-size run also carried a 10% slew margin at global route, which
this trial does not. Nothing was routed in detail here: the closing run routes
the design with these changes and the corrected layer RC.
