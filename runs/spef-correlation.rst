spef-correlation: the flow's extraction against sign-off's
===========================================================

The hand-off SPEF is the extraction that the flow's final report makes of the
final database. In run ``release-1.0`` it timed the full outline, read with the
hand-off netlist and SDCs, at setup +20.5 ps (SS) and hold +1.6 ps (FF), where
sign-off read +33.7 and +3.6 ps on the same layout. On the third full-size run
the two extractions agreed. This record finds the cause, changes the final
report's extraction and checks the change on release 1.0's databases without a
flow run.

Cause
-----

``flow/scripts/set_rc.tcl`` sets V1 and V2 to 34.4 ohm, twice the kit's 17.2
ohm, so that the estimates before routing count enough vias (run
``rc-correlation``). ``set_layer_rc -via`` writes that value into the cut layer
of the technology, and ``extract_parasitics`` takes each via's resistance from
its cut layer. ``load.tcl`` sources ``set_rc.tcl`` in every stage, so the final
report extracted V1 and V2 at 34.4 ohm, and the databases carry those values
too. Sign-off's export of ``6_final.odb`` lists them::

    CUT V0 0.0
    CUT V1 34.4
    CUT V2 34.4
    CUT V3 17.2

Sign-off's extraction sets every cut layer itself (V0 0, V1 to V3 17.2, V4 and
V5 11.8, V6 and V7 8.2, V8 and V9 6.3 ohm) and then extracts with the kit's
rules. An extraction of release 1.0's ``6_final.odb`` with the database's own
cut values gave the flow's ``6_final.spef`` again, identical apart from the
date line.

The comparison used a short Python script, not kept in the repository, that
reads two SPEF files, sums the resistance and capacitance of every net, finds
the resistance from the driver to each load, and counts each net's vias by cut
layer and its wire by layer from ``6_final.def``. On the whole block, every one
of the 69,922 nets has less resistance in sign-off's SPEF (18.88 MOhm in all,
against 29.36), and the capacitance of no net differs by more than 0.08 fF. On
all but 29 nets the difference is exactly 17.2 ohm times the net's V1 and V2
vias. The other 29, all but two of them scan-enable nets, differ from that by
1 to 23 ohm either way (on 14 of them by exactly one via). We take these to be
nets that the extractor splits into resistors differently at the two values,
but did not trace them. Nothing but the cut values differs between the two
extraction scripts, and after the change the two SPEF files are identical on
these nets too.

The worst setup path at SS runs inside ``u_band_limit`` from
``gain_2[3]$_SDFF_PN0_`` to ``re_low_3[16]$_DFF_P_``, the same path with both
SPEF files. Its 31 nets, clock nets included, sum to 34,063 ohm in the flow's
SPEF and 26,289 ohm in sign-off's. Some of them:

.. list-table::
   :header-rows: 1

   * - Net
     - V1 and V2 vias
     - Flow (ohm)
     - Sign-off (ohm)
     - Driver to farthest load (ohm)
   * - ``u_band_limit/net6458``
     - 109
     - 5,471.4
     - 3,596.6
     - 2,410.3 and 1,722.3
   * - ``clknet_leaf_5_u_band_limit/gated_clk``
     - 41
     - 1,823.7
     - 1,118.5
     - 697.1 and 456.3
   * - ``u_band_limit/_1912_``
     - 25
     - 1,222.0
     - 792.0
     - 627.2 and 455.2
   * - ``u_band_limit/_1826_``
     - 21
     - 1,009.4
     - 648.2
     - 717.5 and 476.7
   * - ``clknet_0_clk``
     - 14
     - 3,323.9
     - 3,083.1
     - 1,227.5 and 1,158.7

With the flow's SPEF the data arrives 16.0 ps later (3.4 ps of it in the launch
clock), while the required time moves out by only 2.9 ps, which leaves 13.2 ps
less slack. The
worst hold path at FF goes from ``scan_in[8]`` to the first register of chain
8. Its 17 nets, mostly the clock tree to the reference register of the input
delay and to the capture register, sum to 26,217 ohm against 22,966 ohm.

The tie cell net ``net16`` reads ``34.4 + 40.03 + 34.4`` ohm in the flow's SPEF
and ``40.03 + 17.2`` in sign-off's, as if sign-off dropped a via at the
``TIELOx1`` driver. It does not. The net has a V1 and a V2 stacked at the tie
cell, 0.16 um of M3 (5.6 ohm) and a V2 at the register. The extractor merges
shapes in a row into one resistor up to 50 ohm (``RCX-0436 ... max_merge_res
50.0``): at 34.4 ohm the V1 stays alone and the V2 and the wire make 40.03 ohm,
and at 17.2 ohm both cuts and the wire fit into one resistor of 40.03 ohm. With
``-max_res 0`` the driver's resistor is 74.43 ohm (2 x 34.4 + 5.63) against
40.03 ohm (2 x 17.2 + 5.63). V0 is 0 ohm in both extractions, and V9, at 0 ohm
in the database and 6.3 ohm in sign-off, is on no signal net.

Extraction also keeps the first resistance that it reads for each via of the
technology. In one session that extracted at 34.4 ohm, set V1 and V2 to 17.2 ohm
and extracted again, the second SPEF was the same as the first, and the
technology's ``VIA12`` and ``VIA23`` read 34.4 ohm after the first extraction.
The cut values must therefore be set before a session's first
``extract_parasitics``.

Fix
---

``flow/final.mk`` now sets ``PRE_FINAL_REPORT_TCL`` to
``flow/scripts/extraction_rc.tcl``, which sets every cut layer to the values of
sign-off's extraction. ``final_report.tcl`` runs that hook right after
``load_design`` has sourced ``set_rc.tcl`` and before it extracts, as the log
of the check below shows::

    source .../flow/scripts/set_rc.tcl
    source .../flow/scripts/extraction_rc.tcl
    [INFO RCX-0431] Defined process_corner X with ext_model_index 0

The final stages of both outlines list the file among their inputs. The
estimates before routing keep the doubled V1 and V2. The ECO stage's own
extraction takes the same file in a separate change.

Check
-----

We copied release 1.0's ``6_1_fill.odb`` and ``6_1_fill.sdc`` of the full
outline into a work folder and ran ORFS's ``do-6_report`` on them with the new
``final.mk`` and four threads (578 s). Its ``6_final.spef`` is identical to
sign-off's ``SS.spef`` (which is the same file as its ``FF.spef``) apart from
the date, the hierarchy divider, and the escaped slash that the flow writes in
the names of the gated clock nets. The comparison script finds no net with a
different resistance or capacitance. The final report now reads::

    [INFO FLW-0975] slow: setup WNS 33.7 ps, TNS 0.0 ps, hold WNS 15.0 ps, TNS 0.0 ps
    [INFO FLW-0975] fast: setup WNS 390.1 ps, TNS 0.0 ps, hold WNS 1.4 ps, TNS 0.0 ps

where release 1.0's read setup 20.5 ps at SS and hold 1.2 ps at FF.

Each SPEF was then read in OpenSTA with release 1.0's hand-off netlist and SDCs
(worst slack in ps):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Flow's SPEF, release 1.0
     - Flow's SPEF, fixed
     - Sign-off's SPEF
     - Sign-off's report
   * - ``func`` SS, setup
     - +20.52
     - +33.69
     - +33.69
     - +33.69
   * - ``func`` SS, hold
     - +16.42
     - +17.23
     - +17.23
     - +16.83
   * - ``func`` FF, setup
     - +376.21
     - +391.23
     - +391.23
     - +389.73
   * - ``func`` FF, hold
     - +1.61
     - +2.40
     - +2.40
     - +3.62
   * - ``shift`` SS, hold
     - +25.20
     - +25.92
     - +25.92
     - +16.83
   * - ``shift`` FF, hold
     - +4.50
     - +5.21
     - +5.21
     - +3.62

Setup at SS now agrees with sign-off. Hold at FF is 1.2 ps short of sign-off's
with the fixed SPEF, exactly as with sign-off's own, so what is left is in the
constraints. The hand-off SDC counts
every port delay from one register, chosen to lie near the mean arrival at both
corners, while sign-off's session at each corner counts from the register nearest
that corner's mean. Its constraints as read name
``u_fft_col_inv/g_inverse.u_twiddle_coarse/u_im_held[2]$_DFF_P_`` at SS and
``u_fft_col_inv/g_inverse.u_span_16/token_delay[7]$_SDFF_PP0_`` at FF, whose
early arrival is 152.6 ps where the hand-off SDC's register has 151.4 ps. With
that register put into the hand-off SDC, the fixed SPEF reads setup +389.73 ps
and hold +3.62 ps at FF, as sign-off does. The hand-off SDCs written again from
the fixed database and SPEF choose ``u_encode/y[7][7]$_DFF_P_`` and read::

    [INFO FLW-0979] Mode func, slow: setup WNS 33.69 ps, hold WNS 16.62 ps.
    [INFO FLW-0979] Mode func, fast: setup WNS 391.15 ps, hold WNS 2.13 ps.

The scan shift figures above count only the free-running registers (see the
integration notes), so they are not comparable with sign-off's.

The short outline was checked the same way on a copy of its ``6_1_fill.odb``.
Its new ``6_final.spef`` is identical to sign-off's extraction of the short
outline in the same sense, and the final report reads setup 29.0 ps at SS and
hold 3.9 ps at FF (25.6 and 2.7 ps in release 1.0). With the short outline's
hand-off netlist and functional SDC:

.. list-table::
   :header-rows: 1

   * - Corner
     - Flow's SPEF, release 1.0
     - Flow's SPEF, fixed
     - Sign-off's report
   * - SS, setup
     - +25.55
     - +29.00
     - +29.00
   * - SS, hold
     - +13.78
     - +14.33
     - +14.33
   * - FF, setup
     - +390.20
     - +391.09
     - +390.53
   * - FF, hold
     - +2.73
     - +3.87
     - +3.87

The calibration of run ``rc-correlation`` was made on the third full-size run's
``6_final.spef``, extracted by the flow of commit 988dfc6, whose ``set_rc.tcl``
was the platform's file with V1 and V2 at 17.2 ohm. That SPEF, as it stands in
the work folder of the correlation, is identical to sign-off's extraction of the
same database apart from the date, the divider and the escapes, and the fit found
18.2 ohm a via. The 58 ohm per um and the doubled V1 and V2 were therefore fitted
against the right cut values and stand.

Not checked
-----------

No flow stage was run from routing on, no hand-off views were written from the
new databases, and no sign-off run was made with the change. The ECO stage's
extraction was not run with the file. The full outline's hand-off SDC keeps hold
at FF 1.2 ps below sign-off's (1.5 ps when written again from the fixed SPEF),
because of its one reference register. That choice was not changed here.
