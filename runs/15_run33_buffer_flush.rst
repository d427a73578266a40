Run 33: the buffer flush after a short core reset
=================================================

Cause
-----

A core reset of the documented minimum, three ``core_clk`` cycles, left a
lane's elastic buffer misaligned. The read side took the synchronized write
pointer two cycles after its own release, before the rx side had flushed, and
the rx side saw the core reset as a synchronized level of one or two
``rx_clk`` cycles that its gated write pointer could miss. Both pointers also
jumped to 0 in one step while the other side sampled them. In traffic the
read pointer then ran about half the buffer from the write pointer, so
packets were built from blocks about 32 apart and passed the HEC. In an idle
lane the read side restarted at 0 against a write pointer of N and sent old
packets again. The project's own cases used long resets (100 blocks in the
lane case, 50 ns or more in the top's idle run), so none of them saw it.

Fix
---

Commit ``318d20a`` replaces the level with a flush handshake
(specification, Buffer flush). The core side toggles a request through its
reset. The rx side holds its write pointer at 0 with its gate open until the
pointer has been held on three gated edges and the core side's cleared read
pointer has arrived, then returns the request as done. The core side clears
the Gray copy of its read pointer only after the rx side has seen the
request, and takes the write pointer only after the done, so neither pointer
changes by more than one step while the other side uses it. Blocks discarded
by a flush are no longer counted as idle drops, which the eased check of the
lane case had hidden. The lane's crossing waivers give the new reasons.

The three cases of the lane bench and the additions to the top bench
(commits ``fa85e4c``, ``c691b4f``, ``191a5f4``) fail on the RTL before
``318d20a`` and pass on it:

.. list-table::
   :header-rows: 1

   * - check
     - RTL before ``318d20a``
     - ``318d20a``
   * - lane ``core_reset`` (zero idle drops)
     - IDLE_DROP_COUNT 1
     - pass
   * - lane ``core_reset_short``
     - 265 errors: words of old blocks with good headers, PACKET_COUNT 1
       against 7
     - pass
   * - lane ``core_reset_idle``
     - 173 errors: old packets sent again (PACKET_COUNT 2, ABORT_COUNT 2),
       ``stat_idle`` still low after 100 cycles
     - pass
   * - top ``resets``
     - 119 errors: corrupted packets with a good HEC, stale packets, HEC
       and break counts
     - pass
   * - top ``idle``
     - 26 errors: a packet delivered a second time after each reset
     - pass

Two flow changes came out of the run. At 54% utilization the mended lane
netlist rounded up by one column to a die of 3,157.7 um2, above the
specification's 3,125 um2 (``goals`` failed on the first lane); at 54.5%
(commit ``8655ede``) it rounds to the old outline, 3,124.1 um2. The lane's
ECO then stopped on DRT-1231 at ``u_rx.u_bit_window.history_q[63]/SE`` in its
first incremental routing pass, a flop it had not moved. The top's wrapper of
``detailed_route`` (every signal net routed again from the guides, with the
retry on DRT-1231) moved to ``eco.tcl`` for both levels (commit ``27600df``),
and the lane's ECO then routed with no marker.

Run 33
------

Run 33 rebuilt both levels in a clean clone with an empty ``build/`` (a link
to an empty cache folder) and an empty ``HOME``. ``make signoff-build`` ran
from 15:55 on ``318d20a``, and again after ``8655ede`` (16:36) and
``27600df`` (17:15), each time resuming from the first stage whose inputs had
changed. The lane and its views were done by 17:27; the top's floorplan to
its tree took to 18:10, its global route to 18:20, its detailed route to
19:15 and its ECO and GDS to 20:26. The clone was then brought to
``191a5f4`` (benches and documents only, no input of the flow) and the
checks ran as separate commands: ``make signoff-lane`` and ``make
signoff-top`` with ``SIGNOFF_ARGS=--record``, ``make own-checks`` beside the
top's ``signoff`` once its parasitics were written, and ``make scan-final``,
``make xcheck`` and ``make handoff``.

The top's ECO (trim, hold repair at 14 ps with the lanes' arcs at an early
derate of 0.88, every signal net routed again from the guides):

::

   eco_top: trim before: u_lane0 pin 179.3 ps late, 156.1 ps early; top against lane 97.6 ps, lane against top 125.6 ps (no credit)
   eco_top: trim after: u_lane6 pin 185.1 ps late, 161.6 ps early; top against lane 111.2 ps, lane against top 115.3 ps (no credit)
   eco: 2130 cells new, resized or moved; 4246 nets touched, 2120 wires destroyed
   eco: wires of all 53196 routed signal nets destroyed, routing from the guides
   eco: 0 router violations

Before the ECO the routed top read setup SS +24.6 ps and hold FF -8.3 ps at
77 endpoints (run 32: -6.0 ps at 5), so the repair placed about three times
as many cells as run 32's.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run 32 (``c0f7d8e``)
     - run 33
   * - lane ``signoff``
     - PASS, 28 checks
     - PASS, 28 checks
   * - lane setup SS, hold FF (``signoff``)
     - +97.4 ps, +9.9 ps
     - +128.7 ps, +9.4 ps
   * - lane die, cells at synthesis
     - 3,124.1 um2, 8,974
     - 3,124.1 um2, 8,897
   * - top ``signoff``
     - PASS, 29 checks
     - PASS, 29 checks
   * - top func setup SS, hold SS / TT / FF
     - +2.8 ps, +30.7 / +19.5 / +10.2 ps
     - +21.7 ps, +29.8 / +19.2 / +11.5 ps
   * - top shift hold FF
     - +4.7 ps
     - +11.5 ps
   * - flat func hold SS / TT / FF
     - +9.1 / +5.5 / +0.9 ps
     - +11.4 / +8.6 / +3.6 ps
   * - ``core_clk`` skew across the hierarchy (limit 100 ps)
     - 106.3 ps
     - 123.0 ps
   * - top power at the workload, IR drop (estimates)
     - 155.4 mW, 1.83%
     - 155.4 mW, 1.83%

The worst top setup path runs from ``u_port0.u_input0.overflow_valid_q`` to
``u_port0.u_write.owned_n_q[49]``; the worst hold is at a register-file pin
(``u_port0.u_buffer_high.u_macro``, an estimate). The skew's latest sink is
``u_lane6/u_buffer_low.u_macro/rclk`` and its earliest
``u_port2.u_records1.payload_n_q[120]``. Gray buses, SLVT share (3.3%),
lane utilization (54.4% placed, 59.4% final), scan hops, scan shift of the
final netlists (8 chains of 3,386 to 3,395 flops), the four-state check and
the hand-off views pass. The mean arrivals at the top's registers (flow's
extraction) are ``core_clk`` 366.1 / 269.7 / 215.8 ps and ``ring_clk``
481.7 / 360.9 / 295.0 ps at SS / TT / FF.

What failed or went unchecked
-----------------------------

- ``scripts/clock_tree.tcl``: ``core_clk`` skew 123.0 ps against 100 ps,
  worse than run 32. The pending row ``clock_tree`` carries it.
- ``scripts/idle_power.tcl`` stopped in its whole-block part on the first
  pass, reading the top's func SDC: ``phy1_data[28] already has an input
  delay with a reference pin, which OpenSTA can't replace or unset``. It ran
  beside ``make handoff``. Run again alone (``make own-power``) it passed:
  whole block idle 10.4% of full load (5.562 of 53.481 mW), lane 14.3%
  (0.467 of 3.266 mW), estimates. The cause of the first stop was not found;
  it is listed as a weakness of the script.
- The ``signoff run --release`` runs were not repeated, and ``make signoff``
  did not run as one command.
- The lane bench's short-reset cases were built around the derived bound of
  the flush (at most 10 ``rx_clk`` cycles after ``core_rst_n`` rises); a
  trace of the lane bench on ``318d20a`` read 17.1 to 20.0 ns from the rise
  to the end of the flush, and the bound itself is not asserted in a bench.
