bench-w14: bench and mutants at W = 14
======================================

``make function`` in a clean checkout (the first step of ``make test``) ran
sign-off's design, bench and mutants checks on the RTL at ``FFT_WIDTH`` 14 with
the nine bench runs regenerated from the model at that width::

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        12 of 12 items passed, 25 s
    PASS  mutants      2 of 2 items passed, 406 s
    figures: bench_latency_cycles=2278 bench_min_latency_cycles=2278
             bench_max_latency_cycles=2278 bench_tile_interval_cycles=1024

Every tile's latency from its first sample to its first phase is 2,278 cycles, and
the workload's tiles leave 1,024 cycles apart.

Mutants. 27 of 30 mutants over all modules were caught (90%, bar 85%, two more
proved equivalent) and 14 of 20 in control logic (70%, bar 70%). We then read
every survivor against the specification:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Outcome
   * - bit 4 of a constant in an encode adder tree
     - adds 16 to magnitude times scale, which shows only when the low 12 bits of
       the product are within 16 of a step; the cases used scales that keep those
       bits zero. The new run ``amplitude_edges`` sends flat tiles whose product
       lies on the clip and table edges, and catches it (first miss at cycle 2,292,
       phase 32 for 33).
   * - band-limit clock gate enable stuck at 1; row FFT busy counter never counting
       down
     - the gate stays open; every register behind it is reloaded or captured at
       the token before use, so only power changes
   * - mask memory 2 chip enable stuck at 1
     - extra reads at an address whose word is used only after a read of the
       tile's own color, so only power changes
   * - ``if (in_token)`` stuck or inverted on the offset capture in the first
       transpose, both row FFTs and the band limit (four mutants)
     - the next unit reads the held value only at this unit's output token, and
       each unit's latency (at most 965 + 43 cycles) is below the 1,024-cycle
       tile interval, so the input still holds the same tile's value
   * - second transpose ``read_active`` held
     - extra reads after the last column that no output token follows; they break
       the rule that no word is read and written in one cycle, which the RTL
       wrapper assertion sees in ``packet_gaps``, but sign-off's mutant builds
       leave assertions out

After the new run, the mutants check gave 28 of 30 overall (93.3%) and 14 of 20
in control logic (70%), with the bench at 29 s for ten runs. The eight remaining
survivors change no output under any input sequence that we could construct. The
bench sees only the ports, and sign-off does not let it look inside the design,
so the clock-gate and chip-enable rules of the specification are not checked by
any test. That is a listed weakness, and the control figure stays at its bar.

Coverage. ``signoff run --only coverage`` on the same RTL and bench gave 654 of
657 lines (99.5%) and 411 of 415 branches (99.0%), against a bar of 90% each. The
lines left are one arm of the arccosine table's case and the coarse twiddle
table's last entries.
