Top cell count against the planned size
=======================================

The first synthesis of ``pcs_top`` with ``flow/scripts/synth.tcl`` gave
50,238 logic cells and 11,504 flops, against the 36,000 logic cells that the
specification's planned size of 24,000 allows (1.5 times, buffers and ties
aside)::

    design        pcs_top
    cells         55396
    logic_cells   50238
    flops         11504

Cause
-----

Two things made the top large.

- Every flop maps to ``DFFHQNx1``, which has only a QN output. A register
  with a plain enable then costs about three gates a bit (NOR2, AO21 and an
  inverter) on top of the flop, and the top holds many 128-bit words behind
  enables.
- The lane input register was a separate stage ahead of a two-word channel
  queue, and the record queues were shift registers with a load or shift
  multiplexer on every entry.

Fix
---

- The lane input register became the first word of its channel queue, with
  one overflow word. A lane sends at most two packet words per block, so two
  words a channel still hold the worst case, which a port-level test with
  both lanes sending two words in the same cycles showed.
- Record queues became circular buffers with a registered head.
- Registers whose hold select comes from a flop, or which are stored
  inverted, map to one AOI22 or OAI22 a bit.

.. list-table::
   :header-rows: 1

   * - step
     - logic cells
     - flops
   * - first synthesis
     - 50,238
     - 11,504
   * - input register as queue entry
     - 44,955
     - 9,896
   * - circular record queues
     - 43,235
     - 9,872
   * - read side and narrow records
     - 38,924
     - 9,612
   * - one-gate selects and inverted storage
     - 33,665
     - 10,080
   * - queue flush on a break (commit 9f7b550)
     - 34,186
     - 10,144

No function, macro or unit was removed. The port-level timing estimate
before placement (OpenSTA, ideal clocks, SS) stayed positive, with a worst
slack of 232 ps.
