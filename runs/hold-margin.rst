hold-margin: where the flow's hold margin goes
===============================================

The flow repairs hold to 10 ps beyond the 8 ps uncertainty, after the clock tree
on the placement estimate and at global route on the global-route estimate, with
``constraints/dpac_flow.sdc`` (``scan_en`` free) at both corners. In run
``release-1.0`` sign-off read +3.6 ps (full outline) and +3.9 ps (short) at FF.
This record traces the loss on release 1.0's databases and gives release 1.1's
figures.

Method
------

We timed the 22 worst FF hold endpoints of the full outline and the 8 worst of
the short outline three ways: on ``5_1_grt.odb`` with
``estimate_parasitics -global_routing`` as the flow has it, on the final
database with sign-off's FF extraction and ``dpac_func.sdc`` with the fast corner
alone, and sign-off's own figure. The second view gives sign-off's slack to
0.1 ps on every register-to-register path (port paths differ by up to 1.4 ps
because of the reference register, see below). Each loss was split into its
clock term (launch minus capture arrival, with the reconvergence credit, or the
reference register against the capture register for a port), its data term and
the hold time. The terms add up to the loss on every row.

Worst endpoints of the full outline (ps):

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Global route
     - Sign-off
     - Clock
     - Data
   * - ``u_fft_col_inv/g_inverse.u_span_16/delay_re[3][8]/SI`` (from ``scan_in[8]``)
     - 16.2
     - 3.6
     - -0.1
     - -12.5
   * - ``u_egress/phase_1[1]/D``
     - 12.3
     - 6.0
     - -4.2
     - -2.3
   * - ``u_fft_col_fwd/g_forward.u_span_16/delay_re[10][3]/SI`` (from ``scan_in[7]``)
     - 20.3
     - 7.2
     - +4.6
     - -17.7
   * - ``u_transpose_1/write_count[3]/SI``
     - 18.6
     - 7.6
     - -9.4
     - -1.7
   * - ``u_fft_col_fwd/g_forward.u_twiddle_fine/token_delay[2]/SI``
     - 20.0
     - 8.8
     - -8.7
     - -2.9

Over the 22 endpoints the loss is 6.3 ps on average (1.2 to 13.1 ps): 3.3 ps
of clock and 3.2 ps of data. In the short outline it is also 6.3 ps (3.9 to
13.6 ps). Over all endpoints, those that repair left near 10 ps keep their slack
(median loss 0.5 ps, 99th percentile 3.5 ps for endpoints under 20 ps at global
route). The endpoints that end worst at sign-off are those that sat at 11 to
20 ps after global route, out of repair's reach, and lost 10 to 14 ps.

Causes
------

* Global route's estimate gives the wires 1.6 to 2.6 times their extracted
  capacitance (``clk`` root net 19.4 fF against 10.8 fF, ``delaynet_9_clk`` 26.7
  against 17.2, the ``scan_in[8]`` hold-buffer net 9.1 against 5.5). The mean
  clock arrival at FF falls from 195.9 ps there to 163.1 ps at sign-off, and the
  two sides of a check do not shrink alike.
* The clock term is largest where the launch is on a gated branch and the capture
  on the free register tree behind ``delaybuf_7_clk`` to ``delaybuf_9_clk``. The
  two share only the root net, which loses 10.2 ps on one branch and 5.4 ps on
  the other, with no reconvergence credit (up to 9.4 ps).
* The data term is largest on the long hold-buffer chains from ``scan_in[7]``,
  ``scan_in[8]`` and ``rst_n`` (7 to 18 ps), whose wires global route overrates.
* The port reference moves a little. The flow chooses the register at the mean
  arrival once, after the tree, and global route reads it 3.6 ps late; net of the
  rest this gives -3.6 to +4.6 ps on the three port paths. Sign-off chooses the
  register again at each corner.

Not the cause: the doubled V1 and V2 resistance of ``set_rc.tcl`` (at most 0.3 ps
on these endpoints at global route), the ECO stage (it split no net on these
paths) and the hold uncertainty (8 ps in both).

Release 1.1
-----------

Release 1.1 changed the tree step's clock wire RC (run ``memory-clock-taps``),
which moved the hold after the tree at FF from 4.6 to 6.3 ps on the same
placement, and changed nothing in hold repair. Sign-off at FF, both modes:

.. list-table::
   :header-rows: 1

   * - Outline
     - Release 1.0
     - Release 1.1
     - Worst endpoint in release 1.1
   * - full
     - +3.6 ps
     - +0.27 ps
     - ``u_fft_col_inv/g_inverse.u_span_16/delay_re[3][8]/SI`` from ``scan_in[8]``
       (next: +5.8 ps, ``u_transpose_1/write_count[3]/SI``)
   * - short
     - +3.9 ps
     - +5.3 ps
     - ``u_fft_row_fwd/g_forward.u_span_16/delay_im[4][5]/SI`` from ``scan_in[4]``

The 10 ps margin does not arrive. A larger margin at global route would reach it
only at about 22 ps (8 ps plus the worst loss of 13.6 ps), which by the measured
losses pulls some 4,300 to 10,500 endpoints into repair; we did not run it. The
fix is a last hold repair on the routed block's extraction, which equals
sign-off's (run ``spef-correlation``), with the new buffers routed in the ECO
stage's window. The round is in the ECO stage as an option (``FLOW_ECO_HOLD``,
off). On release 1.0's full outline it took hold at FF from +2.1 to +10.0 ps on
the extraction with estimates for the new nets, with 60 buffers and setup at SS
unchanged at +33.7 ps. The buffers lie all over the core, so the one window
covered the whole block, and its route was stopped at 25.1 GB. The stage now
refuses a window over 25% of the core (FLW-0998). The round needs several small
windows in one cut-down block before it can run (run ``route-eco-whole``).

What was not checked: the tree stage's placement estimate against extraction,
hold at SS on these endpoints, and a 0.6 ps difference between our reading of the
flow's own SPEF and the figure in its final report.

After release 1.1
-----------------

Run ``hold-eco`` gave the hold round routing windows around each changed net
(10.2% of the full-size core, 14.7% of the short one) and ran it on release
1.1's routed databases. Before routing, the round took hold at FF from +0.2 to
+10.0 ps on the extraction with estimates for the new nets (54 hold buffers in
the full outline, 53 in the short one). The window routes converged to no
violation, but the window check in the whole block found 59 new markers on
changed nets in the full outline, nearly all shorts between clock nets that the
window route had moved (``delaynet_8_clk``, clock-gate roots) and nets that the
cut-down copy had left out. The stage fails on that (``FLW-1007``), so the round
stays off and hold at FF is what release 1.1 had: +0.27 ps (full) and +5.3 ps
(short).
