hold-eco: routing windows for the ECO's hold round, and faster memory clock drivers
=====================================================================================

Two items stood open after release 1.1 (run ``release-1.1``): the plan's 10 ps of
hold margin reached sign-off at FF as +0.27 ps (full outline) and +5.3 ps (short),
and the short outline's first transpose was clocked 58.3 ps ahead of the
registers at FF, under the plan's floor of 60 ps. This record covers the ECO
stage's work on both, on release 1.1's routed databases. All runs used a clone
of release 1.1 whose stages up to detailed routing were kept by ``stage.py``
(their inputs are unchanged), ``FLOW_THREADS=8``, OpenROAD 26Q2.

Routing windows
---------------

The hold round (``FLOW_ECO_HOLD=1``) repairs hold on the routed block's
extraction, whose figures equal sign-off's (run ``spef-correlation``). In release
1.1 it stopped before routing, since its buffers lie all over the core and the
stage routed the changed nets in one window around all of them. The stage now
makes a window for each changed net:

* First try (commit 92cb972): one box around each changed net's guides, grown by
  5 um, and boxes that touch joined into their bounding box. The joined boxes grew
  into each other and covered 53% of the full-size core (9 boxes) and 35% of the
  short one (13), and the stage refused them (``FLW-0998``, limit 25%).
* Second try (98b6c09): each guide of each changed net grown by 5 um and marked
  on a grid of 2 um bins; the cut-down copy keeps every net and cell near a marked
  bin. The windows covered 25% and 33% of the cores, still refused.
* Third try (921bcd9): the same with 2 um around the guides
  (``FLOW_ECO_WINDOW_MARGIN``). The windows covered 10.2% of the full-size core
  in 49 rectangles and 14.7% of the short one in 65; the cut-down copies kept
  11,876 nets and 20,929 cells (full) and 15,265 nets and 26,802 cells (short).

The hold round before routing, third try::

    full:  [INFO FLW-0993] ... at fast: setup WNS 390.1 ps, hold WNS 0.2 ps.
           [INFO RSZ-0046] Found 58 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 54 hold buffers.
           [INFO FLW-0994] After hold repair at fast, new nets estimated: setup WNS 390.1 ps, hold WNS 10.0 ps.
           [INFO FLW-0995] Hold repair: 57 cells added, 0 resized, 114 nets to route.
    short: [INFO RSZ-0046] Found 58 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 53 hold buffers.
           [INFO FLW-0994] After hold repair at fast, new nets estimated: setup WNS 388.9 ps, hold WNS 10.0 ps.

The two window routes ran side by side at about 16 GB each and cleared their
blocks in six passes (full: 117, 77, 80, 2, 2 and 0 violations; short: 118, 76,
79, 1, 1, 0), some 45 minutes each. The merge took the wires of 143 nets (full)
and 149 nets (short), among them ``clk`` and several clock-gate roots that reach
beyond the windows.

The rule check then ran out of memory. It covered each net that changed beyond
the windows with that net's whole box, and the box of ``clk`` is the die. A check
of the whole die on ``5_route.odb`` alone took 294 s and 40.8 GB (a 30 x 30 um
box: 20 s and 4.8 GB; 10 x 10 um: 3.7 s), and two such sessions at once were
killed. The merge now marks only the shapes that differ from the routed block
outside the windows, with 1 um around each, and the check runs box by box over
the marked area and refuses boxes over half the core (``FLW-1016``).

With that change (2ad359b) the merge and the three checks were run by hand on the full
outline's window route (its ``5_eco_edit.odb`` and ``5_eco_window.odb``, windows
rebuilt from the same guides: 49 rectangles, 2,556 um2)::

    [INFO FLW-1001] 17 of them changed beyond the windows, where the rule check covers their 432 changed shapes too: clk, scan_in[7], ...
    [INFO FLW-1015] Rule check over 41 boxes, 26.0% of the core.
    [INFO FLW-1002] Router rule markers in the window: 132 before the ECO, 190 after it, 63 new, 4 of them also in the window route's block, 59 others on changed nets or new cells.
    [INFO FLW-1005] 142 nets with other wires than in the routed block, 0 of them not as the window route left them.
    [WARNING FLW-1004] 59 router rule markers on the ECO's nets or cells, ...
    [ERROR FLW-1007] The ECO's wires fail the window check.

Each check session took 5 to 7.5 minutes. Of the 59 markers, 54 are shorts, 4
corner spacing and 1 metal spacing, and nearly all lie on clock nets that the
window route moved: ``delaynet_8_clk`` (21), ``clknet_0_u_fft_col_inv/gated_clk``
(18), ``clknet_0_u_fft_row_fwd/gated_clk`` (11), ``clknet_0_clk`` (3) and four
others. The cut-down copy keeps a net that reaches into a window whole, so the
router may move it anywhere along its length, also where the copy left out the
nets beside it. With one window (run ``route-eco-whole``) that happened to one
clock net; with 49 windows the clock trunks pass through many of them.

The window check did its job: the stage would have ended with an error. The
hold round stays off (``FLOW_ECO_HOLD = 0``) and the plan's margin is not
reached in this run. What the round needs is a router that keeps the wires of
nets it was not asked to route, or a cut-down copy that keeps everything within
reach of every net it keeps; the held-net trials of run ``route-eco-whole``
showed that neither special nets nor obstructions serve.

First transpose's clock drivers
-------------------------------

The stage also measures each memory group's clock advance at FF on the
extraction, the same figure as the clock report (58.3, 59.2, 59.0 and 59.9 ps on
the short outline's banks 1 and 3, to 0.1 ps). A first version moved a group
under the floor one level up the tree::

    [INFO FLW-1013] Memory clock u_transpose_1: advance 58.3 ps at FF on the extraction, under the floor of 60 ps; its 4 drivers move from delaynet_9_clk to delaynet_8_clk, 28.3 ps earlier at FF.

That changes two clock nets, which have to be routed again, and the window
check above showed what the window route does to clock nets. The stage now gives
the group's drivers their SLVT flavour instead (``BUFx24_ASAP7_75t_SL`` for
``BUFx24_ASAP7_75t_L``): the same footprint and pins, so no wire changes and the
extraction stays exact. A trial on release 1.1's short ``5_route.odb`` with its
extraction:

.. list-table:: Short outline, first transpose, advance at FF (ps)
   :header-rows: 1

   * - Pin
     - LVT drivers
     - SLVT drivers
   * - bank 0 ``wclk`` / ``rclk``
     - 67.5 / 68.4
     - 70.3 / 71.2
   * - bank 1
     - 58.3 / 59.2
     - 61.3 / 62.2
   * - bank 2
     - 69.2 / 68.3
     - 72.0 / 71.1
   * - bank 3
     - 59.0 / 59.9
     - 62.1 / 63.0

Hold at FF (+5.37 ps) and setup at SS (+30.65 ps) with the flow SDC did not move.
The swap buys 3 ps, enough for the floor with 1.3 ps to spare; it is a repair at
the end, and the tree step's allowance of 6 ps, which the short outline's route
exceeded by 2.5 ps, is unchanged.

Sign-off
--------

The run used a clone of release 1.1 at commit e8deb17 for the flow and sign-off
(782923a for the hand-off comparison and its test), with every stage up to
detailed routing kept by ``stage.py``.

.. list-table::
   :header-rows: 1

   * - Part
     - Time (UTC, 2026-12-23)
     - Outcome
   * - ``make signoff`` (ECO stage, own checks, sign-off)
     - 20:51 to 21:38
     - ECO: ``FLW-0996`` nothing to change, ``5_eco.odb`` a copy of
       ``5_route.odb``, final stage kept; scan shift, reset-x and clock report
       pass; SIGNOFF PASS ``dpac``, 28 checks
   * - ``make eco-short-final``
     - 20:51 to 21:17
     - ECO: ``FLW-1013`` 58.3 to 61.3 ps, ``FLW-1017`` 4 cells swapped; final
       stage and GDS
   * - ``make signoff-short``
     - 21:19 to 21:52
     - floorplan check, scan shift, reset-x and clock report pass; SIGNOFF PASS
       ``dpac-short``, 29 checks
   * - ``make eco-short-handoff``
     - 21:21 to 21:57
     - short outline's views from the new final database
   * - ``make handoff-check``, ``handoff-compare``, ``handoff-compare-test``
     - 21:57 to 22:10
     - HANDOFF PASS (0 failures) on the views of both outlines; comparison
       PASS on 704 arcs of each, 0.0 to +1.0 ps (full) and 0.0 to +1.4 ps
       (short); the test fails on release 1.0's models as it must (427
       failures, full outline)
   * - ``make release``
     - 21:58 to 22:48
     - SIGNOFF PASS ``dpac`` (29 checks) and ``dpac-short`` (30 checks)

.. list-table:: Short outline, sign-off against release 1.1 (ps unless stated)
   :header-rows: 1

   * - Figure
     - release 1.1
     - hold-eco
   * - setup WNS at SS, ``func``
     - +30.65
     - +30.65
   * - hold WNS at SS and FF, both modes
     - +12.41 and +5.31
     - +12.35 and +5.41
   * - first transpose's least advance at FF
     - 58.3 (clock report FAIL)
     - 61.3 (clock report pass)
   * - memory inputs' worst hold at FF
     - +28.3
     - +31.3
   * - clock skew, port skew
     - 51.2, 26.5
     - 51.4, 26.5
   * - power, IR drop
     - 122.08 mW, 1.80%
     - 122.10 mW, 1.80%
   * - SLVT instances
     - 335
     - 339

The worst FF hold endpoint of the short outline is still
``u_fft_row_fwd/g_forward.u_span_16/delay_im[4][5]/SI`` from ``scan_in[4]``. The
full outline's figures are release 1.1's: setup +35.8 ps, hold +14.2 ps (SS) and
+0.27 ps (FF, ``scan_in[8]`` to ``u_fft_col_inv/g_inverse.u_span_16/delay_re[3][8]/SI``).

What this run leaves open: the hold margin (``signoff/pending``), and the
window route of the ECO stage, which has no passing run on a multi-window
change; its ``flow-eco-test`` needs a stage that changed wires, and neither
outline's stage did in this run.

The same work found that ``make handoff-compare-test`` had been writing its
output over the real comparison's ``compare.txt`` (see run ``handoff-models``);
the test now leaves that file out, and the comparison above was read from a file
written after the fix.
