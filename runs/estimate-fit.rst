estimate-fit: the estimates of the tree step and global route against the extraction
=====================================================================================

Run ``hold-margin`` traced the loss of hold margin between the flow and sign-off
to global route's estimate, which gave the wires more capacitance than the
extraction. This run measures the estimates of the tree step and of global route
against the extraction on every net of a routed block, fits the fast corner's
wire capacitance to the extraction, and times the 22 worst FF hold endpoints
under each estimate before and after the change.

Method
------

The database is the full outline's ``6_final.odb`` rebuilt on this machine from
a clean build folder with the flow of release 1.1 (commit 995f540, whose flow
files are those of run ``hold-eco``). Its flow figures are release 1.1's: setup
+35.8 ps at SS, hold +0.2 ps at FF with the flow SDC, memory advance 78.0 ps at
least.

``make flow-estimate-fit`` (``flow/scripts/estimate_fit.tcl``, then
``flow/scripts/estimate_fit.py``) reads the database and its SPEF at the fast
corner with ``constraints/dpac_func.sdc``, read after the SPEF so that the port
budgets count from the extracted clock arrivals. It takes the wire capacitance
of every net with one driver, loads, wires and no port (69,891 nets) from the
SPEF, from the tree step's Steiner estimate (``estimate_parasitics -placement``
with ``clock_rc.tcl``) and from global route's estimate (the flow's own global
route, kept in the database). Passes at unit capacitance give each net's
estimated length, by layer for global route, and the script fits one
capacitance per layer (global route) and one per net kind (tree step) by least
squares on the ratio to the extraction, over the 16,075 nets of 0.5 fF and
more. It also times the 22 worst register and port endpoints of hold at FF
(memory inputs have their own floor in the clock report) with the extraction
and with each estimate. The hold slack with the extraction equals sign-off's
worst figure of release 1.1 (+0.27 ps).

The run was made twice on the same database: before the change (commit
995f540) and after it (commit c607aa1). Resistance is not compared, because the
estimates' reduced networks give none to read.

Cause
-----

Global route puts more wire on M2 and less on M3 and M4 than the router does,
and with the platform's layer capacitance its estimate reads signal nets a
median 1.31 times and clock nets 1.60 times their extracted wire capacitance.

.. list-table:: Wire length by layer, global route over the routed wires, um
   :header-rows: 1

   * - Nets
     - M2
     - M3
     - M4
     - M5
     - M6
   * - signal, 16 loads or fewer
     - 76,733 / 46,244
     - 48,071 / 53,482
     - 21,920 / 30,957
     - 5,681 / 5,585
     - 5,888 / 5,874
   * - clock
     - 7,972 / 4,557
     - 3,887 / 4,556
     - 2,939 / 2,979
     - 2,977 / 2,836
     - 428 / 427

Clock nets extract lower per um of routed wire than signal nets on the same
layer (0.097 against 0.125 fF/um on M5 by a fit on the routed lengths), so one
set of layer values cannot fit both kinds. The tree step's estimate is close for signal nets
(median 1.04) and its clock nets read 1.16. In this session the Steiner
estimate gives the clock nets the signal wire RC, so ``clock_rc.tcl``'s clock
values did not show here (not checked in the tree step's own session).

Change
------

``flow/scripts/route_rc.tcl``, which ``route_layers.tcl`` sources for global
route and the ECO stage, gives the fast corner the fitted capacitance of M2 to M6
(0.105 to 0.128 fF/um, against the platform's 0.154 to 0.189) and the
extraction rules' wire resistance. ``clock_rc.tcl`` gives the tree step's
signal wires the fitted 0.157 fF/um at the fast corner. The slow corner keeps
its values, whose overestimate keeps slew and setup on the safe side. Before
the change we timed four trial files at global route: the fit as it stands and
the fit scaled so that signal nets land at a median of 1.00 (clock 1.21), each
with the platform's and with the extraction rules' resistance. The fit with the
rules' resistance lost the least hold over the 22 endpoints, a mean of 2.0 ps
and at most 4.8 ps, against 2.7 and 6.1 ps for the scaled values.

Results
-------

.. list-table:: Median estimate over extraction, wire capacitance, fast corner
   :header-rows: 1

   * - Nets
     - Global route, before
     - Global route, after
     - Tree step, before
     - Tree step, after
   * - signal, 16 loads or fewer
     - 1.31
     - 0.92
     - 1.04
     - 0.94
   * - signal, more than 16 loads
     - 1.25
     - 0.88
     - 
     - 
   * - clock
     - 1.60
     - 1.11
     - 1.16
     - 1.06

Hold slack at FF of the 22 worst endpoints, ps:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Extraction
     - Tree step, before
     - Tree step, after
     - Global route, before
     - Global route, after
   * - ``u_fft_col_inv/g_inverse.u_span_16/delay_re[3][8]/SI``
     - 0.3
     - 24.7
     - 20.7
     - 11.4
     - 4.1
   * - ``u_transpose_1/write_count[3]/SI``
     - 5.8
     - 17.8
     - 16.9
     - 14.3
     - 7.8
   * - ``u_fft_col_fwd/g_forward.u_twiddle_fine/token_delay[2]/SI``
     - 6.7
     - 18.9
     - 18.3
     - 15.7
     - 9.6
   * - ``u_fft_col_fwd/g_forward.u_span_16/delay_re[10][3]/SI``
     - 6.9
     - 17.8
     - 15.5
     - 18.0
     - 11.4
   * - ``u_transpose_1/write_phase/SI``
     - 6.9
     - 18.4
     - 17.9
     - 14.9
     - 9.6
   * - ``u_fft_row_fwd/out_scale[4]/SI``
     - 7.2
     - 11.4
     - 10.6
     - 11.3
     - 9.2
   * - ``u_egress/phase_1[3]/D``
     - 7.3
     - 11.2
     - 11.0
     - 13.9
     - 8.3
   * - ``u_fft_col_inv/g_inverse.u_span_16/delay_re[11][5]/SI``
     - 7.4
     - 10.7
     - 10.4
     - 11.3
     - 11.3
   * - ``u_egress/phase_1[0]/D``
     - 7.4
     - 11.9
     - 11.5
     - 14.1
     - 8.3
   * - ``u_egress/phase_1[7]/D``
     - 7.7
     - 10.6
     - 10.4
     - 11.8
     - 6.8
   * - ``u_egress/phase_1[6]/D``
     - 8.0
     - 11.2
     - 10.9
     - 13.1
     - 7.8
   * - ``u_fft_col_fwd/im_0[9]/D``
     - 8.0
     - 12.8
     - 12.3
     - 10.3
     - 9.5
   * - ``u_fft_col_fwd/re_0[0]/D``
     - 8.4
     - 13.4
     - 12.9
     - 11.6
     - 10.5
   * - ``u_egress/phase_1[5]/D``
     - 8.5
     - 11.7
     - 11.4
     - 14.7
     - 8.9
   * - ``u_fft_col_fwd/im_0[6]/D``
     - 8.6
     - 14.4
     - 14.0
     - 10.3
     - 9.5
   * - ``u_fft_row_fwd/g_forward.u_span_16/delay_im[15][10]/SI``
     - 8.7
     - 11.1
     - 10.9
     - 10.4
     - 10.0
   * - ``u_fft_col_fwd/re_0[1]/D``
     - 8.7
     - 13.5
     - 13.1
     - 11.5
     - 10.5
   * - ``u_fft_col_inv/g_inverse.u_twiddle_coarse/im_carry_held[9]/SI``
     - 8.7
     - 11.1
     - 10.8
     - 10.1
     - 9.3
   * - ``u_fft_col_inv/g_inverse.u_twiddle_coarse/out_im[8]/SI``
     - 8.8
     - 15.1
     - 14.3
     - 13.2
     - 12.2
   * - ``u_transpose_1/read_count[5]/SI``
     - 8.8
     - 21.9
     - 21.1
     - 17.1
     - 10.8
   * - ``u_fft_col_fwd/im_0[12]/D``
     - 8.9
     - 14.1
     - 13.6
     - 11.3
     - 10.3
   * - ``u_egress/phase_1[4]/D``
     - 8.9
     - 12.0
     - 11.7
     - 14.3
     - 8.7

At global route the estimate now reads these endpoints a mean 1.7 ps above the
extraction (at most 4.5 ps), against 5.4 ps (at most 11.2 ps) before. The tree
step still reads them 6.1 ps high on average and 20.5 ps on the worst, the
``scan_in[8]`` chain, so the tree step's hold repair leaves that endpoint to
global route's.

What was not checked: the tree step's estimate in its own session, the slow
corner, wire resistance and slew under the new values, and the short outline.
