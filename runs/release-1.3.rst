release-1.3: the 1.25 GHz grade ``dpac-fast`` from a clean clone
================================================================

Release 1.3 adds the level ``dpac-fast``: the released function (the frozen RTL
with ECO 1's patches) implemented again at 800 ps in the full outline. It was
built in a clean clone of the repository with an empty build folder (under
``/var/cache`` on this machine, with the lock folder beside it), eight threads
a stage, by make targets started in the order below from shell loops that are
not part of the repository. The clone took later commits with ``git pull``
between stages, as the table says; each stage reran only where its inputs or
its command changed (``flow/stage.py``). Detailed routes ran one at a time.

.. list-table::
   :header-rows: 1

   * - Part
     - Commit
     - Time (2026-12-24 and 25, UTC)
     - Verdict
   * - ``make fast-global-route`` (ECO 1's copy, the grade's copy, synthesis,
       floorplan, placement, tree, global route)
     - 6ffcb75
     - 23:37 to 00:13
     - done; the global-route database is the same file as the working
       tree's of run ``fast-layout``
   * - ``make fast-route``
     - 6ffcb75
     - 00:54 to 01:34
     - 0 router markers; the same file as the working tree's routed database
   * - ``make fast-final``, first ECO stage (clock leaf repair, hold round at
       10 ps, every net routed again), final report, GDS
     - e9c5765
     - 01:35 to 02:24
     - 0 router markers, route check passed; hold at FF -0.2 ps on the rerouted
       extraction
   * - ``make signoff-fast`` on that database
     - e9c5765
     - 02:24 to 02:44
     - SIGNOFF FAIL: ``slack`` only, hold at FF -0.245 ps on one endpoint of
       17,208 in both modes; 27 checks passed, own checks pass
   * - ``make fast-final``, second ECO stage (hold round at 20 ps), final
       report, GDS
     - f1acbde
     - 02:27 to 03:15
     - 6,188 hold buffers, 0 router markers, route check passed
   * - ``make signoff-fast`` (own checks, ``signoff --record``)
     - f1acbde
     - 03:15 to 03:29
     - SIGNOFF PASS, 28 checks; own checks pass
   * - ``make fast-handoff``
     - f1acbde
     - 03:15 to 03:31
     - done
   * - ``make release-fast``
     - f1acbde
     - 03:30 to 03:41
     - SIGNOFF PASS, 29 checks (``record`` compares with the recorded
       figures)
   * - ``make fast-handoff-check`` with the full outline's views of release 1.2,
       ``make fast-handoff-compare``
     - f1acbde
     - 03:31 to 03:33
     - HANDOFF PASS, 0 failures, both; every signal pin has the same layer
       and shape as in the full outline's views

The first ECO stage's sign-off run stands in the table because it is the
reason for the second: the hold round repaired to 10.0 ps at FF on the
estimates of its new nets, and the route that follows takes every wire again,
which moved the worst endpoint (a scan path of the second transpose,
``out_re[7]`` to ``out_re[4]``) to -0.245 ps. The round now aims at 20 ps
(``FAST_ECO_HOLD_MARGIN``). That took 6,188 buffers at 6,707 endpoints, 10% of
the block's cells, and left +13.1 ps at FF, which meets the plan's 10 ps
margin. A round between 10 and 20 ps was not tried.

Own checks of ``dpac-fast`` (``make signoff-fast``), on the final database:

- floorplan and scan targets (``scripts/check_floorplan.tcl``): utilization of
  the scan netlist at floorplan 50.12%, SLVT 397 of 77,167 instances (0.5%),
  keep-outs, macro orientation, pins on their edges, signals on M1 to M7 and
  supply pins on M9, 10 clock gates and 7,952 scan registers on ``scan_en``,
  16 chains of 497 registers: all PASS;
- outline against dpac's (``grade/fast/check_outline.tcl``): die, core and 73
  pins the same, PASS;
- scan shift: PASS, 16 chains, 7,952 registers, 1,122 cycles;
- reset-x: PASS, 19 outputs known from cycle 4 of 400 after one cycle of reset;
- clock report (``flow/scripts/clock_report.tcl``): skew 61.6 ps at SS and
  35.9 ps at FF, port registers -0.7 to 11.0 ps from the mean at SS (limit
  40 ps), least memory clock advance 79.2 ps at FF (a mask macro; floor 60 ps),
  every memory input met for hold at FF (worst 48.7 ps), pass.

The released levels
-------------------

No stage of ``dpac``, ``dpac-short``, ``dpac-eco1`` or ``dpac-short-eco1``
reads a file that changed since release 1.2's commit d51aea8: ``make
released-inputs`` on release 1.2's clean build (``RELEASED_ROOT`` and
``RELEASED_BUILD`` pointing at its clone) passed for all 23 stage stamps, with
every repository input unchanged and equal to the stamp's digest, and
``released-inputs-test`` fails on a stamp with one digest changed. The make
files of those stages (``flow/flow.mk``, the stage files, ``eco/``) and their
constraints, RTL, bench, model and vectors have no change since d51aea8
(``git diff``); ``flow/back.mk`` changed only in the recipe of
``handoff-compare-test``. The hand-off view scripts
(``flow/scripts/handoff_model.tcl`` and ``handoff_sdc.tcl``) now take their mode
constraints from ``HANDOFF_CONSTRAINTS``, whose default is the folder they
read before; the released views were not made again. Release 1.2's records
(run ``release-1.2``) therefore stand for the four released levels, and they
were not rebuilt.

Checks that release 1.2's clone left out
----------------------------------------

Run once each in the working tree (``/work/main``), on its own build:

- ``make eco1-patch-check-test`` (at commit 8f11896, 75 s): the patch check
  failed on every kind of broken patch as it must (``drop-move``,
  ``swap-select``, ``wrong-clock``, ``drop-cell``, ``keep-swept``,
  ``swap-pins``).
- ``make flow-eco-test`` (at commit e9c5765): the ECO stage's rule check failed
  on the bad ECO result as it must.
- ``make handoff-compare-test`` (at commit 7dbdddb, 47 s) on release 1.2's full
  views: the earlier release's models that the test used are not on this
  machine, so the test now makes its bad models from our own views, 5 ps
  optimistic on the hold of ``in_valid`` (slow functional model) and the
  minimum clock-to-output of ``out_valid`` (fast functional model). The
  comparison failed on exactly those four arcs, and on none of the shift
  models, as it must. The short outline's views were not run in this test.

A clean-clone run of the continuous integration (``.ci/run`` with an empty
home, at commit e9c5765) passed in 19.8 minutes, with the early sign-off runs
of all five levels, beside the clone's detailed route; run again alone at commit
59e6aeb, after the release, it passed in 15.5 minutes.

Before and after
----------------

``dpac-eco1`` from run ``release-1.2``, ``dpac-fast`` from this run; both are
sign-off's figures except where the row names the project's script.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dpac-eco1``
     - ``dpac-fast``
   * - Clock period
     - 909 ps
     - 800 ps
   * - Setup at SS (ps)
     - +35.8
     - +16.4
   * - Hold at SS, ``func`` and ``shift`` (ps)
     - +21.7, +21.7
     - +34.2, +34.2
   * - Hold at FF, ``func`` and ``shift`` (ps)
     - +7.6, +7.6
     - +13.1, +13.1
   * - SLVT share (``scripts/check_floorplan.tcl``)
     - 338 of 70,023 (0.5%)
     - 397 of 77,167 (0.5%)
   * - Cells placed
     - 70,023
     - 77,167
   * - Cell area (um2)
     - 9,444.0
     - 9,991.1
   * - Utilization (sign-off's, placed cells and macros)
     - 51.4%
     - 53.5%
   * - Power at TT, workload (mW)
     - 121.80
     - 140.02
   * - Static IR drop
     - 1.72%
     - 1.99%
   * - Least memory clock advance at FF (ps, clock report)
     - 77.8
     - 79.2
   * - Port registers from the mean clock arrival at SS (ps)
     - 26.8 (limit 45.5)
     - 20.8 (limit 40.0)
   * - Clock skew (ps)
     - 59.8
     - 55.3
   * - Clock slew at register pins, TT (ps)
     - 39.9
     - 54.4

Five worst endpoints
--------------------

From the sign-off run's timing reports (``scripts/worst_endpoints.py``).

dpac-fast, setup at SS (``func``)::

     +16.4  u_fft_row_fwd/g_forward.u_twiddle_fine/re_sum_held[12]$_DFF_P_  from u_fft_row_fwd/g_forward.u_twiddle_fine/cosine_held[5]$_DFF_P_
     +16.8  u_fft_row_fwd/g_forward.u_twiddle_fine/re_sum_held[19]$_DFF_P_  from u_fft_row_fwd/g_forward.u_twiddle_fine/negative_sine_held[7]$_DFF_P_
     +18.8  u_fft_col_fwd/g_forward.u_twiddle_fine/re_carry_held[12]$_DFF_P_  from u_fft_col_fwd/g_forward.u_twiddle_fine/cosine_held[1]$_DFF_P_
     +19.0  u_fft_row_inv/g_inverse.u_twiddle_fine/im_carry_held[20]$_DFF_P_  from u_fft_row_inv/g_inverse.u_twiddle_fine/cosine_held[5]$_DFF_P_
     +19.5  u_fft_row_inv/g_inverse.u_twiddle_fine/im_carry_held[13]$_DFF_P_  from u_fft_row_inv/g_inverse.u_twiddle_fine/x[5]$_DFF_P_

dpac-fast, hold at FF (``func``)::

     +13.1  u_transpose_2/out_re[9]$_DFF_P_  from u_transpose_2/out_re[13]$_DFF_P_
     +13.2  u_transpose_2/out_re[4]$_DFF_P_  from u_transpose_2/out_re[7]$_DFF_P_
     +14.3  u_transpose_2/out_im[7]$_DFF_P_  from u_transpose_2/out_im[2]$_DFF_P_
     +14.3  u_transpose_2/read_half$_DFF_P_  from u_transpose_2/select_half$_DFF_P_
     +15.4  u_transpose_2/write_address[3]$_DFF_P_  from u_transpose_2/write_count[8]$_SDFFE_PP0P_

dpac-fast, hold at FF (``shift``)::

     +13.1  u_transpose_2/out_re[9]$_DFF_P_  from u_transpose_2/out_re[13]$_DFF_P_
     +13.2  u_transpose_2/out_re[4]$_DFF_P_  from u_transpose_2/out_re[7]$_DFF_P_
     +14.3  u_transpose_2/out_im[7]$_DFF_P_  from u_transpose_2/out_im[2]$_DFF_P_
     +14.3  u_transpose_2/read_half$_DFF_P_  from u_transpose_2/select_half$_DFF_P_
     +15.4  u_transpose_2/write_address[3]$_DFF_P_  from u_transpose_2/write_count[8]$_SDFFE_PP0P_

dpac-fast, hold at SS (``func``)::

     +34.2  u_fft_col_fwd/g_forward.u_span_8/token_delay[1]$_SDFF_PP0_  from u_fft_col_fwd/g_forward.u_twiddle_fine/y[3]$_DFF_P_
     +34.6  u_band_limit/pending_address[5]$_DFFE_PP_  from u_ingress/mask_buffer[40]$_DFFE_PP_
     +35.1  u_band_limit/pending_data[14]$_DFFE_PP_  from u_ingress/mask_buffer[21]$_DFFE_PP_
     +36.0  u_band_limit/token_delay[2]$_SDFF_PP0_  from u_fft_col_fwd/out_scale[1]$_DFFE_PP_
     +36.1  u_fft_col_fwd/g_forward.u_span_4/token_delay[2]$_SDFF_PP0_  from u_fft_col_fwd/g_forward.u_span_4/delay_im[3][4]$_DFF_P_

dpac-fast, hold at SS (``shift``)::

     +34.2  u_fft_col_fwd/g_forward.u_span_8/token_delay[1]$_SDFF_PP0_  from u_fft_col_fwd/g_forward.u_twiddle_fine/y[3]$_DFF_P_
     +34.6  u_band_limit/pending_address[5]$_DFFE_PP_  from u_ingress/mask_buffer[40]$_DFFE_PP_
     +35.1  u_band_limit/pending_data[14]$_DFFE_PP_  from u_ingress/mask_buffer[21]$_DFFE_PP_
     +36.0  u_band_limit/token_delay[2]$_SDFF_PP0_  from u_fft_col_fwd/out_scale[1]$_DFFE_PP_
     +36.1  u_fft_col_fwd/g_forward.u_span_4/token_delay[2]$_SDFF_PP0_  from u_fft_col_fwd/g_forward.u_span_4/delay_im[3][4]$_DFF_P_


What failed or went unchecked
-----------------------------

- The first ECO stage's database failed sign-off on hold at FF (-0.245 ps, one
  endpoint); the second stage's round at 20 ps passed, at the cost of 6,188 hold
  buffers. Whether a smaller round would pass was not tried.
- The clock slew at the register pins is 54.4 ps at TT against 60 ps, after
  the ECO stage's clock leaf repair (three leaves resized, two of them split);
  the first routed database read 62.6 ps.
- Sign-off's mutant run lists six survivors (93.3% of all mutants caught,
  80% of control), the same six as ``dpac-eco1``'s run in release 1.2 (for
  example ``reset || data_now`` stuck at 1 in the band limit's clock-gate
  enable, which only keeps the gate open). The bench is locked and unchanged,
  so they stay as release 1.2 left them.
- The memory figures (advance, hold at the memory inputs, IR and power) rest on
  the macros' typical-only views.
- ``handoff-compare-test`` ran on the full outline's views only.
- After the first ECO stage, ``make fast-handoff`` and ``make signoff-fast``
  were started side by side, and the views failed at once: both targets reach
  ``eco1-copy`` through ``fast-final``, and each made ECO 1's copy again while
  the other was deleting it. The later parts ran with ``-o fast-final``, so no
  second copy was made. Two make runs that reach ``eco1-copy`` must not run at
  the same time; the make files do not prevent it.
