hold-incremental: the hold margin with fitted estimates and the ECO's route in the whole block
===============================================================================================

The plan's 10 ps of hold margin reached sign-off at FF as +0.27 ps (full outline)
and +5.4 ps (short) in release 1.1 and run ``hold-eco``. Two attempts at a last
repair on the routed extraction had failed before: the whole-block route of run
``route-eco-whole`` was killed at 25.1 GB beside other sign-off runs, and the
window routes of run ``hold-eco`` moved clock trunks across nets that their
cut-down copies had left out. This third attempt corrects the estimate at its
cause and routes the hold round's buffers with the router's incremental mode on
the whole routed block.

Both outlines were built from a clean build folder on this machine, with
``FLOW_THREADS=8`` and OpenROAD 26Q2. The stages up to global placement are
those of release 1.1 (unchanged inputs).

Changes
-------

* Commit c607aa1 gives the fast corner's estimates the wire capacitance fitted
  to the extraction (run ``estimate-fit``): ``route_rc.tcl`` for global route
  and the ECO stage, ``clock_rc.tcl`` for the tree step's signal wires. The slow
  corner keeps its values.
* The same commit turns the ECO stage's hold round on and routes every change in
  the whole block (``eco_route.tcl``). The cut-down copy, the merge and the
  window limit are gone. The rule check now compares boxes around every shape
  that changed, on the routed block before and on the result after, and fails on
  a new marker on a changed net or cell (``check_eco.tcl``).

Full outline, hold round at 10 ps
---------------------------------

The tree step and global route repaired hold on the new estimates::

    4_1_cts:  [INFO RSZ-0032] Inserted 2445 hold buffers.
              [INFO FLW-0974] After the tree at fast: setup WNS 358.5 ps, TNS 0.0 ps, hold WNS 6.2 ps.
    5_1_grt:  [INFO RSZ-0046] Found 134 endpoints with hold violations.
              [INFO RSZ-0032] Inserted 138 hold buffers.

On the routed block's extraction, hold at FF with the flow SDC came out at
+6.8 ps, against +0.2 ps in release 1.1 on the same placement. The ECO stage's
round then repaired it to 10 ps and routed the buffers in the whole block::

    [INFO FLW-0993] Before the ECO's changes at fast: setup WNS 390.3 ps, hold WNS 6.8 ps.
    [INFO RSZ-0032] Inserted 27 hold buffers.
    [INFO FLW-0994] After hold repair at fast, new nets estimated: setup WNS 390.3 ps, hold WNS 10.0 ps.
    [INFO FLW-0988] 27 cells placed, 54 nets to route: ...
    [INFO DRT-0267] cpu time = 02:17:23, elapsed time = 00:19:30, memory = 22567.68 (MB), peak = 24580.39 (MB)
    [INFO FLW-1008] Routed in the whole block in 1 attempts, 8 threads: the router left 0 markers
    [INFO FLW-1005] 92 nets with other wires than in the routed block (0 more with only another encoding) and 27 new, removed, moved or resized cells.
    [INFO FLW-1015] Rule check over 41 boxes, 21.8% of the core.
    [INFO FLW-1002] Router rule markers in the boxes: 94 before the ECO, 94 after it, 0 new, 0 of them on changed nets or cells.

The router changed the wires of 38 nets besides the 54 it was given, among them
``clk`` and the gated clocks of five units, as the plan expected. The memory
clock advance stayed at 78.5 ps least at FF (``u_band_limit/u_mask_2``), and the
whole run of the ECO stage took 41 minutes. ``make signoff`` on the result:
SIGNOFF PASS (28 checks), setup +38.2 ps at SS, hold +9.62 ps at FF and
+22.7 ps at SS in both modes, power 121.8 mW, IR drop 1.72%, skew 59.5 ps.

The round reached 10.0 ps on estimates of its new nets and lost 0.4 ps once they
were routed and extracted.

Full outline, hold round at 11 ps
---------------------------------

To cover that loss we ran the stage again from the same routed block with
``FLOW_ECO_HOLD_MARGIN = 11``. The round then found 194 endpoints under 11 ps
and added 195 buffers, and the whole-block route placed and routed them clean
in the router's view (0 markers, 15 minutes of detailed routing). The rule check
on the written database failed::

    [INFO FLW-1005] 435 nets with other wires than in the routed block (0 more with only another encoding) and 195 new, removed, moved or resized cells.
    [INFO FLW-1015] Rule check over 59 boxes, 37.9% of the core.
    [INFO FLW-1002] Router rule markers in the boxes: 230 before the ECO, 234 after it, 4 new, 4 of them on changed nets or cells.
    [INFO FLW-1019] The router left 0 markers in the whole block, 0 of them on changed nets or cells.
    [ERROR FLW-1007] The ECO's wires fail the rule check.

The four new markers are a metal spacing and three end-of-line keep-outs of
one M3 shape of ``u_fft_col_fwd/g_forward.u_twiddle_coarse/_0067_``, each
between shapes of that net alone (0.018 by 0.008 um). The routed block read
back has 230 markers of the same kinds in the same boxes, which its router had
cleared in its own session, so the marker is of a kind the check finds on
every read-back database. The stage counts it against the ECO because the net
changed, and we left the check as it is. The round keeps the flow's 10 ps, and
the full outline's final database and its sign-off are those of the 10 ps
round above. The committed setting is that round's again, but the database was
not made a second time after the change back.

Short outline, hold round at 10 ps
----------------------------------

The short outline was built the same way, from the full outline's globally
placed database. The tree step added 2,467 hold buffers and global route 181.
On the routed extraction hold at FF came out at +8.3 ps with the flow SDC (+5.3
ps in release 1.1). The first transpose's clock came out 58.0 ps ahead of the
registers at FF, and the stage gave its drivers the SLVT flavour (61.1 ps), as in
run ``hold-eco``::

    [INFO FLW-1013] Memory clock u_transpose_1: advance 58.0 ps at FF on the extraction, under the floor of 60 ps; with SLVT drivers 61.1 ps.
    [INFO RSZ-0032] Inserted 40 hold buffers.
    [INFO FLW-0994] After hold repair at fast, new nets estimated: setup WNS 386.4 ps, hold WNS 10.0 ps.
    [INFO DRT-0267] cpu time = 01:37:22, elapsed time = 00:13:57, memory = 21520.23 (MB), peak = 23362.21 (MB)
    [INFO FLW-1005] 117 nets with other wires than in the routed block (4 more with only another encoding) and 44 new, removed, moved or resized cells.
    [INFO FLW-1015] Rule check over 38 boxes, 23.3% of the core.
    [INFO FLW-1002] Router rule markers in the boxes: 88 before the ECO, 88 after it, 0 new, 0 of them on changed nets or cells.
    [INFO FLW-0977] fast: 0 pins over the slew limit (worst 262.45 ps ...), 0 over the capacitance limit; setup WNS 386.8 ps, hold WNS 9.9 ps.

The ECO stage took 26 minutes. ``make signoff-short`` on the result: SIGNOFF
PASS (29 checks, frozen table included), setup +29.8 ps at SS, hold +9.98 ps at
FF and +24.9 ps at SS in both modes, power 122.1 mW, IR drop 1.80%, skew 51.2 ps,
least memory advance 61.4 ps at FF (``u_transpose_1/u_bank_1``), scan shift
along the full outline's chain list and the reset simulation pass.

What failed or went unchecked
-----------------------------

* The plan's 10 ps margin: +9.62 ps (full) and +9.98 ps (short) at sign-off.
  The 11 ps round failed the rule check.
* The full outline's sign-off ran on the 10 ps round's database before the 11 ps
  trial; that database was not made again after the setting went back.
* Hand-off views, the hand-off comparison and the release bars were not run on
  these databases, so the integration notes still give release 1.1's views.
* The slow corner's estimate and wire resistance were not fitted.
