bench-mutants: memory model checks for the surviving mutants
=============================================================

At commit d32c4e2 the mutants check left eight survivors, six of them in control
logic, which put the control figure exactly at its bar::

    signoff run signoff/dpac.toml --only lock,design,bench,mutants -j 3 --out build/signoff-mutants-before
    PASS  mutants      2 of 2 items passed, 463 s
      all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
      control  70 % (at least 70), 14 of 20 caught (0 others proved equivalent)

We read each survivor against the interface specification and the plan. Two of
them change nothing at the ports but break a rule of the plan at the memory pins:
mutant 94 (``u_mask_2.chip_enable`` stuck at 1) reads mask memory 2 in every idle
cycle, and mutant 102 (``read_count != 10'd1023`` stuck at 1 in the second
transpose) keeps reading after the last column of a tile. The wrapper assertion
on the transpose memories would see some of the second kind, but sign-off's
mutant builds leave assertions out, and the bench cannot look inside the design.

Fix
---

The macro models in ``tb/models``, which sign-off names for both macros and uses
in the bench, mutant and gate-level runs, now check the access rules of the plan
(sections Transposes and Masks) and report a break with ``$error``, which ends
a Verilator run:

.. list-table::
   :header-rows: 1

   * - Model
     - Flagged
   * - ``fakeregfile_128x64`` (transposes)
     - a word read and written in one cycle, and a word read more often than it
       has been written, since a tile reads each location once, after writing it
   * - ``fakeram7_128x64`` (masks)
     - a read less than eight cycles after the previous one, and a read of word
       w > 0 that does not come exactly eight cycles after a read of word w - 1

A mask word that was never written is not flagged. A tile whose color has no mask
loaded takes unity whatever the word holds, so whether it reads the memory is
free, and the plan now says so. Both models skip the first eight clock edges,
because the enables hold their power-up values until the reset that every run
starts with has reached them (the mutant runs start from all zeros and from all
ones). The scan shift simulation turns the checks off with ``+memory_checks_off``,
since shifting fills the enable and address registers with patterns. The checks
fit in the ten existing runs, which took 0.95 s of simulation together in the
bench check of the run below (the check itself, with its build, 28 to 66 s
depending on the machine's load).

Result at commit ca4e366, with the same draw of 50 mutants::

    signoff run signoff/dpac.toml --only lock,design,bench,mutants -j 3 --out build/signoff-mutants
    PASS  bench        13 of 13 items passed, 66 s
    PASS  mutants      2 of 2 items passed, 549 s
      all      93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
      control  80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - Mutants caught
     - Bar
     - d32c4e2 (``build/signoff-mutants-before``)
     - ca4e366 (``build/signoff-mutants``)
   * - all modules
     - 85%
     - 28 of 30 (93.3%)
     - 28 of 30 (93.3%)
   * - control logic
     - 70%
     - 14 of 20 (70%)
     - 16 of 20 (80%)

Every check was seen failing in that run, on mutants that the bench's port checks
also catch and on the two former survivors::

    94   [8000] %Error: fakeram7_128x64.v:60: ... u_mask_2.u_macro: word 127 read 1024 cycles after a read of word 0
    17   [8000] %Error: fakeram7_128x64.v:58: ... u_mask_0.u_macro: word 0 read 1 cycles after the previous read
    99   [4746000] %Error: fakeregfile_128x64.v:64: ... u_transpose_1.u_bank_0.u_macro: word 2 read and written in one cycle
    102  [4293000] %Error: fakeregfile_128x64.v:67: ... u_transpose_2.u_bank_0.u_macro: word 1 read more often than it has been written

Sign-off stops a mutant at its first failing run. Run on its own with each
case, mutant 102 fails five of the ten, where an earlier version of the transpose
check, which flagged only a word never written, left it to the one collision
with a write in ``packet_gaps``. In the other five runs every tile is followed
by the next with no gap, or by a reset or the end of the run before its last
read.

Survivors
---------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Test or argument
   * - 94, mask memory 2 chip enable stuck at 1 (control)
     - caught by the mask read schedule, in each of the ten runs when run on
       its own
   * - 102, second transpose ``read_active`` held after a tile (control)
     - caught by the transpose read count in ``packet_gaps``,
       ``config_changes``, ``mask_host_rule``, ``protocol_errors`` and
       ``amplitude_edges``
   * - 0, band-limit clock gate enable stuck at 1
     - survives. The gate stays open, so the registers behind it also load
       outside tiles. Each of them is loaded from the stream, captured at the
       token or reloaded at lane 0 before it is used, and no unit further on uses
       a word from outside a tile. The mask memory pins are driven from the
       free clock, so the memory model sees the same accesses. Only power changes.
   * - 8, row FFT ``busy`` never counting down
     - survives. The gate stays open after the first tile until a reset. Every
       stage times its work from the token, and the first transpose writes only
       the 1,024 words that follow it, so only power changes. The unit has no
       memory.
   * - 96 and 105, ``if (in_token)`` stuck at 1 on ``out_offset`` in the first
       transpose and the row FFT; 98 and 107, the same condition inverted in the
       row inverse FFT and the band limit (control)
     - survive. The register then follows the unit ahead in every cycle in which
       its gate is open, and the next unit reads it only at this unit's output
       token. The unit ahead changes its value only at its own next token, at
       least 1,024 cycles after the tile's token there, while the output token
       comes at most 965 + 43 = 1,008 cycles after it. Tile starts closer than
       1,024 cycles are ignored and a reset clears every token, so no legal input
       makes the held value differ at the output token.

The six survivors passed all ten runs with the new models, from zero and
all-ones starts. They cannot be seen at the ports or at the memory pins. The
clock-gate enables and the per-unit capture of the configuration are rules of
the plan that no test checks.

Coverage and what was not run
-----------------------------

Coverage at commit f2a48f0 (``--only lock,design,bench,coverage``, out folder
``build/signoff-coverage``) is unchanged at 654 of 657 lines (99.5%) and 411 of
415 branches (99.0%). Gatesim, the gate-level scan shift and the four-state
reset simulations were not run, since this worktree has no synthesized netlist or
placed database, so the scan shift target with ``+memory_checks_off`` has not run
on the netlist either. The models were compiled with Icarus on a small stimulus,
where every check fired with the checks on and none with the plusarg. The
transpose check counts writes from the start of the run, because the model
cannot see the block's reset, so after a reset that cuts a tile it is weaker for
the words that tile wrote.
