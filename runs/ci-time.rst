CI time
=======

CI ran ``.ci/run`` on clean clones with an empty ``HOME``. The earlier layout ran
the RTL checks (sign-off's function checks at ``-j 4``) beside the layout checks,
and the layout checks one after another after global placement. Three clean runs
of that layout took 29, 29 and 32 minutes (commits baa0655, 988dfc6 and 8cdcbd9).

Where the time went
-------------------

The function part was never the longer one once mutants ran in parallel. The
layout part is a chain: synthesis (5 to 7 minutes, almost all of it in ABC, which
runs one module at a time), the floorplan (2 to 3 minutes), timing-driven global
placement (6 to 10 minutes at the flow's fixed 8 threads), and then eleven checks
on the placed database. Those checks ran one at a time, although each reads only
the placed database and writes its own files.

Change
------

``ci-layout`` now makes the globally placed database first, with the flow's
stages one job at a time, and then runs the eleven checks four at a time. The
function checks run at ``-j 8``. Nothing was dropped: the same targets run, and
the flow keeps its 8 threads so that the placed database is the one that the
full flow makes. A first try ran the flow's stages under the parallel make as
well, and ORFS then started writing the synthesis database before Yosys had
written the netlist (``cannot read file .../1_2_yosys.v``), so those stages run
with ``-j1``.

Run at commit d053324, on a machine that was also running a detailed route at
8 threads (load average about 13):

.. list-table::
   :header-rows: 1

   * - Part
     - Start to end (mm:ss)
   * - function checks, ``-j 8`` (mutants 357 s, coverage 49 s, bench 29 s)
     - 0:00 to 6:40
   * - synthesis
     - 0:00 to 8:15
   * - floorplan
     - 8:15 to 11:05
   * - global placement with stitching and the scan-enable tree
     - 11:05 to 21:45
   * - eleven layout checks, four at a time
     - 21:45 to 27:15
   * - whole ``.ci/run``, exit 0
     - 27:36

Synthesis and global placement took 7.3 and 9.8 minutes here, against 5.1 and 5.3
minutes on a quieter machine in the third full-size run, so a quiet run should
take about 20 minutes. That figure is an estimate: no CI run was made on a quiet machine
after the change.
