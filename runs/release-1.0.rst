Release 1.0
===========

Release 1.0 is the closing run of both outlines. It was made in a clean clone of
``main`` with an empty build folder (``build`` linked to an empty folder under
``/var/cache``). It carries every change of the closing work into one run: the
scan-enable tree built by location, three cycles for ``scan_en`` in the flow SDC,
the corrected layer RC, register arrays mapped word by word in synthesis, and the
routed-database ECO stage.

How it was run
--------------

The clone was made at commit 07ac8e2, and ``make flow-route`` took the full
outline from synthesis through detailed routing. The later commits changed none
of the flow stages' inputs, so at each later pull ``flow/stage.py`` reported every
stage up to detailed routing as kept (``inputs unchanged, stage kept``), and the
stages after it ran on the newer files. The first ``make flow-final`` stopped in
the ECO stage, whose script ended with ``return`` outside a procedure when no net
was over a limit; commit 7b79b7a made it ``exit`` and the stage then passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Commit
     - Time
     - Result
   * - ``make flow-route`` (synthesis to detailed route, full outline)
     - 07ac8e2
     - 123 min (detailed route 71 min, 23.8 GB)
     - 0 router violations
   * - ``make flow-final`` (ECO stage and final stage)
     - 7b79b7a
     - 16 min
     - ECO stage: no net over a limit, database kept
   * - ``make signoff``: the project's own checks
     - 7b79b7a
     - 8 min
     - scan shift, reset and floorplan pass; clock report fails on the memory
       clock advance (below)
   * - ``signoff run signoff/dpac.toml -j 8 --record``
     - 7b79b7a
     - 20 min
     - SIGNOFF PASS, 28 checks
   * - ``make flow-handoff``
     - 7b79b7a
     - 8 min
     - views in ``build/handoff``
   * - ``make eco-short-final`` (short outline to GDS)
     - 4ba641c, then 7b79b7a
     - 116 min
     - one net split by the ECO stage
   * - ``make signoff-short``
     - 2666cd2
     - 23 min, own checks and sign-off
     - own checks pass; SIGNOFF PASS, 29 checks
   * - ``make eco-short-handoff``, ``handoff-check``, ``-test``, ``handoff-compare``
     - 2666cd2
     - 8, 3, 3 and 4 min
     - HANDOFF PASS
   * - ``make release-full``, ``make release-short``
     - 2666cd2
     - 20 and 18 min
     - SIGNOFF PASS, 29 and 30 checks

The ``make signoff`` invocation was first given ``--release`` as well, and the
command refused it after the project's own checks had run::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

So the recorded run was started on its own with the same command line that
``make signoff`` uses, and the release bars have their own targets now
(``make release``).

Full outline
------------

The command's verdict::

    SIGNOFF PASS dpac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-full`` (second run)
     - ``release-1.0``
   * - Setup WNS, func, SS
     - +38.5 ps
     - +33.7 ps
   * - Hold WNS at FF, both modes
     - +5.0 ps
     - +3.6 ps
   * - Hold WNS at SS, both modes
     - +16.2 ps
     - +16.8 ps
   * - Pins over the slew limit (320 ps)
     - 17, worst 325.2 ps
     - 0, worst 239.3 ps (SS)
   * - Worst scan-enable slew at a load (clock report)
     - 325.2 ps
     - 161.5 ps (SS), 120.5 ps (FF)
   * - Registers proved by name against the RTL
     - 8,145, 672 of them through the renaming exception
     - 8,129, no exception
   * - Clock skew, clock slew, port skew (SS)
     - 54.0, 35.9, 22.2 ps
     - 59.6, 40.7, 24.0 ps
   * - Hold buffers after the tree
     - 2,132
     - 2,337
   * - Placed cells, cell area, utilization after repair
     - 68,908, 9,361 um2, 51.0%
     - 69,890, 9,429 um2, 51.3%
   * - Scan netlist at floorplan, utilization
     - 9,183 um2, 49.83%
     - 9,220 um2, 49.98%
   * - Router and deck DRC, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - Power, IR drop (estimates)
     - 121.5 mW, 1.57%
     - 121.7 mW, 1.61%

The scan netlist grew by 37 um2 because synthesis now maps each register array
word by word before its memory passes. The outline stays at 204.768 x 129.600 um.

Five worst setup endpoints, mode ``func`` at SS (sign-off's own slack list):

.. list-table::
   :header-rows: 1

   * - Slack
     - Endpoint
     - Start
   * - +33.7 ps
     - ``u_band_limit/re_low_3[16]`` D
     - ``u_band_limit/gain_2[3]``
   * - +36.1 ps
     - ``u_band_limit/re_low_3[15]`` D
     - ``u_band_limit/gain_2[3]``
   * - +36.2 ps
     - ``u_band_limit/re_high_3[14]`` D
     - ``u_band_limit/gain_2[6]``
   * - +39.2 ps
     - ``u_band_limit/im_low_3[14]`` D
     - ``u_band_limit/gain_2[2]``
   * - +40.6 ps
     - ``u_band_limit/im_low_3[16]`` D
     - ``u_band_limit/gain_2[2]``

All five are the band-limit multiply's third stage, the partial products of the
mask gain. Before this run the twiddle multipliers of the row FFT held the worst
paths (+35.5 ps); both are one multiply stage a cycle, and 34 ps is what remains
of the 909 ps period at SS with 5% derate and 27 ps of uncertainty.

Five worst hold endpoints at FF. Both modes give the same list, since the
shift-only paths have more slack:

.. list-table::
   :header-rows: 1

   * - Slack
     - Endpoint
     - Start
   * - +3.6 ps
     - ``u_fft_col_inv/g_inverse.u_span_16/delay_re[3][8]`` SI
     - port ``scan_in[8]``
   * - +6.0 ps
     - ``u_egress/phase_1[1]`` D
     - ``u_encode/pad[36][1]``
   * - +6.1 ps
     - ``u_egress/phase_1[2]`` D
     - ``u_encode/pad[36][2]``
   * - +6.9 ps
     - ``u_fft_col_inv/g_inverse.u_span_16/out_im[6]`` SI
     - ``u_transpose_2/write_word[24]``
   * - +7.1 ps
     - ``u_egress/phase_1[3]`` D
     - ``u_encode/pad[36][3]``

The worst is the first register of chain 8 behind its ``scan_in`` pin, whose hold
budget counts from the mean clock arrival with a minimum input delay of zero.
The next are register-to-register hops that the flow repaired to its 10 ps margin
on the flow's own extraction (1.2 ps of margin at FF on the flow SDC). Hold at FF
is thinner than in the second run (+3.6 against +5.0 ps) and was not improved:
it passes, with little margin, in both modes.

The project's own checks on the final database: scan shift through all 16 chains
(7,940 registers) passes, the four-state reset simulation passes (19 outputs
known from cycle 4), the floorplan and scan check passes. The clock report fails
on one rule, the memory clock advance:

.. code-block:: text

    Memory clock advance, at least 60.0 ps at FF
    pin                                           SS arr   SS adv   FF arr   FF adv   slew
    u_band_limit/u_mask_0/u_macro/clk    ok        176.9    119.1    103.3     74.8   28.9
    u_transpose_1/u_bank_0/u_macro/wclk  FAIL      198.0     98.0    118.1     59.9   51.0
    u_transpose_1/u_bank_1/u_macro/rclk  FAIL      203.8     92.2    123.5     54.6   51.8
    u_transpose_1/u_bank_2/u_macro/wclk  ok        197.3     98.7    117.4     60.6   51.1
    u_transpose_2/u_bank_0/u_macro/wclk  ok        143.1    152.9     85.6     92.4   50.4
    Memory inputs: 1307 and 64 tied, timed for hold at FF: 1307, worst 23.8 ps, below zero: 0

The tree step read 75.4 ps of advance at FF for the first transpose's tap; after
routing, the net from that tap reaches the four banks with 51 ps of slew, and the
banks are clocked 54.6 to 60.6 ps ahead of the registers' mean. The memories' hold
holds at every input (worst +23.8 ps at FF against their 50 ps requirement, from
the typical-only view), so the plan's 60 ps floor, not a timing check, is what
fails. It stands in ``signoff/pending`` as ``memory_clock_advance``. A fix is a
stronger driver for that tap, or the first transpose on an earlier tap, in the
tree step; it needs a new run from the clock tree on and was not made.

Short outline
-------------

``make eco-short-final`` started in the same clone once the full outline's
globally placed database existed (its frozen start), beside the full outline's
final stage and sign-off, and took 116 minutes to GDS. Its global placement hook
built the scan-enable tree again for the short core (256 leaves of 31 to 32
loads). Its ECO stage found one net over the slew limit at FF, a twiddle net of
69 loads, and split it::

    [INFO FLW-0977] fast: 12 pins over the slew limit (worst 326.27 ps at u_fft_col_inv/g_inverse.u_twiddle_fine/_08696_/A, limit 320.00 ps), 0 over the capacitance limit; setup WNS 376.4 ps, hold WNS 2.7 ps.
    [INFO FLW-0987] Net net12758 split into 34 and 35 loads.
    [INFO FLW-0988] 2 buffers added, 3 nets to route: net12758, eco_net16030, u_fft_col_inv/g_inverse.u_twiddle_fine/eco_net16031.
    [INFO FLW-0999] Routing window (142 82) (169 102) um: 2663 nets and 4674 cells kept, 67433 nets and 69306 cells left out.
    [INFO FLW-0977] fast: 0 pins over the slew limit (worst 263.39 ps at u_encode/_09233_/B, limit 320.00 ps), 0 over the capacitance limit; setup WNS 390.2 ps, hold WNS 2.7 ps.

This was the ECO stage's first use in a closing run. Its window check names four
new router-rule markers, all on one of the new nets::

    [INFO FLW-1002] Router rule markers in the window: 19 before the ECO, 23 after it, 4 new, 4 of them on changed nets or new cells.
    [INFO FLW-1003] New marker Lef58SpacingEndOfLine (net:u_fft_col_inv/g_inverse.u_twiddle_fine/eco_net16031) at (162.9290, 87.7920) - (162.9610, 87.8160) on Layer M4.
    [WARNING FLW-1001] Nets changed in the routing window but reaching beyond it, kept as they were: clknet_0_u_encode\/gated_clk.

Sign-off's routing rule check (0 violations) and its DRC deck (0 markers) pass
on the same layout, so the markers are the router's own end-of-line rules, which
neither sign-off check applies. They are left as they are and listed here: the
stage warns but does not fail on them, and the merge keeps the old wires of a net
that the window route changed beyond the window, which is the likely cause.

The command's verdict on ``make signoff-short`` (commit 2666cd2)::

    SIGNOFF PASS dpac-short: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-short``
     - ``release-1.0``
   * - Setup WNS, func, SS
     - +47.0 ps
     - +29.0 ps
   * - Hold WNS at FF, both modes; at SS
     - +4.3 ps; +21.0 ps
     - +3.9 ps; +14.3 ps
   * - Memory clock advance at FF, smallest
     - 62.0 ps
     - 78.5 ps
   * - Worst signal slew (SS)
     - met
     - 232.3 ps
   * - Clock skew, clock slew, port skew (SS)
     - 63.5, 47.6, 39.7 ps
     - 50.1, 38.1, 25.9 ps
   * - Frozen ports, logic and pins against the full outline's final database
     - 0 changes
     - 0 changes
   * - Placed cells, cell area, utilization after repair
     - 9,385 um2
     - 70,016, 9,439 um2, 56.7%
   * - Scan netlist at floorplan over the short core
     - 55.05%
     - 55.21%
   * - Router and deck DRC, LVS; IR drop; power
     - 0, 0, pass; 1.55%; 121.9 mW
     - 0, 0, pass; 1.66%; 122.0 mW

Five worst setup endpoints, mode ``func`` at SS: ``u_band_limit/im_low_3[16]``
+29.0 ps, ``re_low_3[16]`` +37.0, ``re_low_3[15]`` +39.7, ``im_low_3[14]`` +44.0
and ``re_low_3[13]`` +45.4 ps, all D pins of the band-limit multiply's third
stage, as in the full outline. Five worst hold endpoints at FF, the same in both
modes: ``u_fft_row_fwd/g_forward.u_twiddle_fine/token_delay[0]`` SI +3.9 ps,
``u_fft_row_fwd/g_forward.u_twiddle_coarse/token_delay[2]`` SI +5.1,
``u_fft_col_fwd/g_forward.u_span_4/token_delay[4]`` SI +5.7,
``u_fft_row_fwd/g_forward.u_span_16/token_delay[0]`` SI +5.9 and
``u_fft_col_fwd/g_forward.u_span_16/delay_re[10][3]`` SI from ``scan_in[7]``
+6.3 ps. These are scan hops, which the flow repaired to its 10 ps margin on its
own extraction. Hold at FF stays thin (+3.9 against +4.3 ps before) and was not
improved; the memory clock advance is kept (78.5 ps against 62.0).

The project's own checks on the short outline pass: utilization 55.21% over the
short core, scan shift along the full outline's chain list (16 chains, 7,940
registers), the reset simulation, and the clock report (no memory below 60 ps of
advance; scan-enable slew at most 166.5 ps at SS).

Hand-off views
--------------

``make flow-handoff`` (8 minutes) and ``make eco-short-handoff`` (8 minutes) wrote
the views of both outlines, and ``make handoff-check`` passed on them
(``HANDOFF PASS: 0 failures``, 3 minutes): OpenSTA read both Liberty models, and
the netlist with the SPEF and each mode's SDC at each corner, without a warning;
KLayout read both GDS files; the 73 signal pins have the same layer and shape in
both outlines. ``make handoff-check-test`` failed on each of its bad inputs as it
must, and ``make handoff-compare`` (4 minutes) gave the model-against-flat table
in *Integration notes*, within 1.5 ps of the earlier run's figures. The
hand-off SDCs read the flow's SPEF at setup +20.5 ps and hold +1.6 ps (full
outline), against sign-off's +33.7 and +3.6 ps on its own extraction; on the
earlier run's views the two had agreed. Run ``spef-correlation`` later traced the
difference to the doubled V1 and V2 resistance in the flow's extraction.

Release bars
------------

``make release-full`` and ``make release-short`` ran the command with
``--release`` at commit 2666cd2, each in a run of its own after the recorded one
(20 and 18 minutes), and compared the figures with ``runs/signoff.csv``::

    SIGNOFF PASS dpac: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dpac-short: 30 passed; not applicable: antenna, rebuilt, levels, faults

What was not run or stays open
------------------------------

* The memory clock advance of the first transpose in the full outline (above),
  in ``signoff/pending``.
* The ECO stage's four end-of-line markers in the short outline (above).
* Hold at FF is +3.6 and +3.9 ps. It meets the limit and was not improved.
* Memory timing, power, IR drop and clock advance rest on the memories'
  typical-only views and are estimates.
* The short outline's flow began at commit 4ba641c, whose flow files equal
  7b79b7a's for every stage up to detailed routing; its ECO stage ran with
  7b79b7a's scripts, which the clone held by then.
