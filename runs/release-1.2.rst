release-1.2: every level from a clean clone, ECO 1 included
=============================================================

Release 1.2 is being built in a clean clone of the repository with an empty
build folder (``/var/cache`` on this machine), on eight threads a stage, at
commit d51aea8 for every part so far. Routes ran one at a time; sign-off runs,
hand-off views and the working tree's check of the ECO route ran beside them.
The parts are run by make targets in the order below (a shell loop started
them; it is not part of the repository).

This record is written while the run goes on: the parts listed under *Not yet
run* had not ended when it was committed.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (start to end)
     - Verdict
   * - ``make flow-global-place`` (synthesis, floorplan, global placement)
     - 16:01 to 16:13
     - done
   * - ``make flow-global-route``; beside it ``eco-short-global-route`` and
       ``eco1-patch``
     - 16:13 to 16:33 (short 16:41, patch 16:17)
     - done
   * - ``make flow-route`` (full outline's detailed route, started once the
       working tree's ECO route had ended)
     - 16:34 to 17:20
     - 0 router markers
   * - ``make flow-final`` (ECO stage with its hold round, final report, GDS)
     - 17:20 to 18:09
     - 27 hold buffers, 92 nets routed again, 0 router markers, 0 new markers in
       the boxes
   * - ``make signoff-full`` (own checks, ``signoff --record``)
     - 18:09 to 18:32
     - SIGNOFF PASS, 27 checks; own checks pass. ``lock`` was N/A: the clone
       had no lock folder beside it (see below)
   * - ``make release-full``
     - 18:32 to 18:48
     - SIGNOFF PASS, 28 checks, ``lock`` N/A as above
   * - ``make flow-handoff``
     - 18:09 to 18:35
     - done
   * - ``make eco1-layout`` (ECO 1 on the full outline, every net routed again)
     - 18:09 to 19:07
     - 0 router markers, route check passed
   * - ``make signoff-eco1-full`` (ECO 1's own checks, ``signoff --record``)
     - 19:07 to 19:30
     - SIGNOFF PASS, 29 checks (``lock`` passed); own checks pass
   * - ``make eco1-handoff``
     - 19:07 to 19:33
     - done

The sign-off command compares the project's limits with a lock folder that
stands beside the repository. The clone first had none beside it, so the full
level's two runs show ``lock`` as N/A. The folder was then linked beside the
clone (18:50), ``signoff lock`` gave LOCK PASS (0 of 4 locked files missing or
changed), and every later run compared it. The full level's sign-off and
release runs are repeated once the ECO level's release run has ended.

The full outline's results equal the working tree's: the recorded figures of
``dpac`` in ``runs/signoff.csv`` came out unchanged, and the ECO level's
layout gave the same 13 hold buffers, 0 markers and final-report slack as run
``eco1-route-every``.

Before and after (full outline)
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 full
     - 1.2 full
     - 1.2 full, ECO 1
   * - Setup at SS (ps)
     - +35.8
     - +38.2
     - +35.8
   * - Hold at SS, both modes (ps)
     - +14.2
     - +22.7
     - +21.7
   * - Hold at FF, both modes (ps)
     - +0.27
     - +9.6
     - +7.6
   * - Least memory clock advance at FF (ps)
     - 78.0
     - 78.5
     - 77.8
   * - Cells added, removed (against the base)
     - 
     - 
     - 62, 4
   * - Cells placed (sign-off)
     - 69,932
     - 69,965
     - 70,023
   * - Cell area (um2)
     - 9,433.7
     - 9,436.1
     - 9,444.0
   * - Power (mW)
     - 121.8
     - 121.78
     - 121.80
   * - Static IR drop
     - 1.72%
     - 1.72%
     - 1.72%

ECO 1's cell report (``make eco1-targets``, head of ``targets.rpt``)::

    ECO 1 targets: build/eco1-layout/results/asap7/dpac/base/6_final.odb against build/flow/results/asap7/dpac/base/6_final.odb
      registers added     12 (in a scan chain: 12)
      gates added         37
      hold buffers added  13
      cells removed       4 (swept list 4)
      start cells moved   0
      start cells resized 0
      start cells rewired 35
      ports changed       0 of 75
    
    Registers added
      u_band_limit/out_invert$_DFFE_PP_                        SDFHx1_ASAP7_75t_L       88020 76680
      u_encode/difference_site$_DFF_P_                         SDFHx1_ASAP7_75t_L       184788 112590
      u_encode/invert$_DFFE_PP_                                SDFHx1_ASAP7_75t_L       170262 107190
      u_encode/invert_input$_DFFE_PP_                          SDFHx1_ASAP7_75t_L       136134 102870
      u_fft_col_fwd/out_invert$_DFFE_PP_                       SDFHx1_ASAP7_75t_L       63504 71550
      u_fft_col_inv/out_invert$_DFFE_PP_                       SDFHx1_ASAP7_75t_L       107190 94500
      u_fft_row_fwd/out_invert$_DFFE_PP_                       SDFHx1_ASAP7_75t_L       67230 73170
      u_fft_row_inv/out_invert$_DFFE_PP_                       SDFHx1_ASAP7_75t_L       120312 89100
      u_ingress/invert$_SDFFE_PP0P_                            SDFHx1_ASAP7_75t_L       67068 72900
      u_ingress/out_invert$_DFFE_PP_                           SDFHx1_ASAP7_75t_L       70956 72630
      u_transpose_1/out_invert$_DFFE_PP_                       SDFHx1_ASAP7_75t_L       54324 68850

Five worst endpoints
--------------------

From the sign-off runs' timing reports (``scripts/worst_endpoints.py``).

Full outline (dpac), setup at SS (``func``)::

     +38.2  u_band_limit/re_high_3[14]$_DFF_P_  from u_band_limit/gain_2[6]$_SDFF_PN0_
     +39.4  u_band_limit/im_low_3[14]$_DFF_P_  from u_band_limit/gain_2[2]$_SDFF_PN0_
     +40.4  u_band_limit/re_low_3[15]$_DFF_P_  from u_band_limit/gain_2[2]$_SDFF_PN0_
     +40.5  u_band_limit/im_low_3[16]$_DFF_P_  from u_band_limit/gain_2[2]$_SDFF_PN0_
     +42.3  u_band_limit/re_low_3[16]$_DFF_P_  from u_band_limit/gain_2[2]$_SDFF_PN0_

Full outline (dpac), hold at FF (``func``)::

      +9.6  u_fft_col_inv/g_inverse.u_span_16/delay_im[2][13]$_DFF_P_  from u_fft_col_fwd/g_forward.u_twiddle_coarse/im_sum_held[16]$_DFF_P_
      +9.7  u_fft_col_fwd/g_forward.u_twiddle_fine/im_sum_held[22]$_DFF_P_  from u_fft_row_fwd/g_forward.u_span_1/out_re[5]$_DFF_P_
      +9.9  u_fft_col_inv/g_inverse.u_twiddle_coarse/out_re[1]$_DFF_P_  from u_transpose_2/out_scale[4]$_DFFE_PP_
     +10.0  u_egress/phase_1[3]$_DFF_P_  from u_encode/pad[36][2]$_DFF_P_
     +10.0  u_fft_row_fwd/g_forward.u_span_8/delay_re[0][4]$_DFF_P_  from u_fft_row_fwd/g_forward.u_span_8/delay_im[5][3]$_DFF_P_

Full outline (dpac), hold at FF (``shift``)::

      +9.6  u_fft_col_inv/g_inverse.u_span_16/delay_im[2][13]$_DFF_P_  from u_fft_col_fwd/g_forward.u_twiddle_coarse/im_sum_held[16]$_DFF_P_
      +9.7  u_fft_col_fwd/g_forward.u_twiddle_fine/im_sum_held[22]$_DFF_P_  from u_fft_row_fwd/g_forward.u_span_1/out_re[5]$_DFF_P_
      +9.9  u_fft_col_inv/g_inverse.u_twiddle_coarse/out_re[1]$_DFF_P_  from u_transpose_2/out_scale[4]$_DFFE_PP_
     +10.0  u_egress/phase_1[3]$_DFF_P_  from u_encode/pad[36][2]$_DFF_P_
     +10.0  u_fft_row_fwd/g_forward.u_span_8/delay_re[0][4]$_DFF_P_  from u_fft_row_fwd/g_forward.u_span_8/delay_im[5][3]$_DFF_P_

Full outline (dpac), hold at SS (``func``)::

     +22.7  u_fft_row_inv/g_inverse.u_span_16/token_delay[6]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[3][3]$_DFF_P_
     +23.3  u_fft_col_inv/g_inverse.u_span_16/token_delay[3]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[7][1]$_DFF_P_
     +23.9  u_fft_col_inv/g_inverse.u_span_8/token_delay[8]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[7][0]$_DFF_P_
     +24.0  u_band_limit/im_1[5]$_DFF_P_  from u_fft_col_fwd/g_forward.u_span_1/out_im[5]$_DFF_P_
     +24.7  u_encode/token_delay[29]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[13][0]$_DFF_P_

Full outline (dpac), hold at SS (``shift``)::

     +22.7  u_fft_row_inv/g_inverse.u_span_16/token_delay[6]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[3][3]$_DFF_P_
     +23.3  u_fft_col_inv/g_inverse.u_span_16/token_delay[3]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[7][1]$_DFF_P_
     +23.9  u_fft_col_inv/g_inverse.u_span_8/token_delay[8]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[7][0]$_DFF_P_
     +24.0  u_band_limit/im_1[5]$_DFF_P_  from u_fft_col_fwd/g_forward.u_span_1/out_im[5]$_DFF_P_
     +24.7  u_encode/token_delay[29]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[13][0]$_DFF_P_

Full outline, ECO 1 (dpac-eco1), setup at SS (``func``)::

     +35.8  u_band_limit/re_low_3[16]$_DFF_P_  from u_band_limit/gain_2[3]$_SDFF_PN0_
     +36.7  u_band_limit/im_low_3[14]$_DFF_P_  from u_band_limit/gain_2[2]$_SDFF_PN0_
     +37.3  u_band_limit/re_high_3[14]$_DFF_P_  from u_band_limit/gain_2[6]$_SDFF_PN0_
     +37.7  u_band_limit/re_low_3[15]$_DFF_P_  from u_band_limit/gain_2[3]$_SDFF_PN0_
     +38.1  u_band_limit/im_low_3[16]$_DFF_P_  from u_band_limit/gain_2[2]$_SDFF_PN0_

Full outline, ECO 1 (dpac-eco1), hold at FF (``func``)::

      +7.6  u_encode/phase_19[14]$_DFF_P_  from u_encode/token_delay[19]$_SDFF_PP0_
      +8.8  u_fft_col_fwd/re_0[0]$_DFF_P_  from u_transpose_1/out_re[0]$_DFF_P_
      +9.2  u_fft_col_fwd/re_0[1]$_DFF_P_  from u_transpose_1/out_re[1]$_DFF_P_
      +9.3  u_fft_col_fwd/g_forward.u_span_8/delay_im[6][10]$_DFF_P_  from u_fft_col_fwd/g_forward.u_span_8/delay_im[6][9]$_DFF_P_
      +9.4  u_fft_row_fwd/g_forward.u_span_16/delay_re[12][8]$_DFF_P_  from u_fft_row_fwd/g_forward.u_span_16/delay_re[4][0]$_DFF_P_

Full outline, ECO 1 (dpac-eco1), hold at FF (``shift``)::

      +7.6  u_encode/phase_19[14]$_DFF_P_  from u_encode/token_delay[19]$_SDFF_PP0_
      +8.8  u_fft_col_fwd/re_0[0]$_DFF_P_  from u_transpose_1/out_re[0]$_DFF_P_
      +9.2  u_fft_col_fwd/re_0[1]$_DFF_P_  from u_transpose_1/out_re[1]$_DFF_P_
      +9.3  u_fft_col_fwd/g_forward.u_span_8/delay_im[6][10]$_DFF_P_  from u_fft_col_fwd/g_forward.u_span_8/delay_im[6][9]$_DFF_P_
      +9.4  u_fft_row_fwd/g_forward.u_span_16/delay_re[12][8]$_DFF_P_  from u_fft_row_fwd/g_forward.u_span_16/delay_re[4][0]$_DFF_P_

Full outline, ECO 1 (dpac-eco1), hold at SS (``func``)::

     +21.7  u_fft_row_inv/g_inverse.u_span_16/token_delay[6]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[3][3]$_DFF_P_
     +22.4  u_fft_col_inv/g_inverse.u_span_16/token_delay[3]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[7][1]$_DFF_P_
     +22.9  u_fft_col_inv/g_inverse.u_span_8/token_delay[8]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[7][0]$_DFF_P_
     +23.3  u_encode/token_delay[29]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[13][0]$_DFF_P_
     +23.4  u_transpose_1/write_count[8]$_SDFFE_PP0P_  from u_transpose_1/write_word[27]$_DFF_P_

Full outline, ECO 1 (dpac-eco1), hold at SS (``shift``)::

     +21.7  u_fft_row_inv/g_inverse.u_span_16/token_delay[6]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[3][3]$_DFF_P_
     +22.4  u_fft_col_inv/g_inverse.u_span_16/token_delay[3]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[7][1]$_DFF_P_
     +22.9  u_fft_col_inv/g_inverse.u_span_8/token_delay[8]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[7][0]$_DFF_P_
     +23.3  u_encode/token_delay[29]$_SDFF_PP0_  from u_fft_row_inv/g_inverse.u_span_16/delay_im[13][0]$_DFF_P_
     +23.4  u_transpose_1/write_count[8]$_SDFFE_PP0P_  from u_transpose_1/write_word[27]$_DFF_P_

Not yet run
-----------

At the time of this record: the short outline's detailed route (started 19:07)
and everything after it (its ECO stage and final, ``signoff-short``,
``release-short``, ``eco-short-handoff``, ``eco1-short-layout``,
``signoff-eco1-short``, ``release-short-eco1``, ``eco1-short-handoff``), the
release bars of ``dpac-eco1`` (started 19:30), the repeated runs of the full
level, and the hand-off checks and comparisons of all four levels.
