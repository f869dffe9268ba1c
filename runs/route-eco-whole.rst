route-eco-whole: the ECO's window route takes every net it changes whole
==========================================================================

The ECO stage (``flow-eco``, ``eco-short-eco``) routes the nets that it
changes in a copy of the block cut down to a window around them, and merges
the new wires back (see the record ``route-eco``). In release 1.0 the short
outline's stage split the twiddle net ``net12758`` and the window route also
moved the encode unit's clock root net, which reaches beyond the window::

    [INFO FLW-1000] Wires of 4 nets taken from the routing window: u_encode/gated_clk, net12758, eco_net16030, u_fft_col_inv/g_inverse.u_twiddle_fine/eco_net16031.
    [WARNING FLW-1001] Nets changed in the routing window but reaching beyond it, kept as they were: clknet_0_u_encode\/gated_clk.
    [INFO FLW-1002] Router rule markers in the window: 19 before the ECO, 23 after it, 4 new, 4 of them on changed nets or new cells.

The merge kept the clock net's old wires, while the nets beside it had been
routed against its new ones, and the stage ended with exit code 0 on four new
markers. A clock net that is routed against one layout and merged into another
is a hazard that sign-off need not catch, so the stage must either take such a
net whole or fail.

Cause
-----

The window copy keeps every net that comes near the window whole, with all its
cells, so the router sees the whole of ``clknet_0_u_encode/gated_clk``. Beyond
the window it does not see the nets and cells that were left out, and it is
free to move any net that has a violation nearby. Compared shape by shape with
``5_route.odb``, that clock net lost 14 shapes and gained 11, five of each
outside the window.

Fix
---

We tried two ways of holding the nets that reach beyond the window, so that the
router could not change them, on the same split:

.. list-table::
   :header-rows: 1

   * - Held as
     - Outcome
   * - special nets with their wires as special wires
     - the router crashed on exit (signal 11 in ``dbITerm::setAccessPoint``), also with the cells' access points cleared it left 20 new markers (shorts and corner spacing) against the held wires
   * - obstructions in the shapes of their wires
     - 94,620 obstructions, 14 minutes and 15.7 GB for a window of 27 x 20 um, and a corner-spacing marker against a held wire that the router did not see

Neither held wire is treated by the router exactly as a routed net's wire, so
the stage now takes the third way. Every net that the window route changed is
taken whole, also one that reaches beyond the window (``merge_eco.tcl``, now
``FLW-1001`` at info level). The rule check then runs over a box that holds the
window and every changed net, in the routed block and in the result, so the
parts of a net that were routed past left-out cells are checked against them.
The window check (``check_window.tcl``) now ends the stage with an error
(``FLW-1007``) when:

- a new marker lies on a changed net or new cell (``FLW-1004``), unless the
  window route's own block has the same marker once read back and its router
  did not report it at the end of its session;
- a net with other wires than in ``5_route.odb`` does not carry exactly the
  wires of the window route (``FLW-1006``).

The first exception is needed because a routed block read back from the
database shows markers that its router had cleared, 87 of them in the short
outline's check box before any change. The four markers of release 1.0 are of
that kind: the same four appear when the window route's block is read back,
whose router ended with 0 violations. The block is checked for them in a new
session (``5_eco_4_window_routed``). The window route's passes are also capped
(``FLOW_ECO_ROUTE_ITERATIONS``, 8), since the held runs above spent about 3
minutes on each pass after the sixth.

Extraction in the stage now sources ``flow/scripts/extraction_rc.tcl`` right
before ``extract_parasitics``, so that V1 and V2 take the kit's resistance
(17.2 ohm) and not the doubled value that ``set_rc.tcl`` writes into the
technology for the estimates. The file is one of the stage's inputs.

Runs
----

All runs used copies of release 1.0's ``5_route.odb`` in this branch's build
folder, with ``FLOW_THREADS=8``.

``make eco-short-eco -o eco-short-route`` on the short outline: with the kit's
cut resistance no pin is over a limit, so the stage keeps the routed database
(7 min 32 s, 1.9 GB, exit 0)::

    [INFO FLW-0977] fast: 0 pins over the slew limit (worst 235.29 ps at u_fft_col_inv/g_inverse.u_twiddle_fine/_08696_/A, limit 320.00 ps), 0 over the capacitance limit; setup WNS 391.0 ps, hold WNS 3.9 ps.
    [INFO FLW-0979] No net over a limit: the routed database is kept.

Release 1.0 had found 12 pins over the limit at FF on the same database (worst
326.27 ps). To run the window route on the case that went wrong, the stage's
later sessions were called by hand on the short outline's ``5_route.odb`` with
release 1.0's net list (``net12758``), in ``build/eco-short-split``.

The window route ran as in release 1.0 and cleared its block in four passes::

    [INFO FLW-0999] Routing window (142 82) (169 102) um: 2663 nets and 4674 cells kept, 67433 nets and 69306 cells left out.
    [INFO DRT-0199]   Number of violations = 28.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 7.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-1000] Wires of 5 nets taken from the routing window: u_encode/gated_clk, net12758, clknet_0_u_encode\/gated_clk, eco_net16030, u_fft_col_inv/g_inverse.u_twiddle_fine/eco_net16031.
    [INFO FLW-1001] 1 of them reach beyond the window and are checked in (142 74) (186 104) um: clknet_0_u_encode\/gated_clk.
    [INFO FLW-1002] Router rule markers in the window: 87 before the ECO, 91 after it, 4 new, 4 of them also in the window route's block, 0 others on changed nets or new cells.
    [INFO FLW-1005] 5 nets with other wires than in the routed block, 0 of them not as the window route left them.

The window check passed (exit 0). ``flow/scripts/wire_changes.py`` on
``5_route.odb`` and ``5_eco.odb`` finds the same five nets and no other::

    70094 nets, 3 with other wires, 2 new; patches 117641 before, 117633 after

.. list-table:: Short outline, release 1.0's split of ``net12758``, mode ``func``
   :header-rows: 1

   * - Figure
     - release 1.0 stage
     - this stage
   * - Nets with other wires, new nets
     - 2 and 2, plus the clock root kept half old
     - 3 and 2, the clock root whole
   * - New markers on changed nets or new cells
     - 4, stage passed
     - 0 (the same 4, also in the window route's block), stage passed
   * - Worst slew at SS and FF after the ECO
     - 262.05 and 263.39 ps (doubled cuts)
     - 232.31 and 187.69 ps
   * - Setup WNS at SS and FF after the ECO
     - +25.6 and +390.2 ps (doubled cuts)
     - +29.0 and +390.9 ps
   * - Hold WNS at SS and FF after the ECO
     - +13.8 and +2.7 ps (doubled cuts)
     - +14.3 and +3.9 ps
   * - Window route session
     - 3 minutes
     - 5 min 44 s
   * - Sessions 2 to 7
     - 
     - 16 min 52 s, peak 7.5 GB (one router process)

The sessions took 5.7 minutes (route), 1.3 (merge), 1.0, 1.4 and 2.5 (the
three rule checks) and 4.4 (extraction).

The merge and window check were also run on release 1.0's own window route
(its ``5_eco_edit.odb`` and ``5_eco_window.odb``), where the clock net is now
taken whole::

    [INFO FLW-1000] Wires of 5 nets taken from the routing window: u_encode/gated_clk, net12758, clknet_0_u_encode\/gated_clk, eco_net16030, u_fft_col_inv/g_inverse.u_twiddle_fine/eco_net16031.
    [INFO FLW-1001] 1 of them reach beyond the window and are checked in (142 74) (186 104) um: clknet_0_u_encode\/gated_clk.
    [INFO FLW-1002] Router rule markers in the window: 87 before the ECO, 91 after it, 4 new, 4 of them also in the window route's block, 0 others on changed nets or new cells.
    [INFO FLW-1005] 5 nets with other wires than in the routed block, 0 of them not as the window route left them.

``make flow-eco -o flow-route`` on the full outline found no pin over a limit
either, and wrote ``5_eco.odb`` as a byte-for-byte copy of ``5_route.odb`` (8 min
20 s, 1.9 GB, exit 0)::

    [INFO FLW-0977] slow: 0 pins over the slew limit (worst 239.34 ps at u_ingress/_1336_/A1, limit 320.00 ps), 0 over the capacitance limit; setup WNS 33.7 ps, hold WNS 16.6 ps.
    [INFO FLW-0977] fast: 0 pins over the slew limit (worst 210.96 ps at u_fft_row_inv/g_inverse.u_twiddle_fine/_06955_/A, limit 320.00 ps), 0 over the capacitance limit; setup WNS 391.1 ps, hold WNS 2.1 ps.
    [INFO FLW-0979] No net over a limit: the routed database is kept.

With the hold round's code in place and ``FLOW_ECO_HOLD`` at its default of 0,
the same command gave the same figures and again a copy of ``5_route.odb`` (7 min
57 s, 1.9 GB, exit 0).

Hold repair on the extraction
-----------------------------

Sign-off reads hold at FF at +3.6 ps (full outline) and +3.9 ps (short), while
the flow repairs hold to a 10 ps margin (``HOLD_SLACK_MARGIN``) on estimates
before routing. With ``FLOW_ECO_HOLD=1`` the stage's route session reads the
first session's extraction at both corners (kit's cut resistance),
``constraints/dpac_flow.sdc`` with ``scan_en`` free, and runs ``repair_timing
-hold -hold_margin`` with ``FLOW_ECO_HOLD_MARGIN`` (empty takes
``HOLD_SLACK_MARGIN``) and ``-setup_margin 10``. The new and resized cells are
legalized with every other cell locked, their nets are destroyed, and the
window route, merge and checks follow as for a split. A last session times
``5_eco.spef`` with the same SDC.

On the full outline (``make flow-eco -o flow-route FLOW_ECO_HOLD=1``)::

    [INFO FLW-0993] Before hold repair at slow: setup WNS 33.7 ps, hold WNS 16.6 ps.
    [INFO FLW-0993] Before hold repair at fast: setup WNS 391.1 ps, hold WNS 2.1 ps.
    [INFO RSZ-0046] Found 63 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 60 hold buffers.
    [INFO FLW-0994] After hold repair at slow, new nets estimated: setup WNS 33.7 ps, hold WNS 24.6 ps.
    [INFO FLW-0994] After hold repair at fast, new nets estimated: setup WNS 391.1 ps, hold WNS 10.0 ps.
    [INFO FLW-0995] Hold repair: 64 cells added, 0 resized, 127 nets to route.
    [INFO FLW-0999] Routing window (7 -5) (207 128) um: 69144 nets and 73254 cells kept, 908 nets and 928 cells left out.

Most of the 63 endpoints are scan inputs (``SI``), so shift-mode hold is what
the extraction takes below the margin. Legalization moved the buffers by 0.9 um
at most. The database holds 64 new cells against the 60 buffers that
``RSZ-0032`` reports, and the other four were not looked at.

.. list-table:: Full outline, extraction of release 1.0's ``5_route.odb``, flow SDC
   :header-rows: 1

   * - Figure
     - before
     - after repair, new nets estimated
   * - Hold WNS at FF
     - +2.1 ps
     - +10.0 ps
   * - Hold WNS at SS
     - +16.6 ps
     - +24.6 ps
   * - Setup WNS at SS
     - +33.7 ps
     - +33.7 ps
   * - Cells added
     - 
     - 60 hold buffers (64 new cells)

The buffers lie all over the core, so one window holds all of it. The first
run routed that window, which is the whole block: track assignment went over
466,290 wires, the session reached 25.1 GB and was killed (signal 9) 45 minutes
into the stage, while other sign-off runs shared the machine. The route session now refuses a window
over more than ``FLOW_ECO_WINDOW_LIMIT`` (25%) of the core::

    [ERROR FLW-0998] The routing window covers 106% of the core, more than the stage's limit of 25%.

That run took 6 min 24 s and 2.4 GB up to the error. The hold round is
therefore off by default, and it has no routed result: hold on an extraction of
the repaired block, setup after it, and the window check are not known. It
needs windows of their own for groups of nearby buffers, routed together in one
cut-down block, with the merge and check taken over each.

The failing input
-----------------

``make flow-eco-test`` (``eco-short-eco-test`` for the short outline) edits the
stage's ``5_eco.odb`` with ``tests/cases/eco_window_bad.tcl``: an M2 or M3
segment of another net in the window is copied into the first changed net, and
a net that also runs outside the window gets one of its own segments again. The
window check must exit non-zero and name ``FLW-1004``, ``FLW-1006`` and
``FLW-1007``. It needs a stage that changed something, and fails when there is
none.

On the short outline's hand run (``make flow-eco-test -o flow-eco
FLOW_WORK=build/eco-short-split``, exit 0) the edit shorted ``net12758`` to
``net15854`` and extended ``u_encode/_00014_``, and the check failed as it must::

    [INFO FLW-1002] Router rule markers in the window: 87 before the ECO, 98 after it, 11 new, 4 of them also in the window route's block, 7 others on changed nets or new cells.
    [WARNING FLW-1006] Nets changed outside the window route: u_encode/_00014_, net12758.
    [WARNING FLW-1004] 7 router rule markers on the ECO's nets or cells, see .../5_eco_window_bad.rpt.
    [ERROR FLW-1007] The ECO's wires fail the window check.

The hand run and this test were repeated with the hold round's code in place
(15 min 40 s, same figures and verdicts; the test took 193 s). On the full
outline, where the stage changed nothing, ``make flow-eco-test -o flow-eco``
stops with exit code 2 and says that the check cannot be tested there.

What was not checked
--------------------

The split of ``net12758`` was run by hand, since the stage's own extraction no
longer lists the net. Neither outline's ``5_eco.odb`` went through the final
stage, the project's own checks or ``signoff`` in this work, so the sign-off
DRC deck, LVS and antenna check have not seen the merged clock net. The
markers that the window check excuses (those in the window route's own block)
were not compared with the sign-off routing check, which passed on release
1.0's short outline with the same four markers in it. A changed net that
reaches far beyond the window makes the check box, and so the two whole-block
checks, larger. No run has had such a net yet.
