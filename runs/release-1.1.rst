release-1.1: both outlines from a clean clone, with the new taps, extraction and models
=======================================================================================

Release 1.1 was built in a clean clone of the repository with an empty build
folder, on eight threads a stage. The placement stages ran at commit 04561bc and
every later stage at the commit given below; the later commits left the inputs
of the earlier stages unchanged, and the stages, which hash their inputs' content,
kept them (the logs show ``inputs unchanged, stage kept``). Global placement and
detailed placement gave the same databases as release 1.0 (equal SHA-1).

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Time (start to end)
     - Verdict
   * - full outline, synthesis to placement, then short outline to placement
     - 04561bc
     - 12:38 to 13:07
     - done
   * - full outline, tree, global and detailed route
     - 98c373e
     - 13:07 to 14:35
     - 0 router violations
   * - short outline, tree and global route (beside the full route)
     - 98c373e
     - 13:08 to 13:40
     - done
   * - full outline, ECO stage
     - 4d0445f
     - 14:55 to 15:05
     - no net over a limit, database kept
   * - ``make signoff`` (final stage, own checks, ``signoff --record``)
     - 4d0445f
     - 15:12 to 16:03
     - SIGNOFF PASS, 28 checks; own checks pass
   * - short outline, detailed route
     - 4d0445f
     - 14:36 to 15:53
     - 0 router violations
   * - ``make signoff-short``
     - a47de32
     - 16:04 to 16:49
     - SIGNOFF PASS, 29 checks; clock report fails (memory advance)
   * - ``make flow-handoff``, ``make eco-short-handoff``
     - a47de32
     - 16:04 to 16:32, 16:41 to 17:30
     - done
   * - ``make release`` (``release-full``, ``release-short``)
     - 6d33714
     - 16:49 to 17:33
     - SIGNOFF PASS, 29 and 30 checks
   * - ``make handoff-check``, ``handoff-check-test``, ``handoff-compare``
     - 6d33714
     - 17:33 to 17:40
     - PASS, the test's bad inputs fail as required, PASS (0 failures)

Changes since release 1.0 (records ``memory-clock-taps``, ``spef-correlation``,
``handoff-models``, ``hold-margin``): the tree step's clock RC, memory drivers
and taps; extraction with the kit's cut resistances in the final report and the
ECO stage; the ECO stage routes whole every net that it touches and fails on a
new router marker; Liberty models measured flat with sign-off's derates, early
and late, for both modes. Neither outline had a net over a slew or capacitance
limit after routing, so the ECO stage kept both routed databases.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 full
     - 1.1 full
     - 1.0 short
     - 1.1 short
   * - Setup at SS (ps)
     - +33.7
     - +35.8
     - +29.0
     - +30.7
   * - Hold at SS, both modes (ps)
     - +16.8
     - +14.2
     - +14.3
     - +12.4
   * - Hold at FF, both modes (ps)
     - +3.6
     - +0.27
     - +3.9
     - +5.3
   * - Least memory clock advance at FF (ps)
     - 54.6
     - 78.0
     - 78.5
     - 58.3
   * - Memory input hold at FF, worst (ps)
     - +23.8
     - +48.6
     - 
     - +28.3
   * - Liberty models against flat timing, least pessimism (ps)
     - -26.3
     - 0.0 (704 arcs, none optimistic)
     - 
     - 0.0 (704 arcs)
   * - Hand-off SPEF: setup read by the flow's final report (ps)
     - +20.5
     - +35.8
     - +25.6
     - +30.7
   * - Cells placed (sign-off)
     - 69,890
     - 69,932
     - 70,016
     - 70,162
   * - Cell area (um2)
     - 9,429
     - 9,433.7
     - 
     - 9,451.4
   * - Power (mW)
     - 121.7
     - 121.8
     - 122.0
     - 122.1
   * - Static IR drop
     - 1.61%
     - 1.72%
     - 1.66%
     - 1.80%

The hold-buffer count after global route was 169 new buffers in the full outline
(``RSZ-0032 Inserted 169 hold buffers``, 198 in release 1.0).

Five worst endpoints
--------------------

Full outline, setup at SS (``func``)::

    +35.8  u_band_limit/re_high_3[14]/D   from u_band_limit/gain_2[6]
    +37.4  u_band_limit/re_low_3[16]/D    from u_band_limit/gain_2[3]
    +37.9  u_band_limit/im_low_3[14]/D    from u_band_limit/gain_2[2]
    +39.6  u_band_limit/re_low_3[15]/D    from u_band_limit/re_2[3]
    +41.0  u_band_limit/im_low_3[16]/D    from u_band_limit/gain_2[2]

Full outline, hold at FF (``func`` and ``shift`` alike)::

    +0.27  u_fft_col_inv/g_inverse.u_span_16/delay_re[3][8]/SI  from scan_in[8]
    +5.8   u_transpose_1/write_count[3]/SI                       from u_transpose_1/write_half
    +6.7   u_fft_col_fwd/g_forward.u_twiddle_fine/token_delay[2]/SI  from u_transpose_1/read_half
    +6.9   u_fft_col_fwd/g_forward.u_span_16/delay_re[10][3]/SI  from scan_in[7]
    +6.9   u_transpose_1/write_phase/SI                          from u_transpose_1/write_address[2]

Short outline, setup at SS (``func``)::

    +30.7  u_band_limit/im_low_3[16]/D    from u_band_limit/im_2[3]
    +38.1  u_band_limit/re_low_3[16]/D    from u_band_limit/gain_2[2]
    +41.4  u_band_limit/re_low_3[15]/D    from u_band_limit/gain_2[3]
    +43.9  u_band_limit/im_low_3[14]/D    from u_band_limit/im_2[3]
    +46.8  u_band_limit/re_low_3[13]/D    from u_band_limit/gain_2[3]

Short outline, hold at FF::

    +5.3   u_fft_row_fwd/g_forward.u_span_16/delay_im[4][5]/SI  from scan_in[4]
    +7.2   u_fft_col_inv/g_inverse.u_span_16/delay_im[0][12]/SI from u_fft_col_fwd/g_forward.u_twiddle_coarse/im_sum_held[14]
    +7.6   u_transpose_1/write_word[7]/D                         from u_fft_row_fwd/g_forward.u_span_1/out_re[7]
    +7.8   u_transpose_1/write_word[1]/D                         from u_fft_row_fwd/g_forward.u_span_1/out_re[1]
    +8.1   u_fft_col_inv/g_inverse.u_span_16/delay_re[4][2]/SI  from u_fft_col_inv/g_inverse.u_span_16/delay_re[3][2]

What failed or went unchecked
-----------------------------

* The short outline's clock report fails on the first transpose's banks 1 and 3
  (58.3 to 59.9 ps at FF against 60). It stands in ``signoff/pending``.
* The plan's 10 ps hold margin does not reach sign-off (+0.27 and +5.3 ps at
  FF). The full outline's worst is now thinner than in release 1.0, on the port
  path from ``scan_in[8]``. It stands in ``signoff/pending``; the hold repair on
  the routed extraction is not built.
* The flow's own final report read hold at FF as -1.4 ps (full) with the flow's
  SDC, whose port reference register is chosen with both corners loaded.
  Sign-off, which chooses it at each corner, read +0.27 ps. The hand-off SDCs
  also choose one reference for both corners (run ``spef-correlation``).
* The ECO stage changed no net in either outline, so its whole-net window route
  and its check did not run in this release, and its test (``flow-eco-test``),
  which needs a stage that changed a net, cannot run on these databases and was
  not run here. This release's ECO stage ran with the scripts of commit 182ac54,
  which held nets across the window as obstructions. The scripts that landed
  after the release take every changed net whole instead (run
  ``route-eco-whole``); on release 1.0's full outline they also kept the routed
  database byte for byte, and on its short outline they brought the split clock
  net back whole with no new marker. A clean rebuild reruns the ECO stage with
  them; with no net over a limit it keeps the routed database as this release
  did. Their optional hold round (``FLOW_ECO_HOLD``) is off, and it has no routed
  result.
* ``make handoff-compare-test`` ran after the compare (17:40, commit 6d33714): the
  comparison failed on release 1.0's models as it must.
* The memory figures rest on typical-only memory views and are estimates.
