reset-token: a tile token in the first cycle of a unit's reset
==============================================================

Every unit behind the ingress takes ``reset_unit``, the second stage of the
reset pipeline, so all of them enter reset in the same cycle. A unit that holds
its output token when ``reset_unit`` rises (an FFT in its last stage, or the
encode unit) still drives it in that cycle, because the register clears only at
the end of it. The next unit, in reset in the same cycle, sees ``in_token`` high
and drops it, so the cut tile gives no phase, as the interface asks. The
assertion in every unit said that no token may arrive while its reset is
asserted, and stopped the simulation instead. The plan's sentence "no unit is in
reset when a tile token reaches it" held only for a token still in the ingress.

Before
------

Commit 45ce6a6, Verilator bench with ``reset_sweep`` extended by one-cycle
resets at the five offsets from a tile start (the sign-off command's bench
check, then each offset alone in a scratch copy of the case)::

    signoff run signoff/dpac.toml --only lock,design,bench -j 8 --out build/signoff/bench-before
    FAIL  bench        12 of 13 items passed, 20 s
            fail run/test=reset_sweep: %Error: dpac_egress.sv:21: Assertion failed in dpac_tb.dut.u_egress: 'assert' failed.

    offset 2142: %Error: dpac_egress.sv:21: Assertion failed in dpac_tb.dut.u_egress
    offset 2106: %Error: dpac_encode.sv:52: Assertion failed in dpac_tb.dut.u_encode
    offset 1098: %Error: dpac_transpose.sv:36: Assertion failed in dpac_tb.dut.u_transpose_2
    offset 1051: %Error: dpac_band_limit.sv:42: Assertion failed in dpac_tb.dut.u_band_limit
    offset 43:   %Error: dpac_transpose.sv:36: Assertion failed in dpac_tb.dut.u_transpose_1

ECO 1's bench (``make eco1-bench`` on the same RTL) failed in ``u_egress`` in
the same way.

Fix
---

Each unit now asserts that no token arrives after the first cycle of its
reset (``assert (!in_token || !$past(reset))`` inside the old ``if (reset)``).
The RTL's logic is unchanged. The plan (Clock, reset and modes), the RTL's top
comment and review row R6 say what is true now.

``reset_sweep`` keeps its earlier cycles unchanged and then resets for one cycle
2,142, 2,106, 1,098, 1,051 and 43 cycles after a tile start. After each reset
a tile starts in the first cycle that accepts one. The tiles after the first and
the last reset are sent whole and checked phase by phase; the others are cut by
the next reset, since the bench's 32,768-line depth leaves no room to wait for
their phases. The run grew from 20,713 to 29,211 cycles and from 1,152 to 2,304
checked phases. ECO 1's copy regenerates the case with its own generator and
model.

The new assertion was seen to fail on a bad input: with the encode unit's token
register kept through reset in a scratch copy of the RTL, a three-cycle reset
2,142 cycles after a tile start stops the run with ``dpac_egress.sv:21:
Assertion failed in dpac_tb.dut.u_egress``; the mended RTL passes the same case.

Netlists
--------

Synthesis reads the RTL with ``--ignore-assertions``. A first version of the
fix used a concurrent assertion outside any procedure. Its synthesized netlist
differed from the release's in 21 modules, 19 of which it did not touch (69,485
cell instances against 69,129), because the empty procedures of the old assertions
had taken part in Yosys's internal numbering, and ABC mapped the renumbered
logic differently. The fix therefore keeps the old procedure around its
assertion, and its line count.

Each synthesis was run at commit 45ce6a6 (a clone) and on the mended RTL (the
working tree), one after the other on this machine:

.. list-table::
   :header-rows: 1

   * - Synthesis (levels)
     - ``1_synth.odb``, SHA-256
     - ``1_2_yosys.v``
     - Cell instances
   * - ``make flow-synth`` (``dpac``, ``dpac-short``)
     - f6210968717ea08e..., the same file
     - the same file
     - 69,129
   * - ``make eco1-synth`` (``dpac-eco1``, ``dpac-short-eco1``)
     - c196cca83a01dfe1..., the same file
     - the same apart from the copy's folder in ``src`` attributes
     - 69,541
   * - ``make fast-synth`` (``dpac-fast``)
     - c196cca83a01dfe1..., the same file
     - the same apart from the copy's folder in ``src`` attributes
     - 69,541

The folder differs because the working tree's ``build`` is a link. The released
layouts therefore did not need a rebuild. ``make released-inputs`` compares the
content of each stage's inputs with release 1.2 and now reports the five RTL
files and ``rtl/dpac.sv`` as changed, so it fails by design; the table above
is what stands in for it.

After
-----

Lock, design, bench, coverage and mutants, each level's configuration on its
own RTL (the frozen RTL, ECO 1's copy and the grade's copy), at commit cc95f36::

    signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 8 --out build/signoff/function-LEVEL

.. list-table::
   :header-rows: 1

   * - Level
     - Bench runs
     - Lines; branches
     - Mutants caught, all; control
   * - ``dpac``
     - 10 of 10 pass
     - 99.54%; 99.04%
     - 28 of 30; 16 of 20
   * - ``dpac-short``
     - 10 of 10 pass
     - 99.54%; 99.04%
     - 28 of 30; 16 of 20
   * - ``dpac-eco1``
     - 12 of 12 pass
     - 99.55%; 99.05%
     - 28 of 30; 16 of 20
   * - ``dpac-short-eco1``
     - 12 of 12 pass
     - 99.55%; 99.05%
     - 28 of 30; 16 of 20
   * - ``dpac-fast``
     - 12 of 12 pass
     - 99.55%; 99.05%
     - 28 of 30; 16 of 20

Coverage was 99.5% and 99.0% at release 1.2, and the same six mutants survive.

Sign-off's gate-level check on the three synthesized netlists of the working
tree (``--only gatesim``) passes every bench run, the extended ``reset_sweep``
included, from three random starts and from all ones: 10 runs for ``dpac``
and 12 each for ``dpac-eco1`` and ``dpac-fast``. Its part on the final netlist
stopped with an error in those runs, since no final database was on this
machine then::

    signoff run signoff/dpac.toml --only gatesim -j 12 --out build/signoff/gatesim-synth
    ERROR gatesim      10 of 11 items passed, 191 s
            error final/build: files.odb: there is no file build/flow/results/asap7/dpac/base/6_final.odb

Full rebuild of ``dpac``
------------------------

``make signoff-full`` in a clean clone at commit 196ec09, with an empty build
folder and eight threads a stage, ran from 10:45 to 14:25 (UTC): synthesis,
floorplan, placement, tree, routes, the ECO stage, GDS, the own checks and the
sign-off command with ``--record``. The detailed route ended with 0 violations,
as did the ECO stage's route. The verdict::

    PASS  gatesim      20 of 20 items passed, 949 s
    SIGNOFF PASS dpac: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: ... synth_cells=69129 ... cell_area_um2=9436.1 ... power_mw=121.78 period_ns=0.909
      setup_slack_ns=0.038237 hold_slack_ns=0.009621 ...

The 17 recorded figures are the same as release 1.2's (``runs/signoff.csv`` was
left unchanged by the run), and the gate-level check ran every bench run, the
extended ``reset_sweep`` included, on the synthesized and the final netlist.
The floorplan check, scan shift, the four-state reset simulation and the clock
report passed.

``.ci/run`` on another clean clone at commit 196ec09, with an empty ``HOME``,
passed in 37.7 minutes, beside that run's placement and clock tree.

Not run
-------

The other four levels were not rebuilt, so the new ``reset_sweep`` run has not
met their final netlists; their netlists are unchanged (table above), and
release 1.2's and release 1.3's sign-off records stand for them. The grade's
hold buffers and the hold margin row stay as they were.
