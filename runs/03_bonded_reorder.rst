Bonded reordering after record queue overflow
=============================================

The top testbench's run ``short`` failed with 274 errors. Ports 0 and 2 are
bonded and carry LEN 0 packets on both channels. The switch holds ready low
for 400 ns, so the record queues overflow and the ports resynchronize. From
7.907 us both ports sent channel-0 packets behind channel-1 packets, for
example far-end packet 2764 after 2775 on port 2.

Cause
-----

Both channels had recorded marker 9 just before the overflow. The lost
records started a resynchronization, but the queues were not emptied, so the
reader discarded up to the old marker 9 at both heads, paired them and ended
the resynchronization at once. The lost records then shifted the alternation.
This is the Murphi model's counterexample ``no_flush_on_break``.

Fix
---

A stream break, an abort word or a lost record now flushes the records that
the channel's queue holds at that moment, in bonded mode. Flushed records
are never paired or delivered, and the reader walks flushed packets as
discards to return their chunks (commit 9f7b550).

.. list-table::
   :header-rows: 1

   * - top testbench
     - before
     - after
   * - runs passing
     - 7 of 8
     - 8 of 8
   * - ``bench_line_rate_pct``
     - 100
     - 100
   * - ``bench_drain_words_per_cycle``
     - 1.0
     - 1.0
   * - logic cells
     - 33,665
     - 34,186

A stricter rule, that a marker facing a packet while channel 0 is expected is
a misalignment, was tried too. It made four runs fail, because the bench's far
end ends some marker periods on an odd packet count. The Murphi model proves
the order without that rule, so it was not kept.
