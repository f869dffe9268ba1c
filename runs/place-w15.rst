place-w15: placement at W = 15
==============================

The same flow as run ``place-w14`` at ``FFT_WIDTH`` 15, on six threads, to give
the placed count of the second width. The core is 204.3 x 127.4 um for 9,687 um2
of scan-netlist cells and 3,331 um2 of macros. Scan stitching put 8,347 registers
in 16 chains of 521 to 522.

::

    placed standard cells (taps excluded): 68554
      of which buffers: 1782
      of which SLVT: 0 (0.0%)
    tap cells: 4260
    macros: 11
    setup at slow: WNS 65.2 ps, TNS 0.0 ps
    setup at fast: WNS 229.6 ps, TNS 0.0 ps

The worst endpoints are the same as at W = 14, in the row FFT's fine twiddle
multiplier (``re_carry_held``, ``re_sum_held``). With 68,565 placed instances the
width is 3,600 further from the estimate than W = 14, so it was not kept.
