Silkmoth-PCS interface specification
====================================

This note gives what is seen at the pins and registers of ``pcs_top`` and
``pcs_lane``, fully enough to verify the block from. The line format, packet
format and unit behaviour are in the Silkmoth-PCS specification. All resets
are active low and asynchronous at the pins. Every synchronous interface
samples on the rising edge of its clock.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``phy<k>_data``, k = 0 to 7
     - in
     - 32
     - ``rx_clk<k>``
     - PHY word of lane k, bit 0 first on the line
   * - ``phy<k>_los``
     - in
     - 1
     - ``rx_clk<k>``
     - loss of signal of lane k
   * - ``rx_clk<k>``
     - in
     - 1
     -
     - recovered clock of lane k, 322.27 MHz
   * - ``rx_rst<k>_n``
     - in
     - 1
     - async
     - reset of lane k's rx domain
   * - ``sw<p>_valid``, p = 0 to 3
     - out
     - 1
     - ``core_clk``
     - word valid
   * - ``sw<p>_data``
     - out
     - 128
     - ``core_clk``
     - packet word, first packet word in ``[31:0]``
   * - ``sw<p>_sop``
     - out
     - 1
     - ``core_clk``
     - first word of a packet
   * - ``sw<p>_eop``
     - out
     - 1
     - ``core_clk``
     - last word of a packet
   * - ``sw<p>_dwords``
     - out
     - 2
     - ``core_clk``
     - valid 32-bit words minus one, on the last word; 3 otherwise
   * - ``sw<p>_ready``
     - in
     - 1
     - ``core_clk``
     - switch takes the word
   * - ``reg_req_valid``
     - in
     - 1
     - ``ring_clk``
     - host request
   * - ``reg_req_ready``
     - out
     - 1
     - ``ring_clk``
     - master takes the request
   * - ``reg_req_write``
     - in
     - 1
     - ``ring_clk``
     - 1 write, 0 read
   * - ``reg_req_addr``
     - in
     - 16
     - ``ring_clk``
     - ``[15:12]`` target (lane 0 to 7, top 8), ``[11:0]`` byte address;
       ``[1:0]`` are ignored, since every register is a 32-bit word
   * - ``reg_req_wdata``
     - in
     - 32
     - ``ring_clk``
     - write data
   * - ``reg_rsp_valid``
     - out
     - 1
     - ``ring_clk``
     - response, one cycle
   * - ``reg_rsp_rdata``
     - out
     - 32
     - ``ring_clk``
     - read data, zero for writes and errors
   * - ``reg_rsp_error``
     - out
     - 1
     - ``ring_clk``
     - no such register, domain in reset, or time-out
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock, 1.03125 GHz, and its reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - ring clock, 100 MHz, and its reset
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_clk``
     - scan chains

Switch port protocol
~~~~~~~~~~~~~~~~~~~~

- A word moves at a rising edge of ``core_clk`` where ``sw<p>_valid`` and
  ``sw<p>_ready`` are both high.
- While ``sw<p>_valid`` is high and the word has not moved, data and flags hold.
  While ``sw<p>_valid`` is low, ``sw<p>_data`` may change, and the flags hold.
- A packet's words are contiguous on its port, ``sw<p>_sop`` on the first and
  ``sw<p>_eop`` on the last (both on a one-word packet).
- Only complete packets are sent. No packet is sent twice, and a packet is
  sent exactly as received at the lane, the header word included.
- Unbonded, each channel's packets leave in their order of arrival. Between
  the two channels the order is free.
- Bonded, packets leave in the order the far end sent them, as set by the
  alternation and markers. Lost or dropped packets leave gaps, never a
  reordering. Packets discarded by a resynchronization are not sent. Which
  packets a resynchronization discards, and which it leaves to be sent, is
  given in the specification (Merge, bonded).
- ``sw<p>_valid`` is low from the first ``core_clk`` edge after ``core_rst_n``
  falls until the reset ends.

Host port protocol
~~~~~~~~~~~~~~~~~~

- A request moves at a rising edge of ``ring_clk`` where ``reg_req_valid`` and
  ``reg_req_ready`` are both high.
- ``reg_req_ready`` is low from that edge until the cycle after the response,
  so one request is outstanding at a time. It is low while ``ring_rst_n`` is
  asserted.
- The response is one cycle of ``reg_rsp_valid``, with ``reg_rsp_rdata`` and
  ``reg_rsp_error``. There is no backpressure on it.
- An address that names no register, a domain in reset, or a domain that gives
  no acknowledge within 64 ring cycles gets ``reg_rsp_error`` = 1. The ring
  master also answers with an error after 1,024 cycles.
- ``ring_rst_n`` alone loses an access in flight without a response.
- The two low address bits are ignored.

Lane ports
----------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``phy_data``
     - in
     - 32
     - ``rx_clk``
     - PHY word
   * - ``phy_los``
     - in
     - 1
     - ``rx_clk``
     - loss of signal
   * - ``rx_clk``, ``rx_rst_n``
     - in
     - 1
     -
     - recovered clock and rx reset
   * - ``out_valid``
     - out
     - 1
     - ``core_clk``
     - output word valid; no backpressure
   * - ``out_data``
     - out
     - 128
     - ``core_clk``
     - packet word; marker sequence number in ``[7:0]`` of a marker word
   * - ``out_sop``, ``out_eop``
     - out
     - 1
     - ``core_clk``
     - first and last word of a packet
   * - ``out_dwords``
     - out
     - 2
     - ``core_clk``
     - valid 32-bit words minus one on the last word
   * - ``out_abort``
     - out
     - 1
     - ``core_clk``
     - stream break: ends the open packet, if any, unsent
   * - ``out_marker``
     - out
     - 1
     - ``core_clk``
     - alignment marker word
   * - ``stat_lock``
     - out
     - 1
     - ``core_clk``
     - block lock, synchronized
   * - ``stat_hi_ber``
     - out
     - 1
     - ``core_clk``
     - high error rate, synchronized
   * - ``stat_idle``
     - out
     - 1
     - ``core_clk``
     - lane idle and its core tree gated
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - free-running core clock and core reset
   * - ``ring_clk``, ``ring_rst_n``
     - in
     - 1
     -
     - free-running ring clock and ring reset
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - test controls
   * - ``lane_id``
     - in
     - 3
     - static
     - ring target number of this lane
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 16
     - ``ring_clk``
     - ring from the west
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 16
     - ``ring_clk``
     - ring to the east
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - ``scan_clk``
     - scan chains

A lane output word carries exactly one of: a packet word (``out_sop``,
``out_eop`` or neither), a marker (``out_marker``), or a stream break
(``out_abort``). Marker and stream-break words carry no packet data. Their
``out_data`` bits are zero, apart from the marker's sequence number in
``[7:0]``.

Registers
---------

All registers are 32 bits wide. Bits not listed read as zero. Counters are 16
bits, saturate at 0xFFFF, and are cleared by a write of any value. A write to a
read-only register is ignored and answered without error.

Lane registers (target 0 to 7)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Addresses ``0x000`` to ``0x0FF`` are in the lane's rx domain, and ``0x100`` to
``0x1FF`` in its core domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x000``
     - ``RX_STATUS``
     - RO
     - 0
     - ``[0]`` lock, ``[1]`` hi_ber, ``[2]`` loss of signal
   * - ``0x004``
     - ``BER_WINDOW``
     - RW
     - 40288
     - ``[15:0]`` BER window in ``rx_clk`` cycles; 0 acts as 1
   * - ``0x008``
     - ``LOCK_LOSS_COUNT``
     - counter
     - 0
     - changes from locked to not locked; a loss of signal while not locked
       is not counted
   * - ``0x00C``
     - ``HEADER_ERROR_COUNT``
     - counter
     - 0
     - invalid sync headers while locked
   * - ``0x010``
     - ``IDLE_DROP_COUNT``
     - counter
     - 0
     - idle blocks dropped at the high watermark
   * - ``0x014``
     - ``HI_BER_COUNT``
     - counter
     - 0
     - rises of hi_ber
   * - ``0x100``
     - ``CORE_STATUS``
     - RO
     - 0
     - ``[1:0]`` delineation (0 Hunt, 1 Presync, 2 Sync), ``[2]`` idle,
       ``[3]`` lock, ``[4]`` hi_ber, ``[6:5]`` read state (0 Wait, 1 Run,
       2 Drain)
   * - ``0x104``
     - ``PACKET_COUNT``
     - counter
     - 0
     - packets sent to the top (last words)
   * - ``0x108``
     - ``HEC_ERROR_COUNT``
     - counter
     - 0
     - bad headers at a predicted place
   * - ``0x10C``
     - ``ABORT_COUNT``
     - counter
     - 0
     - stream-break words sent
   * - ``0x110``
     - ``IDLE_INSERT_COUNT``
     - counter
     - 0
     - idle blocks inserted at the low watermark
   * - ``0x114``
     - ``MARKER_COUNT``
     - counter
     - 0
     - marker words sent
   * - ``0x118``
     - ``LANE_ID``
     - RO
     - strap
     - ``[2:0]`` ``lane_id``

Top registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~

All are in the top's core domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - ``0x000``
     - ``BOND``
     - RW
     - 0
     - ``[p]`` port p bonded
   * - ``0x004``
     - ``MARKER_TIMEOUT``
     - RW
     - 256
     - ``[15:0]`` longest marker wait in core cycles
   * - ``0x010 + 16p``
     - ``PORT_STATUS``
     - RO
     - 0
     - ``[0]`` bonded in effect, ``[1]`` discarding until a marker pair,
       ``[2]`` branch gated
   * - ``0x014 + 16p``
     - ``DROP_COUNT``
     - counter
     - 0
     - packets dropped for lack of chunks or records
   * - ``0x018 + 16p``
     - ``RESYNC_COUNT``
     - counter
     - 0
     - resynchronizations of a bonded port
   * - ``0x01C + 16p``
     - ``PORT_PACKET_COUNT``
     - counter
     - 0
     - packets sent to the switch

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - counter event in the cycle of a clearing write
     - the clear wins, the event is not counted
   * - register write while traffic runs
     - takes effect at the next cycle of the register's domain; ``BOND``
       after the packet in progress on that port
   * - both channels of a port finish a word in the same cycle
     - both are written; the order of the two writes is free
   * - both channels of an unbonded port hold complete packets
     - taken in turn; the order between channels is free
   * - a chunk freed by the reader and one taken by the writer in one cycle
     - both take effect
   * - a host request while ``ring_rst_n`` is asserted
     - not taken (``reg_req_ready`` low)
   * - an access to a lane or top domain in the first cycles after its
       reset ends
     - a response always comes; error or performed is free until the node
       has seen the release, at most four ring cycles plus two cycles of the
       domain's clock after it
   * - an access that timed out in a node whose domain later acknowledges
     - the late access is still carried out in the domain; until then, or
       until that domain or the ring is reset, every access to the same node
       is answered with an error, because the node's address and data lines
       are shared between its domains and must hold. A ring reset ends the
       wait, and the held access is carried out only if its domain took it
       before the reset, so a write that it had not taken is lost. A request
       already inside the synchronizer of a stopped domain is still taken when
       that clock returns, with the direction, address and data that the node
       holds by then, which after a ring reset can belong to a later access
   * - a host request in the first cycle after ``ring_rst_n`` ends
     - ``reg_req_ready`` rises within three ring cycles of the release;
       the request is then taken and performed

Reset values of outputs
-----------------------

.. list-table::
   :header-rows: 1

   * - output
     - during and after reset
   * - ``sw<p>_valid``, and a lane's ``out_valid``
     - 0 from the first ``core_clk`` edge after ``core_rst_n`` falls until the
       reset ends
   * - ``reg_req_ready``
     - 0 while ``ring_rst_n`` is asserted, 1 after, until a request
   * - ``reg_rsp_valid``
     - 0 while ``ring_rst_n`` is asserted
   * - ``scan_out``
     - functional mode: don't care

``scan_clk`` must be held low or running in functional mode.
