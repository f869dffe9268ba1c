rc-correlation: estimated against extracted parasitics
=======================================================

Before routing, the flow repairs slew, capacitance and timing on parasitics that
it estimates from the layer RC in ``flow/scripts/set_rc.tcl``: from Steiner trees
at placement and after the clock tree, and from the global route at the global
route stage. In the third full-size routed run (the flow of commit 988dfc6,
record ``release-full``) 18 scan-enable pins of one net ended at up to 329.3 ps
of slew at SS against the 320 ps limit, while global route's estimate had kept
that net under the limit. This record compares the estimates with the extraction
on that run's routed database and sets the layer RC from the comparison.

Method
------

``make flow-rc-correlation`` runs ``flow/scripts/rc_correlation.tcl`` on the
``6_final.odb``, ``6_final.sdc`` and ``6_final.spef`` of the work folder
(``FLOW_WORK``), with the slow corner alone, on four threads. We ran it on copies
of the third full-size routed run's files, once with the ``set_rc.tcl`` of commit
d32c4e2 (the platform's RC, log ``rc_correlation_before.log``) and once with the
new one (log ``rc_correlation.log``). Each run writes a CSV of every load pin and
a summary by class to the work folder's reports.

The sample holds 563 nets. Up to six nets come from every class of kind (signal
or clock), routed length (under 10, 10 to 30, 30 to 100 and 100 um or more),
fanout (1, 2 to 4, 5 to 16, more than 16) and top routing layer (M2 and M3, M4
and M5, M6 and M7), spread over the lengths of the class. The other 285 are the
whole scan-enable buffer tree behind the ``scan_en`` input buffer. Nets with a
port are left out. At every load pin the script records the wire delay (the
timing arc from the driver pin, worst of rise and fall) and the slew, four times:

* with the SPEF read
* after ``estimate_parasitics -placement``
* the same with ``set_wire_rc -clock -layer M5``, as the tree stage has it
* after ``estimate_parasitics -global_routing``

Every net of the routed database has its wires, so ``global_route`` there routes
no net (``GRT-0014 Routed nets: 0``) and the estimate reads the flow's own global
route from the guides kept in the database. Ratios are estimate over extraction.
Delay ratios leave out the pins with less than 1 ps of extracted wire delay.

Cause
-----

The estimates have enough capacitance. The median ratio of estimated to
extracted wire capacitance, on nets of 5 um and more, is 1.06 for signals, 1.33
for the scan-enable tree and 1.23 for the clock at placement, and 1.23, 2.34 and
1.62 at global route. The resistance is what they miss. On signal nets of 5 um
and more that top out at M2 to M5 (110 nets), the extracted resistance is a
median 58.6 ohm per um of routed wire. A least-squares fit over those nets gives
26.9 ohm/um of wire and 18.2 ohm a via, at a median 1.72 vias per um. This agrees
with the extraction rules (29.7 and 31.3 ohm/um on M2 and M3) and with the 17.2
ohm via resistors in the SPEF. The scan-enable nets extract at 73.8 ohm/um, with
2.51 vias per um and 2.47 vias per load pin. The placement estimate used the
platform's 32.3 ohm/um with no vias, and read the median signal wire delay at
0.57 of the extracted value. Global route counts its own layer changes and the
pin vias, but fewer vias than the detailed route makes, and read the 74-load
scan-enable net at 309.0 ps.

Change
------

``set_rc.tcl`` now follows the platform's file with these settings. Its comment
gives the first fit that was made (31 ohm/um of wire and 17.2 ohm a via); the
fit on the table below (27 ohm/um and 18 ohm a via) gives the same 58 ohm/um,
and the comment was left as it is so that the stages of the closing run, which
hash their inputs, did not have to run again.

.. list-table::
   :header-rows: 1

   * - Setting
     - Platform
     - New
     - Basis
   * - ``set_wire_rc -signal -resistance``
     - 32.3 ohm/um
     - 58 ohm/um
     - median extracted resistance per um of routed wire, vias included
   * - ``set_layer_rc -via V1``, ``V2``
     - 17.2 ohm
     - 34.4 ohm
     - the cuts of each pin access counted twice, which brings the scan-enable
       net's estimate at global route just above its extraction

The signal capacitance, the per-layer wire RC and the clock settings are
unchanged.

Results
-------

Median and lowest ratio of estimate to extraction at the load pins, before the
change (platform RC):

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Placement delay
     - Placement slew
     - Global route delay
     - Global route slew
   * - Signal, all
     - 1,793
     - 0.57 (0.04)
     - 0.97 (0.71)
     - 0.96 (0.12)
     - 1.03 (0.84)
   * - Signal, top M2 or M3
     - 570
     - 0.34 (0.04)
     - 0.97 (0.81)
     - 0.78 (0.12)
     - 1.02 (0.84)
   * - Signal, top M4 or M5
     - 906
     - 0.61 (0.13)
     - 0.97 (0.71)
     - 0.99 (0.46)
     - 1.03 (0.88)
   * - Signal, top M6 or M7
     - 317
     - 0.92 (0.17)
     - 1.01 (0.87)
     - 1.07 (0.62)
     - 1.06 (0.90)
   * - Signal, 100 um or more
     - 325
     - 0.76 (0.16)
     - 0.94 (0.73)
     - 1.04 (0.74)
     - 1.04 (0.91)
   * - Scan-enable tree
     - 8,250
     - 0.48 (0.04)
     - 0.97 (0.51)
     - 1.05 (0.15)
     - 1.13 (0.73)
   * - Clock
     - 702
     - 0.86 (0.11)
     - 1.02 (0.89)
     - 1.29 (0.39)
     - 1.09 (1.01)
   * - Clock, on M5 as at the tree
     - 702
     - 0.91 (0.11)
     - 1.02 (0.92)
     - 
     - 

After the change:

.. list-table::
   :header-rows: 1

   * - Class
     - Pins
     - Placement delay
     - Placement slew
     - Global route delay
     - Global route slew
   * - Signal, all
     - 1,793
     - 0.99 (0.06)
     - 1.00 (0.84)
     - 1.13 (0.16)
     - 1.05 (0.85)
   * - Signal, top M2 or M3
     - 570
     - 0.58 (0.06)
     - 0.99 (0.84)
     - 0.92 (0.16)
     - 1.04 (0.85)
   * - Signal, top M4 or M5
     - 906
     - 1.04 (0.21)
     - 1.00 (0.89)
     - 1.13 (0.53)
     - 1.05 (0.89)
   * - Signal, top M6 or M7
     - 317
     - 1.57 (0.30)
     - 1.07 (0.89)
     - 1.23 (0.78)
     - 1.07 (0.90)
   * - Signal, 100 um or more
     - 325
     - 1.29 (0.28)
     - 1.06 (0.89)
     - 1.15 (0.81)
     - 1.07 (0.99)
   * - Scan-enable tree
     - 8,250
     - 0.81 (0.06)
     - 1.02 (0.55)
     - 1.25 (0.21)
     - 1.16 (0.76)
   * - Clock
     - 702
     - 1.33 (0.17)
     - 1.04 (0.90)
     - 1.52 (0.54)
     - 1.11 (1.02)
   * - Clock, on M5 as at the tree
     - 702
     - 1.28 (0.17)
     - 1.04 (0.96)
     - 
     - 

The pins that matter for the limit are those with high slew. Of the 430 pins
with 200 ps or more of extracted slew, global route's estimate now reads a median
1.04 of the extraction (0.94 before), and 116 stay under it (314 before). At
placement their median went from 0.65 to 0.91.

The scan-enable pin with the highest extracted slew is
``u_band_limit/out_scale[12]$_DFFE_PP_/SE`` on ``net6069`` (74 loads, 83.5 um of
routed wire, driven by a BUFx10), from the summaries::

    before  extracted     delay  102.8  slew  329.3  worst slew on the net  329.3  wire cap  10.8 fF
            placement     delay   54.7  slew  206.3  worst slew on the net  206.3  wire cap  14.6 fF
            global_route  delay   93.7  slew  308.5  worst slew on the net  309.0  wire cap  24.9 fF
    after   placement     delay   93.6  slew  304.6  worst slew on the net  304.7  wire cap  14.6 fF
            global_route  delay  106.1  slew  343.3  worst slew on the net  344.5  wire cap  24.9 fF

Global route, where the last repair before routing runs, now reads this net
4.6% above its extraction and over the 320 ps limit.

The global-route estimate depends on the route as much as on the RC. In a
scratch session on the same database, with every wire and guide removed, a
fresh global route of all 68,919 nets (30 s) gave this net 339.6 ps with the
platform's RC and 378.6 ps with the new one.

Open points
-----------

No flow was run with the new RC, so its effect on placement and global-route
repair (buffer count, area and slack) is not known yet. The signal resistance
rose by 80%, which will add repair buffers on long nets. On the M6 and M7 class
and on long nets the placement estimate is now 1.3 to 1.6 times the extracted
delay.

Compact nets with many loads stay under the extraction at placement, and some
at global route. The lowest ratios come from nets such as
``u_transpose_2/net5216`` (58 loads on 27 um, 17.6 ps of extracted wire delay
against 1.0 ps at placement) and the scan-enable net ``net6006`` (60 loads on
59 um, 212.1 ps of extracted slew against 117.0 ps at placement and 170.4 ps at
global route). Their resistance comes with the loads, not the length, so no
per-um value reaches them without overstating every other net. A fanout bound
on the scan-enable tree may be the better fix for them.

The clock class moved at placement with the signal setting (median delay 0.86
to 1.33), so some of its nets are estimated with the signal RC. We did not trace
which. The clock settings themselves were not changed. The clock's slew at
global route is at or above extraction on every pin (lowest 1.02).

Only the slow corner and one database were compared, the capacitance was not
refitted, and coupling capacitance counts as it is in the SPEF. No detailed
route and no sign-off run were made.
