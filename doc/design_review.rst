Design review
=============

The plan was reviewed before design work by reviewers who read only the
requirements and the plan. Each finding below was checked against the plan,
and the fix is part of the specification. A second round of cases, also found
by reading, is entered in the second table. Run names refer to the runs of the
top testbench (``tb/pcs_top_tb.sv``) unless a file is named.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A lane unplugged at power-on has its rx tree gated, so synchronous
       resets never act and the core reads never-written entries. A core
       reset during idle leaves the rx write pointer stale.
     - high
     - Every idle gate is held open while its domain is in reset and for 16
       cycles after. The PHY keeps ``rx_clk`` running.
     - run ``idle`` (reset with loss of signal on some lanes, then plug in);
       four-state reset check
   * - R2
     - The only flop that samples ``phy_los`` sits behind the gate it
       closes, so a lane never wakes.
     - high
     - Loss of signal, gate enables and ``stat_idle`` are sampled on
       ungated root branches.
     - run ``idle`` (entry and exit on every lane, traffic after wake-up)
   * - R3
     - A cable pulled mid-packet leaves lock at 1, the packet is never
       aborted and idle is never reached.
     - high
     - Loss of signal forces lock loss and writes a link-down entry. The
       core aborts the packet, drains to empty, then gates.
     - run ``errors`` (loss of signal at random points in a packet)
   * - R4
     - An access to a gated or reset domain never gets an acknowledge, so
       the ring hangs.
     - high
     - Register endpoints sit on ungated branches, and a counter clear
       opens a lane's gate for one cycle. The node answers with an error at
       once for a domain in reset and after 64 cycles.
     - runs ``idle`` and ``resets`` (accesses to idle and resetting domains,
       and in the first cycle after each reset)
   * - R5
     - A marker carried only in a header word was lost with a dropped
       packet, and a dropped packet broke the alternation.
     - high
     - Per-channel record queues with packet, dropped and marker records.
       Bounded marker wait. Resynchronization on every break.
     - Murphi model of the merge (``make model``); run ``bonded``
   * - R6
     - Two LEN 0 packets on both lanes give four writes in two cycles into
       one write port.
     - high
     - Write arbiter with a two-word queue per channel.
     - run ``short``
   * - R7
     - Fixed regions per channel hold three maximum packets each.
     - medium
     - Shared pool, superseded by the chunked buffer of case S1.
     - run ``drain`` (seven maximum packets held, the eighth dropped)
   * - R8
     - The scan clock multiplexer switched on ``scan_en`` with both clocks
       running, so pulses could be cut, and capture had no controlled
       pulses.
     - medium
     - A clock controller per domain root: glitch-free switch and two
       functional pulses per capture.
     - ``tb/pcs_clock_ctrl_tb.sv``; lane bench run ``testmode``; scan
       shift simulation (``scripts/scan_shift.py``)
   * - R9
     - The core clock budgets were nominal, so with 5% OCV insertion
       reached about 625 ps and skew about 119 ps.
     - high
     - Nominal budgets of 560 and 50 ps (core), 250 and 40 ps (rx). Own
       scripts report derated figures with common-path credit.
     - own clock script on the final databases of both levels
       (``scripts/clock_tree.tcl``, run 36): core clock insertion 417.7 ps
       and skew 95.0 ps with OCV and CRPR, rx clocks 242.1 ps and
       60.0 ps, within the limits
   * - R10
     - PHY data holds 0.20 ns at the pin but the input registers are clocked
       up to 350 ps later.
     - high
     - rx insertion planned at 250 ps and about 80 ps of delay cells on each
       PHY input, timed at the pin at SS and FF.
     - signoff timing at both levels, where the lane passes (run 06) and the
       top's PHY input paths meet setup and hold in func mode (run 10); flat
       timing across the hierarchy (``scripts/flat_timing.tcl``, run 10)
       meets setup in both modes
   * - R11
     - At 100 ppm a lane slips one block in 64 us, so compensation never
       runs in a short test.
     - medium
     - A run with rx clocks at +0.5% and -0.5%. The workload fails itself on
       a lost packet.
     - runs ``ppm`` and ``workload``

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Fixed 17-word slots: a channel of maximum packets and one of LEN 0
       packets, switch always ready, run out of slots while most words are
       unused, so short packets are dropped at line rate.
     - high
     - The staging memory is 64 linked chunks of two words. A packet
       reserves ``ceil(words / 2)`` chunks at its header, so seven maximum
       packets still fit and a short packet takes one chunk.
     - run ``short``; run ``drain``
   * - S2
     - Bonded: a damaged header makes the lane hunt silently, so packets
       are lost without a record and the reader reorders. A lost marker is
       paired with the next one.
     - high
     - Every return to Hunt from Sync sends a stream-break word that makes a
       bonded port resynchronize. Markers carry a sequence number that must
       match, a marker facing a non-marker is a misalignment, and the marker
       wait is 256 cycles, far below any marker period.
     - run ``bonded``; Murphi model (damaged-marker case)
   * - S3
     - A reset of one side of an idle lane is missed by the gated other side,
       so stale blocks are replayed after replug.
     - high
     - The core side sees an rx reset through a synchronizer on its ungated
       branch and holds its gate open while that reset is asserted and for
       16 cycles after. A core reset starts a flush handshake that holds
       both gates open until both pointers are back at 0 and neither has
       jumped while the other side used it (specification, Buffer flush).
     - run ``idle`` (rx reset and core reset while unplugged); lane bench
       run ``resets`` at the shortest holds, three ``core_clk`` cycles at
       four phases of ``rx_clk`` (``core_reset_idle``, and in traffic
       ``core_reset_short``), six ``rx_clk`` cycles (``rx_reset_short``)
       and three ``ring_clk`` cycles (``core_reset_short`` in traffic,
       ``rx_reset_short`` idle); top bench runs ``resets`` and ``idle``
   * - S2b
     - A stream break or lost record leaves a marker recorded before it in
       the queue, so the resynchronization ends at once on a stale pair and
       packets are reordered (found by the Murphi model and by run
       ``short``).
     - high
     - A break, abort word or lost record flushes the records that its
       channel holds at that moment.
     - run ``short``; Murphi variant ``no_flush_on_break``
   * - S4
     - The all-zero word is a good header with plain CRC-8, so zero payload
       becomes false packets after a return to Hunt.
     - high
     - The HEC is the CRC-8 remainder XORed with 0x55, in the far end, the
       RTL and the reference model.
     - run ``errors`` (zero payload); ``model/test_pcs_model.py``
   * - S5
     - A port's branch can stop while ``sw<p>_valid`` is high, so the switch
       takes one word many times.
     - high
     - A port is gated only when its write queues, record queues, prefetch,
       skid and output registers are also empty.
     - run ``idle`` (unplug both lanes with ready low and a word valid)
   * - S6
     - Cascaded clock controllers: the top's controller passes two pulses,
       which the lane's controller uses up, so lane flops get no launch and
       capture pair.
     - high
     - The lanes' clock pins are fed from the free-running clock ahead of
       the top's controller, and each lane controller makes its own pulses
       from the same ``scan_en``.
     - ``tb/pcs_clock_ctrl_tb.sv`` (one controller); lane bench run
       ``testmode`` (two pulses at the lane); capture through both levels
       with the trunk delay between them (``scripts/capture_check.sh``)

Third round
-----------

A later reading of the staging buffer, the bonded merge, the idle resets and
the clock controllers found three more faults. Each has a directed test that
was run on the RTL before the change.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - A bonded port with LEN 0 packets, two per block on each channel, and
       one channel eight blocks behind needs 17 records on the leading
       channel while the merge waits. The 16-record queue refused the 17th
       header and the port resynchronized, and in discard the overflow
       removed the marker before its pair arrived. LEN 1 packets overflowed
       at the full 16-block skew.
     - high
     - The record queue holds 34 records, one marker, two per block of skew
       and one open record at the specified 16 blocks.
     - ``tb/pcs_port_tb.sv`` (``scripts/port_check.sh``), bonded LEN 0 and
       LEN 1 at 15 and 16 blocks of skew on either channel: 8 cases fail on
       the 16-record queue and pass; run ``skew_bonded``
   * - T2
     - Each clock controller synchronizes the fall of ``scan_en`` on its own
       clock, and a lane's controller sees ``core_clk`` one trunk delay
       after the top's. For a fall inside that window the lane pulses one
       cycle before the top.
     - high (test only)
     - The specification states the offset and the capture masking that
       test generation needs (Capture across the levels), and no longer
       says that all controllers of a domain pulse on the same edges.
     - ``scripts/capture_check.sh``: both levels' controllers with the
       routed trunk delay between them, 32 and 64 phases of the fall
   * - T3
     - Both lanes of a port send packet, packet, released marker and a
       stream break in four cycles. The channel that lost the write port
       overwrote its queue, so the packet's last word and the marker merged
       into one word, and unbonded a complete packet was lost uncounted.
     - medium
     - The overflow word loads only when it is free. A word that meets both
       queue words held takes the input word's place, which only happens to
       a released marker ahead of a break that empties the records anyway.
     - ``tb/pcs_port_tb.sv``, P, P, M, B on both channels in both grant
       phases and 250 burst patterns: 8 cases fail before the change and
       pass; run ``break_queue``
