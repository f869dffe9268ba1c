place-ports: port registers beside their pins and gated scan outputs
====================================================================

Two changes after run ``place-w14``. The gate-level reset simulation found 15 of
16 ``scan_out`` pins unknown after reset, because most chains end on a data
register without a reset (an FFT delay-line bit, say) whose output then reached
the pin. Each chain now reaches ``scan_out`` through an AND with ``scan_en``,
which keeps the pin low outside shift as the tie in the RTL did. And global
placement had pulled the input registers some 50 um from the west pins, towards
the ingress logic, so every port register is now moved beside its pin after
global placement and legalized there::

    [INFO FLW-0981] 60 port registers and their repeaters moved beside their pins.
    [INFO FLW-0944] Scan: 7940 registers in 16 chains of 496 to 497.

First attempt. The flow SDC leaves ``scan_en`` free, so it timed the new path from
``scan_en`` through the AND to ``scan_out`` at 909 ps with both 40% port budgets,
and repair spent 19 SLVT cells on it without closing it::

    scan_out[7] (output)                  518.40  542.18  -23.78 (VIOLATED)
    setup at slow: WNS -23.8 ps, TNS -164.4 ps

That path is timed in neither sign-off mode, since both hold ``scan_en``
constant, so the flow SDC now cuts it with a false path whose reason is written
beside it. The placement stage also had to list the floorplan SDC among its
inputs, which it did not, so the first rerun kept the old result.

Result on eight threads::

    placed standard cells (taps excluded): 64995
      of which buffers: 1678
      of which SLVT: 0 (0.0%)
    tap cells: 4212
    setup at slow: WNS 31.6 ps, TNS 0.0 ps
    setup at fast: WNS 191.9 ps, TNS 0.0 ps

The worst endpoints are now the scan enable pins of the column inverse FFT's
twiddle registers, at the end of the ``scan_en`` buffer tree (788 ps arrival
against 820 ps required). These paths exist only because the flow SDC leaves
``scan_en`` free. They are timed at 5 ns in sign-off's shift mode.

Checks on this database: ``signoff run --early`` passed (lock, placement,
exceptions, constrained, sdc), the floorplan and scan check passed every rule
(SLVT 0 of 64,995 instances) and reported each on its bad copy, the scan shift
simulation passed all 16 chains (7,940 registers, 1,122 cycles) and failed on
the broken chains as planted, and the four-state reset simulation (one cycle of
reset from unknown contents) found ``out_valid`` and the line markers low from
cycle 3 and every ``scan_out`` known from cycle 0, against a check from cycle 4,
and failed on the planted missing reset.
