place-w14: the full design placed at W = 14
===========================================

The first placement of the whole design on the designed floorplan, at 909 ps with
scan flops, clock gates, 5% OCV and 27 ps of uncertainty in, through ``make
flow-place`` and ``make flow-place-report`` on four threads. Clocks are ideal
until the tree is built.

Floorplan. The core is sized from the scan netlist at 50% and 1.6:1::

    [INFO FLW-0910] Core 200.448 x 125.280 um for 9183 um2 of cells and 3331 um2 of macros.
    [INFO FLW-0921] Transpose channel 14.26 um (5.21 um of buffers for 144 inputs a bank).
    [INFO FLW-0944] Scan: 7940 registers in 16 chains of 496 to 497.

The first transpose stands a quarter of the way across, the three mask memories
in the middle and the second transpose back to back with them, all on the south
edge. ``scripts/check_floorplan.tcl`` on this database::

    PASS utilization: 49.83% (9182 um2 of cells and 3331 um2 of macros in 25112 um2)
    PASS keep-out: 11 macros below 85% and clear of the edges
    PASS orientation: no macro turned, both transposes face their channels
    PASS pins: 73 signal pins on their edges
    PASS layers: signals on M1 to M7, supply pins on M9
    PASS test-enable: 10 clock gates and 7940 scan registers on scan_en
    PASS scan: 16 chains of 496 to 497 registers

The same script reported every rule (utilization, keep-out, orientation, pins,
layers, test-enable, scan) on a copy broken once for each
(``make floorplan-check-test``). The SDC checks found no unmatched name and no
unconstrained endpoint, the layout check found the macros legal and both supply
nets connected (``check_power_grid``), and the same checks failed on the bad
inputs of ``make flow-ci-test``. ``signoff run --early`` on the globally placed
database passed lock, placement (taps), exceptions, constrained and sdc.

Result::

    placed standard cells (taps excluded): 64980
      of which buffers: 1679
      of which SLVT: 0 (0.0%)
    tap cells: 4212
    macros: 11
    cell area: 8921 um2, macro area: 3331 um2
    utilization: 48.8% of 200.4 x 125.3 um
    setup at slow: WNS 64.2 ps, TNS 0.0 ps
    setup at fast: WNS 268.0 ps, TNS 0.0 ps

Worst paths. The five worst endpoints all lie in the fine twiddle multiplier of the
row FFT, from the held cosine through a fanout buffer into the partial-product
tree::

    u_fft_row_fwd/g_forward.u_twiddle_fine/im_sum_held[16]$_DFF_P_/D  853.80  789.60  64.20 (MET)
    u_fft_row_fwd/g_forward.u_twiddle_fine/re_sum_held[19]$_DFF_P_/D  859.25  789.62  69.64 (MET)
    u_fft_row_fwd/g_forward.u_twiddle_fine/im_sum_held[15]$_DFF_P_/D  859.26  789.03  70.23 (MET)

The 46-load net from ``cosine_held[8]`` costs 73 ps and a second fanout buffer 69
ps, so the multiplier's operand fanout is where the next margin is, should the
clock tree or routing take more than 64 ps. No RTL change was needed to reach the
target of -45 ps or better, and none was made. Setup repair at placement found no
violation (``RSZ-0098``) and used no SLVT cell.

Run time on four threads: synthesis about 6 minutes, floorplan 2, global
placement 8, repair 4 and detailed placement 4.

Not checked here: hold (there is no clock tree yet), routability (no global
route yet), and IR drop. The input port registers of the ingress were placed near
the band-limit logic rather than next to the west pins; their timing is met, and
the clock tree run will show whether their arrival stays within 5% of the mean.
