release-1.2: every level from a clean clone, ECO 1 included
=============================================================

Release 1.2 was built in a clean clone of the repository with an empty build
folder (under ``/var/cache`` on this machine), at commit d51aea8 for every part,
eight threads a stage. The parts were started by make targets in the order
below by a shell loop that is not part of the repository. Detailed routes ran
one at a time; sign-off runs, hand-off views and, at the start, the working
tree's layout of run ``eco1-route-every`` ran beside them.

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
   * - ``make flow-route`` (started once the working tree's route had ended)
     - 16:34 to 17:20
     - 0 router markers
   * - ``make flow-final`` (ECO stage with its hold round, final report, GDS)
     - 17:20 to 18:09
     - 27 hold buffers, 92 nets routed again, 0 router markers, 0 new markers
   * - ``make signoff-full``, ``make release-full`` (first pair)
     - 18:09 to 18:48
     - SIGNOFF PASS (27 and 28 checks), with ``lock`` N/A (see below)
   * - ``make flow-handoff``
     - 18:09 to 18:35
     - done
   * - ``make eco1-layout`` (ECO 1, full outline, every net routed again)
     - 18:09 to 19:07
     - 13 hold buffers, 0 router markers, route check passed
   * - ``make signoff-eco1-full`` (own checks, ``signoff --record``)
     - 19:07 to 19:30
     - SIGNOFF PASS, 29 checks; own checks pass
   * - ``make release-eco1``
     - 19:30 to 19:45
     - SIGNOFF PASS, 30 checks
   * - ``make eco1-handoff``
     - 19:07 to 19:33
     - done
   * - ``make signoff-full``, ``make release-full`` (second pair, with the lock)
     - 19:45 to 20:16
     - SIGNOFF PASS, 28 and 29 checks; own checks pass
   * - ``make eco-short-route``
     - 19:07 to 19:55
     - 0 router markers
   * - ``make eco-short-final`` (ECO stage with its hold round, final, GDS)
     - 19:55 to 20:36
     - 40 hold buffers, 0 router markers, 0 new markers
   * - ``make signoff-short``, ``make release-short``
     - 20:36 to 21:07
     - SIGNOFF PASS, 29 and 30 checks; own checks pass
   * - ``make eco-short-handoff``
     - 20:36 to 20:58
     - done
   * - ``make eco1-short-layout``
     - 20:36 to 21:22
     - 15 hold buffers, 0 router markers, route check passed
   * - ``make signoff-eco1-short``, ``make release-short-eco1``
     - 21:22 to 21:49
     - SIGNOFF PASS, 29 and 30 checks; own checks pass
   * - ``make eco1-short-handoff``
     - 21:22 to 21:38
     - done
   * - ``make handoff-check``, ``handoff-check-test``, ``handoff-compare``
     - 21:49 to 21:52
     - HANDOFF PASS; the test's bad inputs fail as required; HANDOFF PASS (0
       failures)
   * - ``make eco1-handoff-check``, ``eco1-handoff-compare``
     - 21:52 to 21:55
     - HANDOFF PASS; HANDOFF PASS (0 failures)
   * - ``make eco1-select-timing``, ``eco1-short-select-timing``
     - 21:55 to 21:57
     - stage-20 sum at SS: +195.5 ps (full) and +198.1 ps (short), every path
       and the paths through the site register alike
   * - ``make eco1-route-check-test``
     - 21:57 to 21:58
     - the route check failed on every bad input as it must

The sign-off command compares the project's limits with a lock folder beside
the repository. The clone had none beside it at first, so the first pair of
full-level runs showed ``lock`` as N/A. The folder was linked beside the clone at
18:50, ``signoff lock`` gave LOCK PASS, and every later run compared it
(``lock`` PASS); the full level's pair was run again for that reason, and its
figures equal the first pair's. ``runs/signoff.csv`` is the clone's record after
these runs.

The base levels reproduce the working tree's: ``dpac`` and ``dpac-short`` give
the same recorded figures as run ``hold-incremental``, and the ECO layout of the
full outline gave the same 13 buffers, markers and final-report slack as run
``eco1-route-every``. The full ECO route took 44.6 minutes here (25.4 GB), slower
than in that run with sign-off runs beside it; the short one took 35.8 minutes
(23.9 GB).

Own checks of the ECO levels: the targets pass in both outlines (below), the
chain lists of both outlines are the same, the scan shift passes on the full
outline's ECO chain list in both (16 chains, 7,952 registers), reset-x passes,
and the clock report passes in both (least memory advance 77.8 ps in the full
outline and 61.6 ps in the short one, at FF).

Before and after
----------------

Release 1.1 figures are from run ``release-1.1``.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1 full
     - 1.2 full
     - 1.2 full, ECO 1
     - 1.1 short
     - 1.2 short
     - 1.2 short, ECO 1
   * - Setup at SS (ps)
     - +35.8
     - +38.2
     - +35.8
     - +30.7
     - +29.8
     - +31.9
   * - Hold at SS, ``func`` and ``shift`` (ps)
     - +14.2
     - +22.7, +22.7
     - +21.7, +21.7
     - +12.4
     - +24.9, +24.9
     - +25.8, +25.8
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +0.27
     - +9.6, +9.6
     - +7.6, +7.6
     - +5.3
     - +10.0, +10.0
     - +8.1, +8.1
   * - Least memory clock advance at FF (ps)
     - 78.0
     - 78.5
     - 77.8
     - 58.3
     - 61.4
     - 61.6
   * - Cells added, removed against the base (sign-off)
     - 
     - 
     - 62, 4
     - 
     - 
     - 64, 4
   * - Cells placed (sign-off)
     - 69,932
     - 69,965
     - 70,023
     - 70,162
     - 70,199
     - 70,259
   * - Cell area (um2)
     - 9,433.7
     - 9,436.1
     - 9,444.0
     - 9,451.4
     - 9,454.1
     - 9,462.1
   * - Power (mW)
     - 121.8
     - 121.78
     - 121.80
     - 122.1
     - 122.10
     - 122.13
   * - Static IR drop
     - 1.72%
     - 1.72%
     - 1.72%
     - 1.80%
     - 1.80%
     - 1.80%

Hold figures are the worst slack of the sign-off runs' timing reports at each
mode and corner, to 0.1 ps; the short base's +10.0 ps at FF is 0.009977 ns in the record.

ECO 1's cell reports
--------------------

Full outline (``make eco1-targets``)::

    ECO 1 targets: build/eco1-layout/results/asap7/dpac/base/6_final.odb against build/flow/results/asap7/dpac/base/6_final.odb
      registers added     12 (in a scan chain: 12)
      gates added         37
      hold buffers added  13
      cells removed       4 (swept list 4)
      start cells moved   0
      start cells resized 0
      start cells rewired 35
      ports changed       0 of 75

Short outline (``make eco1-short-targets``)::

    ECO 1 targets: build/eco1-short-layout/results/asap7/dpac/base/6_final.odb against build/eco-short/results/asap7/dpac/base/6_final.odb
      registers added     12 (in a scan chain: 12)
      gates added         37
      hold buffers added  15
      cells removed       4 (swept list 4)
      start cells moved   0
      start cells resized 0
      start cells rewired 35
      ports changed       0 of 75

The full lists of added, removed and rewired cells are in each layout's
``targets.rpt``, and the ``[frozen]`` tables of ``signoff/dpac_eco1.toml`` and
``signoff/dpac_short_eco1.toml`` name the same cells; the frozen check passed in
both ECO levels.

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

Short outline (``dpac-short``), setup at SS (``func``)::

     +29.8  u_band_limit/im_low_3[16]$_DFF_P_  from u_band_limit/im_2[3]$_DFF_P_
     +37.9  u_band_limit/re_low_3[16]$_DFF_P_  from u_band_limit/gain_2[2]$_SDFF_PN0_
     +41.4  u_band_limit/re_low_3[15]$_DFF_P_  from u_band_limit/gain_2[3]$_SDFF_PN0_
     +43.1  u_band_limit/im_low_3[14]$_DFF_P_  from u_band_limit/im_2[3]$_DFF_P_
     +47.3  u_band_limit/re_low_3[13]$_DFF_P_  from u_band_limit/gain_2[3]$_SDFF_PN0_

Short outline (``dpac-short``), hold at FF (``func``)::

     +10.0  u_band_limit/out_scale[14]$_DFFE_PP_  from u_band_limit/im_1[0]$_DFF_P_
     +10.0  u_fft_col_fwd/g_forward.u_span_8/delay_re[2][4]$_DFF_P_  from u_fft_col_fwd/g_forward.u_span_8/delay_re[1][4]$_DFF_P_
     +10.0  u_fft_col_inv/g_inverse.u_span_8/delay_im[3][12]$_DFF_P_  from u_fft_col_inv/g_inverse.u_span_8/delay_im[2][12]$_DFF_P_
     +10.0  u_ingress/data_pin[19]$_DFF_P_  from in_data[19]
     +10.1  u_fft_row_fwd/g_forward.u_twiddle_fine/im_sum_held[8]$_DFF_P_  from u_fft_row_fwd/g_forward.u_twiddle_fine/im_carry_held[7]$_DFF_P_

Short outline (``dpac-short``), hold at FF (``shift``)::

     +10.0  u_band_limit/out_scale[14]$_DFFE_PP_  from u_band_limit/im_1[0]$_DFF_P_
     +10.0  u_fft_col_fwd/g_forward.u_span_8/delay_re[2][4]$_DFF_P_  from u_fft_col_fwd/g_forward.u_span_8/delay_re[1][4]$_DFF_P_
     +10.0  u_fft_col_inv/g_inverse.u_span_8/delay_im[3][12]$_DFF_P_  from u_fft_col_inv/g_inverse.u_span_8/delay_im[2][12]$_DFF_P_
     +10.0  u_ingress/data_pin[19]$_DFF_P_  from in_data[19]
     +10.1  u_fft_row_fwd/g_forward.u_twiddle_fine/im_sum_held[8]$_DFF_P_  from u_fft_row_fwd/g_forward.u_twiddle_fine/im_carry_held[7]$_DFF_P_

Short outline (``dpac-short``), hold at SS (``func``)::

     +24.9  u_egress/phase_1[3]$_DFF_P_  from u_encode/pad[36][2]$_DFF_P_
     +27.1  u_fft_col_fwd/g_forward.u_span_4/token_delay[1]$_SDFF_PP0_  from u_fft_col_fwd/g_forward.u_span_2/out_re[7]$_DFF_P_
     +28.3  u_fft_row_inv/g_inverse.u_span_16/delay_re[5][13]$_DFF_P_  from u_encode/pad[28][2]$_DFF_P_
     +28.6  u_fft_row_inv/g_inverse.u_span_16/delay_re[10][6]$_DFF_P_  from u_encode/pad[26][1]$_DFF_P_
     +28.8  u_band_limit/held_word[17]$_DFFE_PP_  from u_fft_col_fwd/g_forward.u_span_2/out_re[4]$_DFF_P_

Short outline (``dpac-short``), hold at SS (``shift``)::

     +24.9  u_egress/phase_1[3]$_DFF_P_  from u_encode/pad[36][2]$_DFF_P_
     +27.1  u_fft_col_fwd/g_forward.u_span_4/token_delay[1]$_SDFF_PP0_  from u_fft_col_fwd/g_forward.u_span_2/out_re[7]$_DFF_P_
     +28.3  u_fft_row_inv/g_inverse.u_span_16/delay_re[5][13]$_DFF_P_  from u_encode/pad[28][2]$_DFF_P_
     +28.6  u_fft_row_inv/g_inverse.u_span_16/delay_re[10][6]$_DFF_P_  from u_encode/pad[26][1]$_DFF_P_
     +28.8  u_band_limit/held_word[17]$_DFFE_PP_  from u_fft_col_fwd/g_forward.u_span_2/out_re[4]$_DFF_P_

Short outline, ECO 1 (``dpac-short-eco1``), setup at SS (``func``)::

     +31.9  u_band_limit/im_low_3[16]$_DFF_P_  from u_band_limit/im_2[3]$_DFF_P_
     +38.4  u_band_limit/re_low_3[16]$_DFF_P_  from u_band_limit/gain_2[2]$_SDFF_PN0_
     +41.6  u_band_limit/re_low_3[15]$_DFF_P_  from u_band_limit/gain_2[3]$_SDFF_PN0_
     +45.2  u_band_limit/im_low_3[14]$_DFF_P_  from u_band_limit/im_2[3]$_DFF_P_
     +47.4  u_band_limit/re_low_3[13]$_DFF_P_  from u_band_limit/gain_2[3]$_SDFF_PN0_

Short outline, ECO 1 (``dpac-short-eco1``), hold at FF (``func``)::

      +8.1  u_fft_col_fwd/busy[7]$_SDFFE_PP0P_  from u_fft_row_fwd/g_forward.u_span_1/out_re[6]$_DFF_P_
      +8.3  u_fft_row_fwd/g_forward.u_span_16/token_delay[3]$_SDFF_PP0_  from u_fft_row_fwd/g_forward.u_span_16/delay_re[15][12]$_DFF_P_
      +8.4  u_fft_row_fwd/g_forward.u_span_16/token_delay[6]$_SDFF_PP0_  from u_fft_row_fwd/g_forward.u_span_16/delay_re[9][12]$_DFF_P_
      +9.2  u_fft_row_fwd/busy[6]$_SDFFE_PP0P_  from u_fft_row_fwd/out_invert$_DFFE_PP_
      +9.4  u_fft_row_inv/g_inverse.u_span_2/out_re[1]$_DFF_P_  from u_fft_row_inv/g_inverse.u_span_4/delay_re[2][3]$_DFF_P_

Short outline, ECO 1 (``dpac-short-eco1``), hold at FF (``shift``)::

      +8.1  u_fft_col_fwd/busy[7]$_SDFFE_PP0P_  from u_fft_row_fwd/g_forward.u_span_1/out_re[6]$_DFF_P_
      +8.3  u_fft_row_fwd/g_forward.u_span_16/token_delay[3]$_SDFF_PP0_  from u_fft_row_fwd/g_forward.u_span_16/delay_re[15][12]$_DFF_P_
      +8.4  u_fft_row_fwd/g_forward.u_span_16/token_delay[6]$_SDFF_PP0_  from u_fft_row_fwd/g_forward.u_span_16/delay_re[9][12]$_DFF_P_
      +9.2  u_fft_row_fwd/busy[6]$_SDFFE_PP0P_  from u_fft_row_fwd/out_invert$_DFFE_PP_
      +9.4  u_fft_row_inv/g_inverse.u_span_2/out_re[1]$_DFF_P_  from u_fft_row_inv/g_inverse.u_span_4/delay_re[2][3]$_DFF_P_

Short outline, ECO 1 (``dpac-short-eco1``), hold at SS (``func``)::

     +25.8  u_egress/phase_1[3]$_DFF_P_  from u_encode/pad[36][2]$_DFF_P_
     +26.1  u_fft_col_fwd/g_forward.u_span_4/token_delay[1]$_SDFF_PP0_  from u_fft_col_fwd/g_forward.u_span_2/out_re[7]$_DFF_P_
     +27.2  u_band_limit/out_invert$_DFFE_PP_  from u_band_limit/token_delay[0]$_SDFF_PP0_
     +28.0  u_band_limit/held_word[17]$_DFFE_PP_  from u_fft_col_fwd/g_forward.u_span_2/out_re[4]$_DFF_P_
     +29.0  u_fft_row_inv/g_inverse.u_span_16/delay_re[5][13]$_DFF_P_  from u_encode/pad[28][2]$_DFF_P_

Short outline, ECO 1 (``dpac-short-eco1``), hold at SS (``shift``)::

     +25.8  u_egress/phase_1[3]$_DFF_P_  from u_encode/pad[36][2]$_DFF_P_
     +26.1  u_fft_col_fwd/g_forward.u_span_4/token_delay[1]$_SDFF_PP0_  from u_fft_col_fwd/g_forward.u_span_2/out_re[7]$_DFF_P_
     +27.2  u_band_limit/out_invert$_DFFE_PP_  from u_band_limit/token_delay[0]$_SDFF_PP0_
     +28.0  u_band_limit/held_word[17]$_DFFE_PP_  from u_fft_col_fwd/g_forward.u_span_2/out_re[4]$_DFF_P_
     +29.0  u_fft_row_inv/g_inverse.u_span_16/delay_re[5][13]$_DFF_P_  from u_encode/pad[28][2]$_DFF_P_

What failed or went unchecked
-----------------------------

* The plan's 10 ps hold margin at FF is still missed: +9.6 ps (full), +7.6 ps
  (full, ECO 1), +9.98 ps (short) and +8.1 ps (short, ECO 1). The ECO
  route takes every wire again, which moved the worst base paths by about 2 ps
  (``hold_margin`` in ``signoff/pending``).
* The first pair of full-level sign-off runs had no lock to compare (see
  above); the second pair did.
* The memory figures rest on typical-only memory views and are estimates.
* ``make handoff-compare-test`` needs the models of an earlier release in a
  folder of this machine and was not run in this release.
* ``make flow-eco-test`` and ``eco1-patch-check-test`` were not run in the
  clone.
