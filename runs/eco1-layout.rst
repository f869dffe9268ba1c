eco1-layout: ECO 1 on the routed databases of both outlines
============================================================

ECO 1 (checkerboard select) was laid out on the final database of each outline
with ``eco/eco1/layout.tcl``, from the bases of run ``hold-incremental``: the
short outline's final database as signed off there, and the full outline's
rebuilt by ``make flow-final`` at commit b076d98's flow settings (the ECO stage
had no stamp after the 11 ps trial, so it ran again and gave the same 27 hold
buffers, 92 changed nets and no marker). Threads were pinned at 8, and each
route ran with no other route beside it.

The patch comes from ``make eco1-patch`` (``eco/eco1/netlist_patch.py``): 12
registers and 37 gates added, 29 pins of the old site select moved to the new
logic, and four cells of that select swept. ``make eco1-patch-check`` proved the
frozen netlist with the patch applied against the synthesis of the patched RTL
(ABC ``cec``: "Networks are equivalent", 9,378 inputs), and
``make eco1-patch-check-test`` saw the check fail on each of six broken
patches.

Short outline
-------------

The script placed the 49 new cells with every start cell locked, joined each new
register to the nearest leaf of its own unit's gated clock (0.3 to 24.8 um
away), put it into its chain after the register that ``scan_points.json`` names,
and repaired hold at the ECO's 36 endpoints with 15 buffers::

    [INFO FLW-1109] Patch: 12 registers and 37 cells added, 29 pins moved, 4 cells removed:
                    u_encode/_06790_, u_encode/_06805_, u_encode/_06826_, u_encode/_06789_.
    [INFO FLW-1119] Hold repair at 36 endpoints: 15 buffers.
    [INFO FLW-0988] 64 cells placed, 124 nets to route: ...
    [INFO FLW-1008] Routed in the whole block in 1 attempts, 8 threads: the router left 0 markers
    [INFO FLW-1002] Router rule markers in the boxes: 130 before the ECO, 126 after it, 1 new,
                    0 of them on changed nets or cells.

The detailed route took 19.3 minutes at a 24.2 GB peak. The one new marker is an
end-of-line spacing on ``u_fft_row_inv/_138_``, a net that the ECO did not
change, in a box around a moved wire. The stage's check fails only on markers on
changed nets or cells, so it passed.

``signoff run signoff/dpac_short_eco1.toml`` gave SIGNOFF PASS for
``dpac-short-eco1`` (29 checks). The frozen table keeps ports, netlist, pins and
placement, and lists 103 cells by name. Every bench run, ``checkerboard`` and
``checkerboard_reset`` included, passes on the synthesized netlist and on the
final netlist from four starts each, and equivalence proves all 7,952
registers.

.. list-table:: Short outline, base (run ``hold-incremental``) and ECO 1 (this run), sign-off figures
   :header-rows: 1

   * - Figure
     - ``dpac-short``
     - ``dpac-short-eco1``
   * - Setup at SS, ``func``
     - +29.8 ps
     - +27.5 ps
   * - Hold at FF, both modes
     - +9.98 ps
     - +9.66 ps
   * - Hold at SS, both modes
     - 
     - +25.3 ps
   * - Cell area
     - 9,454.1 um2
     - 9,462.1 um2
   * - Power (workload, TT)
     - 122.10 mW
     - 122.13 mW
   * - IR drop, worst rail
     - 1.80%
     - 1.80% (VSS), 1.45% (VDD)

The worst setup and hold endpoints moved to paths that the ECO did not change
(``u_band_limit/im_low_3[16]`` and ``u_encode/token_delay[27]/SI``). The router
rerouted 200 nets in the whole block, and their new wires shift the
extraction of their neighbours by a few ps.

ECO 1's targets, from ``make eco1-short-targets`` (``eco/eco1/targets.tcl``,
the ECO database against its base)::

    ECO 1 targets PASSED: 12 registers, 37 gates and 15 hold buffers added, 4 swept cells
    removed, 35 start cells rewired, none moved or resized, pins unchanged

The 35 rewired start cells are the 23 loads of the old select and the 12
registers that follow an insertion point. ``make eco1-chains-check`` found the
chain lists of both outlines the same. On the short ECO database, the scan
shift simulation along the full outline's ECO chain list
(``make eco1-short-scan-shift``) gave "scan shift: PASS 16 chains, 7952
registers, 1126 cycles", the reset simulation (``make eco1-short-reset-x``)
"reset x: PASS 19 outputs", and the clock report
(``make eco1-short-clock-report``) a memory clock advance of 61.3 ps at least at
FF (the first transpose's bank 1, 61.4 ps in the base) with 38.2 ps of skew at
FF and no port register over its limit.

The site select
---------------

The library's scan flop has only QN, so the select reaches 20 of the stage-20
adder's 29 select pins straight from the site register and the other 9 through
one inverter (``u_encode/eco1_cell_1``). ``make eco1-short-select-timing``
times the stage-20 sum registers at SS on the extraction::

    ECO1 select: stage-20 sum, every path                 slack   198.2 ps at u_encode/pad[20][7]$_DFF_P_/D
    ECO1 select: through the site register's inverter     slack   198.2 ps at u_encode/pad[20][7]$_DFF_P_/D

In the base short outline the worst path to the same register starts at the
count register ``token_delay[19]`` and passes a buffer, an inverter, an OA22 and
an XNOR of the old select before the adder's carry chain, at +197.3 ps. The
sum's worst path still starts at the select, and one inverter stands where the
plan had none, but the stage keeps its slack (+198.2 against +197.3 ps).

Full outline
------------

The first layout run placed the same 49 cells and 13 hold buffers. Its route
then stopped twice, nine and 17 minutes in, on pins without an access point::

    [ERROR DRT-1231] Pin u_encode/u_acos/angle\[10\]$_SDFF_PP0_/SI does not have access point
    [ERROR DRT-1231] Pin u_encode/y\[9\]\[2\]$_DFF_P_/SE does not have access point
    [INFO FLW-1008] Routed in the whole block in 3 attempts, 8 threads: the router left 192 markers
    [WARNING FLW-1019] The router left 192 markers in the whole block, 192 of them on changed nets or cells.
    [ERROR FLW-1007] The ECO's wires fail the rule check.

The stage's retry destroyed the wires of each of those nets and ran the
detailed route again, but gave them no new guides. The third attempt ended with
58 shorts, 74 metal spacing markers and 40 recheck markers, on the scan-enable
leaves and clock nets next to the new registers, and did not fall below 192 in
its last five passes. The check failed the stage as it must.

A second run destroyed those wires inside an incremental global route before
the retry, so that the nets would get new guides. The first attempt stopped on
the same pin at the same pass, which shows that the stop is deterministic. The
retry's first pass then ended with 22,677 markers, against 436 in the first
attempt, so the router had taken far more nets than the three that were meant.
A route from that state could not end clean within the stage's cap of eight
passes, so the run was stopped in its second pass and the change to
``eco_route.tcl`` was taken back. The retry is as it was in run
``hold-incremental``, where no route needed it.

The stop comes in the router's third pass, on the scan input of
``u_encode/u_acos/angle[10]``, 1.35 um from the new gate ``u_encode/eco1_cell_6``,
and then on the scan enable of ``u_encode/y[9][2]``, whose leaf net
``scan_enable_1_253`` the ECO changed. It is not yet known which new wire takes
the pin's last access point. The next attempt should route the nets of the
cells next to the new ones with the change from the start, in one attempt,
rather than after a stop.

``dpac-eco1`` is therefore not signed off. Its frozen table in
``signoff/dpac_eco1.toml`` lists the 13 hold buffers of this layout and the
same patch cells as the short outline, but it has not been run on a database.

Hand-off views
--------------

``make eco1-short-handoff`` wrote the short ECO level's views into
``build/handoff-short-eco1``, and the comparison of every Liberty arc with the
block timed flat (``check_handoff.py compare --label short-eco1``) ended with
"HANDOFF PASS: 0 failures". ``make eco1-handoff-check`` reads the views of both
ECO outlines together and was not run, since the full outline has none.

Not run
-------

The full outline's ECO database, its sign-off, targets, scan shift, reset and
clock report, and its views. The short ECO level's release bars
(``make release-short-eco1``) were not run either.
