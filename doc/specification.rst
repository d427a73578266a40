Silkmoth-PCS specification
==========================

Silkmoth-PCS is the receive transport PCS of a four-port controller. Eight
lanes of 10.3125 Gb/s arrive from the PHYs as 32-bit words on their recovered
clocks. Each lane finds the 66-bit block boundary, descrambles, moves blocks
across to the core clock through an elastic buffer and cuts the byte stream
into tunnel packets. The top deskews and merges the two channels of each port,
stages complete packets and hands them to the switch on four 128-bit
valid/ready ports. Ports and registers are listed in the interface
specification (Silkmoth-PCS interface specification). The reference for the
64b/66b sync header, block lock, the self-synchronizing scrambler and the
error-rate monitor is "10G Ethernet MAC explained: framing, PCS and PMA",
sections on 64b/66b encoding, block synchronization, scrambling and BER
monitoring.

Levels and hierarchy
--------------------

The design is built in two levels.

- ``pcs_lane`` is the lane partition. It is hardened once and placed eight
  times as ``u_lane0`` to ``u_lane7``.
- ``pcs_top`` holds the eight lanes, the four ports (``u_port0`` to
  ``u_port3``), the register ring master and the clock roots of the top.

Port ``p`` is fed by lane ``2p`` (channel 0) and lane ``2p+1`` (channel 1).

Rates
-----

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - line rate
     - 10.3125 Gb/s, 156.25 M blocks/s per lane
   * - ``rx_clk``
     - 322.27 MHz (line rate / 32), timed at +100 ppm: 3102.7 ps
   * - ``core_clk``
     - 1.03125 GHz (line rate / 10): 969.7 ps
   * - blocks per core cycle
     - 5 blocks in 33 cycles per lane, one every 6.6 cycles
   * - ``ring_clk``, ``scan_clk``
     - 100 MHz
   * - lane payload
     - 10 Gb/s, 64 bits every 6.6 core cycles
   * - port output
     - 128 bits per core cycle, 132 Gb/s, 6.6 times the bonded payload

Line format
-----------

Bit order
~~~~~~~~~

``phy_data[0]`` is the earliest bit of each 32-bit PHY word. The line carries
66-bit blocks back to back. Bits are numbered in order of arrival. A block is a
two-bit sync header (``h0`` first, then ``h1``) followed by 64 payload bits
``payload[0]`` to ``payload[63]``.

- ``h0 = 0, h1 = 1`` marks a data block.
- ``h0 = 1, h1 = 0`` marks a control block.
- ``00`` and ``11`` are invalid headers.

Where a sync header is stored as a two-bit field it is written ``{h1, h0}``, so
a data block reads ``2'b10`` and a control block ``2'b01``.

Scrambler
~~~~~~~~~

The 64 payload bits of every block are scrambled by the self-synchronizing
scrambler 1 + x^39 + x^58. The sync header is not scrambled. With ``s[i]`` the
scrambled payload bits in order of arrival across all blocks, the descrambled
bit is

``d[i] = s[i] xor s[i-39] xor s[i-58]``

The descrambler needs 58 bits of history, so the first block after lock is
already correct when it is preceded by at least one full block.

Block types
~~~~~~~~~~~

After descrambling, payload byte ``k`` is ``payload[8k+7:8k]``. A data block
carries eight packet-stream bytes, as two 32-bit word slots: slot 0 is
``payload[31:0]`` and slot 1 is ``payload[63:32]``. A control block carries no
packet bytes. Its block type is byte 0.

.. list-table::
   :header-rows: 1

   * - block
     - header
     - content
     - handling
   * - data
     - ``01`` (h0 = 0)
     - two packet words
     - passed to delineation
   * - idle
     - ``10``
     - type ``0x1E``, bytes 1 to 7 zero
     - clock compensation; may be dropped or inserted
   * - alignment marker
     - ``10``
     - type ``0x4B``, byte 1 the marker sequence number, bytes 2 to 7 zero
     - flagged, passed to the top as a marker, not as data
   * - other control
     - ``10``
     - any other content
     - ignored; no packet bytes
   * - header error
     - ``00`` or ``11``
     - any
     - counted; the packet stream is broken (see Packet delineation)

The far end sends at least one idle block in every 2,048 blocks of a lane, and
in bonded mode sends an alignment marker on both channels of a port in the same
block slot. The marker period is a property of the far end. The sequence
number of the markers counts by one, modulo 256, from one marker to the next.
The marker period is at least 64 blocks, so that at most one marker falls
inside a packet (the lane holds only one, and a second would replace the
first). A marker pair is sent only when channel 0 is next, that is after an even
number of packets since the last pair. Without this duty a marker damaged into
an other control block could reorder one packet (Murphi variant
``odd_periods``).

Tunnel packets
~~~~~~~~~~~~~~

The packet stream of a lane is the sequence of 32-bit words in the data blocks,
slot 0 before slot 1, with control blocks left out. Packets follow each other
in this stream with no gap. A packet is a header word followed by ``LEN``
payload words.

.. list-table::
   :header-rows: 1

   * - header bits
     - field
   * - ``[7:0]``
     - PDF, the packet type
   * - ``[15:8]``
     - HopID
   * - ``[23:16]``
     - LEN, payload length in 32-bit words, 0 to 64
   * - ``[31:24]``
     - HEC

The HEC is the CRC-8 with generator x^8 + x^2 + x + 1 (0x07), initial value
zero, over the bytes PDF, HopID and LEN in that order, each byte taken most
significant bit first, with the remainder XORed with 0x55. The offset makes the
all-zero word an invalid header, so that zero payload is never taken for a
packet boundary. A header is good when its HEC matches and LEN is at most 64.

A header with PDF 0 is a fill header. The far end sends fill headers with LEN
0 when it has nothing to send in the second slot of a data block. Fill packets
keep delineation and are not delivered. The fill word is ``0x55000000``.

A packet with LEN payload words occupies ``ceil((LEN + 1) / 4)`` output words
of 128 bits, at most 17.

Lane receive path (``rx_clk``)
------------------------------

Units are listed in data-flow order.

Input registers
~~~~~~~~~~~~~~~

``phy_data`` and ``phy_los`` are registered on the ungated ``rx_clk`` branch.
PHY words are ignored while ``rx_rst_n`` is asserted.

Bit window
~~~~~~~~~~

The window holds the newest 155 bits. The newest 97 (the new word and the 65
bits before it) make every 66-bit block that ends in the newest word visible.
The 58 bits before those are the descrambler's history, so the block taken in
the cycle of lock is already descrambled correctly and the descrambler keeps
no state of its own.

Lock search
~~~~~~~~~~~

``LOCK_OFFSETS`` candidate engines each follow one header offset modulo 66.
The RTL parameter ranges from 33 to 66, and the built lane uses 66. A 32-bit
step splits the 66 offsets into an even and an odd set of 33, so rotation by
wiring serves 33 or 66 engines. Any value from 33 to 65 builds 33 engines,
which search the even offsets in the first pass and the odd offsets, one bit
later, in the second. An engine
counts consecutive valid sync headers at its offset, and is cleared by an
invalid one. The first engine to reach 64 wins. A 66-way priority select picks
the lowest-numbered winning offset, and the aligner takes it in the same
cycle. With fewer engines than 66, the offsets are searched in
two passes of 64 headers each, so lock takes about 0.42 us at 66 engines
and up to about 0.84 us at 33.

At 66 engines, lock rises at the 130th to 137th ``rx_clk`` edge after the
first edge that samples ``phy_los`` low, and ``stat_lock`` follows within
three ``core_clk`` cycles. Sixty-four blocks fill 132 words, and the lock
register adds one edge. A lane whose rx tree was gated takes its first word
two edges after the fall, which gives 134 to 137, and any lane locks sooner
when bits received before the fall happen to carry valid headers at the
block offset. The edge that samples the next rise of ``phy_los`` can still
take the lock, so a window of n cycles between the fall and the rise at the
pin completes a lock when the count is n or less.

Engines are held in a frame relative to the newest word, so that each engine
always reads fixed window bits and the whole set rotates by 32 positions each
cycle by wiring alone.

Lock is lost when 16 invalid headers are seen within a window of 64 headers.
The windows are consecutive groups of 64 headers counted from lock, not a
sliding window, so a continuous burst of invalid headers adds 16 to 31 to
``HEADER_ERROR_COUNT`` before lock falls, depending on where it meets a
window boundary. The search then restarts. ``phy_los`` forces lock loss at
once and holds the search until it falls. A block that ends in a word
received with ``phy_los`` never completes a lock, even when its sync header
arrived before the loss.

Aligner
~~~~~~~

A 66-bit barrel shift takes each locked block from the window, about one block
every 2.06 cycles.

Descrambler
~~~~~~~~~~~

Self-synchronizing, 1 + x^39 + x^58, over the 64 payload bits, as above.

Error-rate monitor
~~~~~~~~~~~~~~~~~~

While locked, 16 invalid headers within the BER window raise ``hi_ber``. A
window with fewer than 16 clears it, and so does lock loss. The window length
is the ``BER_WINDOW`` register in ``rx_clk`` cycles, 40,288 at reset (125 us),
so that tests can shorten it. ``hi_ber`` is reported in the status and
counted. It does not change the data path. The invalid header that loses
lock still counts here, so a burst that loses lock with its 16 invalid
headers inside one BER window raises ``hi_ber`` for one ``rx_clk`` cycle,
and ``HI_BER_COUNT`` counts it.

Block classifier
~~~~~~~~~~~~~~~~

Each locked block is classified as data, idle, marker, other control or
header error (table above).

Elastic buffer write
~~~~~~~~~~~~~~~~~~~~

Every classified block is written as one entry into two ``fakeregfile_32x46``
side by side (92 bits), except as follows.

- An idle block that arrives while the fill, as seen by the write side, is at
  or above the high watermark is dropped and counted.
- Other control blocks are written, so that the block rate into the core side
  stays the line rate; the core side passes them over.

.. list-table:: Buffer entry
   :header-rows: 1

   * - bits
     - field
   * - ``[63:0]``
     - descrambled payload
   * - ``[65:64]``
     - sync header ``{h1, h0}``
   * - ``[66]``
     - alignment marker
   * - ``[67]``
     - idle block
   * - ``[68]``
     - header error
   * - ``[69]``
     - link down
   * - ``[91:70]``
     - zero

Bits ``[45:0]`` go to the first macro and ``[91:46]`` to the second.

The buffer has 32 entries. Pointers are 6 bits (five address bits and a wrap
bit) and cross in Gray code through two-stage synchronizers.

Buffer flush
~~~~~~~~~~~~

A core reset empties the buffer while the lane keeps lock. The core side
toggles a flush request while its reset is asserted. Once the write side sees
the request, it opens its gate, holds its write pointer at 0 and writes
nothing. It ends the flush, and returns the request as done, once the pointer
has been held on three gated edges and the core side's read pointer has
arrived as 0. The core side keeps the Gray copy of its read pointer until the
write side has seen the request, then clears it, and takes the write pointer
only after the done. Neither pointer therefore changes by more than one step
while the other side uses it.

The last flush that a core reset causes ends at most 10 ``rx_clk`` cycles
(31 ns, five blocks) after ``core_rst_n`` rises at its pin. The first block
written after it is the first block that the core side takes, and delineation
hunts afresh from there. Blocks discarded by a flush are not idle drops. An rx
reset clears the done, so its release may run one more flush, which ends long
before lock. The flush needs the lane's rx clock, so while that clock is
stopped the core side waits with its gate open and the lane sends nothing.

Loss of signal and lock loss
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every change from locked to not locked, including the one forced by
``phy_los``, writes one link-down entry. The core side then aborts the packet
in progress and reads the buffer to empty. Nothing is written while not
locked. The lock search restarts when ``phy_los`` falls. A loss of signal that
finds the lane not locked, such as a second window before lock has returned,
writes no link-down entry and is not counted.

Lane core path (``core_clk``)
-----------------------------

Elastic buffer read
~~~~~~~~~~~~~~~~~~~

Reads are paced at the local block rate: five read slots in every 33 cycles,
at cycles 0, 7, 13, 20 and 26 of a 33-cycle count. The read side has three
states.

- Wait: no reads until the fill reaches the start level of 16.
- Run: in each read slot, one entry is read, unless the fill is at or below
  the low watermark, when the slot yields an inserted idle block instead
  (counted).
- Drain: after a link-down entry is read, once loss of signal is seen
  (synchronized) in Wait or Run, or once lock loss is seen in Run, every read
  slot reads one entry until the buffer is empty, then the side returns to
  Wait. Loss of signal and lock loss must start Drain by themselves, because a
  side in Wait below the start level, or in Run at the low watermark, would
  otherwise never reach the link-down entry, and the open packet would wait
  for the next lock.

Watermarks
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - entries
   * - low watermark (read side inserts an idle)
     - 8
   * - start level (read side leaves Wait)
     - 16
   * - high watermark (write side drops an idle)
     - 24
   * - depth
     - 32

The fill that each side sees lags the true fill by the synchronizer, at most
two entries written or read in flight plus one in each synchronizer. The two
clocks differ by at most 200 ppm, so the fill drifts by at most one entry in
5,000 blocks. Since the far end sends an idle block at least once in 2,048
blocks, one drop or insertion in 2,048 blocks outruns the drift 2.4 times.
The buffer starts at 16, so it can drift by 8 either way before a watermark
acts, and by 16 before it overflows or runs dry. Hence a margin of 8 entries
remains above the high watermark and below the low one, against at most 3 of
lag.

Block decode
~~~~~~~~~~~~

A data block gives two words. An idle, marker or other control block gives
none. A marker block is passed to the output as a marker word. A header-error
or link-down entry breaks the stream.

Packet delineation
~~~~~~~~~~~~~~~~~~

Delineation works as HEC cell delineation, on 32-bit words.

- Hunt: every word is tried as a header. The first good header enters
  Presync, and its LEN predicts the next header.
- Presync: the word at the predicted place is checked. A good header enters
  Sync, and that packet is the first one delivered. A bad one returns to Hunt
  (counted as a HEC error).
- Sync: each packet is delivered. A bad header at a predicted place returns to
  Hunt and is counted as a HEC error.

Markers are passed only while delineation is in Sync, since packets lost
silently in Hunt or Presync would otherwise break the alternation after a
marker pair. A marker that arrives while a packet is open is held and sent
after that packet's last word, and a stream break drops a held marker. When
the last word is in slot 1, the marker is sent one cycle after the block, so
an rx reset seen in that cycle still drops it.

A header-error or link-down entry returns delineation to Hunt. When a packet is
open, any return to Hunt aborts it. Every return to Hunt from Sync sends a
stream-break word to the top (``out_abort`` with ``out_valid``), whether or not
a packet was open, so that the top of a bonded port knows that packets may
have been lost.

The boundary stage picks the header word at the pointer, checks its HEC and
advances the next-boundary pointer in one core cycle, for both word slots of
a block (a LEN 0 header in slot 0 puts the next header in slot 1). The HECs of
both slots are computed a stage earlier.

Packing
~~~~~~~

Packet words are packed into 128-bit output words, four packet words each, the
header in bits ``[31:0]`` of the first word, payload word 0 in ``[63:32]`` and
so on. The last word carries ``out_eop`` and ``out_dwords``, the number of
valid 32-bit words minus one, and other packet words carry 3. Marker and
stream-break words carry 0. Unused words of the last output word are zero. A
packet cut by lock loss, a header error, a return to Hunt or a reset ends with
an ``out_abort`` word. Every rx reset seen on the core side sends exactly one
stream-break word, with or without an open packet, unless the core side
already sees it when it leaves its own reset. That covers power-up and an rx
reset asserted around the release of a core reset. A core reset alone sends
none.

Output
~~~~~~

The lane output has no backpressure. At most two output words leave per
block, so a two-word queue ahead of the output registers keeps the rate at one
word per cycle. Output signals come from registers at the north pins.

Top (``core_clk``)
------------------

Input registers
~~~~~~~~~~~~~~~

Each lane's output and status are registered in the band above the lane.

Staging buffer
~~~~~~~~~~~~~~

Each port has two ``fakeregfile_128x64`` side by side, one 128-bit by 128-word
memory with one write and one read port. The memory is cut into 64 chunks of
two words. Chunks are linked into packets. A 64-bit map marks the free chunks,
and a table of 64 six-bit links in flops gives the next chunk of each.

- At a header, a packet reserves ``ceil(words / 2)`` chunks against a credit
  count of free chunks. A packet that finds too little credit is dropped whole,
  counted, and leaves a dropped record. A maximum packet takes nine chunks, so
  seven maximum packets fit, and short packets take one chunk each.
- Words are written as they arrive. Chunks are taken from the free map one at
  a time as needed.
- A packet becomes readable once its last word is written (store and
  forward).
- An aborted packet returns its chunks and credit, and leaves no record. In
  bonded mode it causes a resynchronization (below).

The two channels reach the single write port through an arbiter with a
two-word queue per channel, since both lanes can finish a word in the same
cycle and neither can be stalled. The two words are the input register, which
takes the lane word in every cycle with no logic in front, and one overflow
word. A channel that holds two words gets the write port first. Marker and
stream-break words leave the queue without using the write port. A lane sends
at most two packet words per block, so two words per channel suffice for
packet words and a released marker.

An rx reset can add a stream-break word right after a released marker, so
that both lanes send packet, packet, marker and break in four cycles. The
channel that loses the write port then holds a packet word and the marker
when the break arrives. The break then takes the marker's place, and the
marker is dropped. We keep two words rather than add a third, because the
break empties the channel's record queue and would remove the marker's record
in any case. Suppressing the release in the lane would not be enough, since
the reset can be seen in the cycle after the release.

Record queues
~~~~~~~~~~~~~

Each channel has an in-order queue of 34 records in flops.

.. list-table::
   :header-rows: 1

   * - record
     - content
   * - packet
     - first chunk, output words less one (``sw<p>_dwords`` comes from
       LEN of the header word)
   * - dropped
     - a packet that found no credit
   * - marker
     - sequence number

A record that finds its queue full is lost. The packet's chunks are returned,
the loss is counted as a drop, and a bonded port resynchronizes.

The depth covers the largest channel skew of 16 blocks at every packet mix.
The skew is the time by which one channel's blocks reach the top after the
blocks of the same slot on the other channel, so 16 blocks are 105.6 cycles.
The skew includes the two elastic buffers. Both channels come from one far
end at one block rate, so their fills drift together. They differ by at most
9 entries, the 8 between the start level of a lane that has just relocked and
the watermark at which the other is held, and one more that can be written
while the write pointer crosses to the relocked lane's read side. The 34
records therefore cover a skew of 7 blocks (45 ns) between a port's two
lanes at the PHY pins.
A packet record is queued at its header, and a lane sends at most two headers
per block, one in each word slot. While the merge waits for a record of the
lagging channel, the leading channel keeps every record from the block of
that record on, because the merge takes the two channels in turn. That is 17
blocks at a skew of 16, since both slots of a block arrive together, so 34
records. A wait at a marker holds fewer, the marker and 32 records, because
the marker block carries no headers. The chunks of these records fit as well.
A packet reserves at most one chunk per word slot, except that the newest
header can reserve up to eight chunks ahead of its words, so the leading
channel holds at most 42 of the 64 chunks.

Merge, unbonded
~~~~~~~~~~~~~~~

The reader takes complete packets from the two channels in turn, and goes to
the other channel when one has none. Marker and dropped records are removed.

Merge, bonded
~~~~~~~~~~~~~

The far end starts packets on channel 0 and 1 alternately, beginning with
channel 0 after each marker pair, and sends a marker on both channels in the
same block slot. The reader follows the alternation through the records.

- A packet record at the head of the expected channel is delivered, and the
  other channel becomes expected.
- A dropped record takes its turn in the same way, with nothing delivered.
- A marker record at the head of the expected channel waits for a marker
  record at the head of the other channel. A pair with equal sequence numbers
  is removed, and channel 0 becomes expected.
- A marker facing a packet or dropped record, or a pair with different
  sequence numbers, is a misalignment.

A resynchronization discards both channels' records until a marker pair with
equal sequence numbers is at both heads. Of two unequal markers at the heads,
the one behind in sequence (modulo 256) is removed. A stream break, an abort
word or a lost record first empties that channel's record queue, so that a
marker recorded before the break cannot end the resynchronization. A
resynchronization is counted, and is caused by:

- a misalignment,
- a marker wait longer than ``MARKER_TIMEOUT`` cycles (256 at reset, far
  below any marker period and above the largest channel skew of 16 blocks,
  since the wait at a marker lasts only as long as the skew),
- a stream-break or abort word, lock loss or a reset on either channel,
- a lost record,
- setting the port's bonded bit.

A cause that comes while the port is already discarding is not counted again.

A resynchronization discards only the records still queued, and a packet that
the reader has already taken for delivery is still delivered. The reader
takes a complete packet whose turn has come while it holds fewer than two
packets that it has not finished reading, and it reads at most four words
ahead of the switch, the output register included. So with the switch port
stalled, the packet after the held packet counts as taken once it is
complete, and a later break on either channel does not discard it.

Bonded-bit change
~~~~~~~~~~~~~~~~~

A port's bonded bit takes effect after the packet in progress. Complete
packets already recorded are delivered in the old mode first. A port that
becomes bonded then waits for a marker pair as after a resynchronization. A
port that becomes unbonded starts with channel 0.

A change written while an earlier one has not yet taken effect waits for it.
The port completes the earlier change first, then applies the new value in
the same way. Packets recorded between the two changes are therefore
delivered in the intermediate mode. For example, a bonded port that is set
unbonded and then bonded again while its switch port is stalled delivers the
packets that arrived in between as an unbonded port, and only then waits for
a marker pair.

Read side
~~~~~~~~~

The reader reads one word per cycle, follows the chunk links and returns each
chunk to the free map once its second word (or the packet's last word) is read.
A prefetch of two words and a skid register stand between the memory and the
output registers. ``sw<p>_ready`` drives only the select of the output
registers, and the outputs come straight from registers. With ready held high,
a drain runs at one word per cycle with no gap between packets.

Switch ports
~~~~~~~~~~~~

A word moves when ``sw<p>_valid`` and ``sw<p>_ready`` are both high at a rising
edge of ``core_clk``. Once valid is high, the word and its flags hold until it
moves. Words of one packet are contiguous.

Register ring
-------------

The ring master sits in the top on ``ring_clk``. It takes one host request at a
time from the host port and sends it round the ring: ``u_lane0`` to ``u_lane7``,
then the top's own node, then back to the master. The node that owns the
address turns the request into a response. A request that returns unanswered
gets an error response. The master also answers with an error after 1,024
cycles without a response.

Ring words
~~~~~~~~~~

A ring message is four words of 16 bits on consecutive ``ring_clk`` cycles,
with ``ring_*_valid`` high on each.

.. list-table::
   :header-rows: 1

   * - word
     - bits
     - content
   * - 0
     - ``[15:14]``
     - kind: 1 read request, 2 write request, 3 response
   * - 0
     - ``[13]``
     - error (responses)
   * - 0
     - ``[11:8]``
     - target: lane 0 to 7, top 8
   * - 1
     - ``[11:0]``
     - byte address
   * - 2
     - ``[15:0]``
     - data ``[15:0]``: write data, or read data in a response
   * - 3
     - ``[15:0]``
     - data ``[31:16]``

Other bits are zero. A response keeps the request's target and byte address.
A node forwards messages that are not its own with one cycle of delay.

Register access
~~~~~~~~~~~~~~~

Configuration and counters live in the domain that uses them. The register
endpoint and the configuration sit on a branch of the domain's clock that is
never gated. The lane's event counters sit behind the idle gate, since they
change only with traffic. A write that clears a counter opens the gate for one
cycle, so that the clear also takes effect in an idle lane. The ring node reaches them through a four-phase
request and acknowledge handshake across two-stage synchronizers. Address and
data are held while the request is high. The node answers ``reg_rsp_error``
at once when the target domain is in reset, and after 64 ``ring_clk`` cycles
without an acknowledge.

Clocks and clock control
------------------------

Clock controllers
~~~~~~~~~~~~~~~~~

The root of every domain, at both levels, has a clock controller. It is a
glitch-free switch between the functional clock and ``scan_clk``, built from
two clock gates and an OR gate.

- ``test_mode`` at 0: the functional clock passes.
- ``scan_en`` at 1 with ``test_mode`` at 1: ``scan_clk`` passes. ``scan_en``
  changes only while ``scan_clk`` is low.
- ``scan_en`` at 0 with ``test_mode`` at 1: the controller's own two-flop
  synchronizer takes the fall of ``scan_en``, and exactly two functional
  pulses pass (launch and capture), on the third and fourth rising edges of
  the functional clock at the controller after the fall. The clock is then
  held until ``scan_en`` rises.

The first edge after the fall loads the synchronizer's first stage and the
second edge its second stage, which opens the gate for the third edge and,
through one more flop, the fourth. A fall within the first stage's setup and
hold of an edge may be taken on that edge or the next. The second pulse ends
at most four and a half periods after the fall, so a capture needs
``scan_en`` low for at least that long on the slowest functional clock (45 ns
for ``ring_clk``). Every pulse is high and low for at least half its
functional period, less 10 ps.

The lanes' ``core_clk`` and ``ring_clk`` pins are fed from the free-running
clock ahead of the top's controller, so that each lane's controller makes its
own launch and capture pulses. Controllers of one clock therefore pulse on the
same edges only when the fall of ``scan_en`` reaches each of them between the
same two edges of that clock. A lane's controller sees each edge later than
the top's, so for part of the period the lane runs one cycle ahead of the
top (see Capture across the levels, under Test).

Clock gates
~~~~~~~~~~~

Idle clock gates sit near the root of each branch: the lane's rx tree and core
tree, and each port's branch in the top. Each gate takes ``scan_en`` on its
test pin. Configuration, the register endpoints, loss-of-signal sampling, gate
enables and ``stat_idle`` sit on ungated branches. The lane's event counters
are gated with the traffic they count.

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released
through a synchronizer. All other flops reset synchronously, so every flop but
the synchronizers and the clock controllers is scannable. Every idle clock
gate is held open while its domain's reset is asserted and for 16 cycles after,
and while the other side of its lane's buffer is in reset and for 16 cycles
after. The rx gate is also held open through a buffer flush and for 16
cycles after it, and the core gate until the flush is done, so that both
pointers realign in an idle lane (see Buffer flush).

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rx_rst<k>_n``
     - Lane k loses lock and empties its buffer. The core side sees the reset
       through a synchronizer, aborts the packet in progress, and resets its
       read pointer. PHY words are ignored while it is asserted.
   * - ``core_rst_n``
     - All core logic in lanes and top clears, staging buffers empty,
       ``sw<p>_valid`` is low. Every rx side flushes its buffer write side and
       keeps lock (see Buffer flush).
   * - ``ring_rst_n``
     - Master and ring nodes clear, ``reg_req_ready`` is low, an access in
       flight is lost without a response. Configuration keeps its values.

Idle
----

With ``phy_los``, the lane gates its rx tree once the link-down entry is
written, and its core tree once the buffer is empty, the read side is back in
Wait, the core pipeline and output queue are empty, delineation is in Hunt
(the packet is aborted), no reset hold is running and no buffer flush is
under way. ``stat_idle`` is then
high. A link-down entry that arrives after the core tree stops wakes the core
side, which drains it. A lane that starts with loss of signal writes no
link-down entry, so idle does not wait for one. The top gates a port's branch when
both its lanes are idle, every chunk is free, and the write queues, record
queues, prefetch, skid and output registers are empty, so that no word is left
valid behind a stopped clock. A lane and a port wake up when the signal
returns. The ring keeps running.

``stat_idle`` falls at most one ``rx_clk`` cycle and four ``core_clk`` cycles
(7.0 ns) after ``phy_los`` falls at the pin. One ``rx_clk`` edge registers
``phy_los``, two ``core_clk`` edges synchronize it (three when the first falls
inside its setup window) and one more registers ``stat_idle``. The core tree's
clock passes again from the next edge. The bound holds for a loss of signal
of a single ``rx_clk`` cycle too, which can raise ``stat_idle`` on an unlocked,
empty lane after the signal is back.

Floorplan
---------

The figures below are read from the databases as built: the lane of run 06
and the top's floorplan of run 11, with the lanes on the M6 pitch. Coordinates
are in um from the south-west corner of the die.

Lane
~~~~

The lane is a 2:1 rectangle, long side north-south. Data flows south to
north: rx logic in the south half, the two ``fakeregfile_32x46`` at mid-height,
core logic in the north half and the output registers along the north edge.
The ring node sits at mid-height between its west and east pins.

The floorplan sizes the core from the netlist with scan flops swapped in, at
54.5% utilization and 2:1, and rounds it to whole columns of 0.432 um (8 sites,
9 M5 tracks) and row groups of 2.16 um (8 rows). The outline was fixed at RTL
freeze (record 07), and the utilization is set so that the netlist of commit
318d20a rounds to the same outline.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - cell area at synthesis (8,899 cells, run 33)
     - 1,338.9 um2
   * - register files, two of 6.08 x 16.8 um
     - 204.3 um2
   * - core at 54.5%
     - 2,831.6 um2, 37.63 x 75.25 um at 2:1
   * - core, rounded
     - 37.584 x 75.600 um, 2,841.4 um2, 54.3%
   * - margins 1.296 um west and east, 1.08 um south and north
     - die 40.176 x 77.760 um, 3,124.1 um2
   * - utilization placed and final (run 06)
     - 54.1% and 59.1% (10,838 cells)

The register files stand back to back on the core's centre line
(x = 20.088), from y = 31.320 to 48.120. ``u_buffer_low`` (entry bits
``[45:0]``) is mirrored (MX) with its pins to the west, and ``u_buffer_high``
(bits ``[91:46]``) is turned (R180) with its pins to the east. Both
orientations put the read data pins at the north end, toward the core logic.
Their y position is the core's centre snapped to a whole row group, so that
the mirrored pins stay on the M4 tracks. Each file has a 1.08 um halo, and
outside the halo on its pin edge a 4.32 um band held to 50% density keeps room
for hold buffers.

.. list-table:: Lane pins
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - pitch
     - place
   * - south
     - M5
     - ``phy_data[0..15]``, ``rx_clk``, ``phy_data[16..31]``, ``phy_los``,
       ``rx_rst_n``, west to east
     - 0.864 um
     - x = 5.388 to 34.764, centred over about 80% of the core width
   * - north
     - M5
     - ``out_valid``, ``out_data[0..127]``, ``out_sop``, ``out_eop``,
       ``out_dwords[0..1]``, ``out_abort``, ``out_marker``, ``stat_lock``,
       ``stat_hi_ber``, ``stat_idle``, ``core_clk``, ``core_rst_n``,
       ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_en``, ``test_mode``,
       ``lane_id[0..2]``, west to east
     - 0.240 um
     - x = 2.460 to 37.740
   * - west and east
     - M6
     - ``ring_in_valid``, ``ring_in_data[0..15]`` facing ``ring_out_valid``,
       ``ring_out_data[0..15]``, south to north
     - 0.384 um
     - y = 35.792 to 41.936, at mid-height
   * - west and east
     - M6
     - ``scan_in[k]`` facing ``scan_out[k]``
     - one per chain
     - y = 5.776 to 71.952, at the middle of the k-th eighth of the core
   * - inside
     - M6
     - ``VDD``, ``VSS``
     - 5.4 um per net
     - 14 straps each across the core width

Signals route on M2 to M6. The lane's abstract blocks M1 to M6 over its whole
outline, so the top crosses a lane on M7 only. The plan had put every pin on
M6. As built, pins on the north and south edges are on M5, across the M6
straps, and only the west and east pins are on M6.

Top
~~~

The eight lanes stand in a row along the south edge, ``u_lane0`` at the west,
with the PHY pins directly under them. North of the row, a band holds per port,
above its two lanes, the input registers, the two ``fakeregfile_128x64``, the
read logic and the output registers by the north pins. The ring master and
host port sit at the west end.

The width follows from the row of lanes. The height of the band above them is
the largest of three needs: the top's cells and buffers at 50% utilization,
a floor for the port's rows of registers, and the upright buffers over the
input registers.

.. list-table::
   :header-rows: 1

   * - step
     - value
   * - row, 8 lanes of 40.176 um and 7 channels of 10.8 um
     - 397.008 um
   * - ends of 16.2 um, snapped to 0.432 um
     - die width 429.408 um, core width 426.816 um
   * - band for 6,772.5 um2 of cells and 2,247.2 um2 of buffers at 50%
     - 42.27 um
   * - band floor (registers, buffers with halos, read logic)
     - 36.72 um
   * - band for upright buffers: 12.96 offset, 33.6 buffer, 1.08 halo, 2.16
       spare
     - 49.80 um
   * - band, the largest, snapped up to 2.16 um
     - 51.84 um
   * - core height, 77.760 + 51.84
     - 129.600 um
   * - margins 1.296 um west and east, 2.16 um south and north
     - die 429.408 x 133.920 um, 57,506 um2
   * - utilization of the band at the floorplan
     - 40.8%
   * - utilization of the core, lanes and buffers included (run 11 placed,
       run 12 after the tree)
     - 62.1% and 63.5%

The plan's estimate of about 580 by 175 um rested on the lane estimate. The
upright buffers, not the cell area, set the band, so the band holds its cells
at 40.8%.

The lanes stand at x = 15.984 + 50.976k and y = 2.176, in orientation R0.
The channels between them are 10.8 um wide, against the limit of 12 um. The
west end is 15.984 um from the die edge to ``u_lane0`` and the east end
16.416 um. Each lane's origin sits on whole M5 and M6 pitches of the top
(0.048 and 0.064 um), because the lane's edge pins lie on its own tracks. The
row therefore starts 0.016 um above the core edge at 2.160 (record 09).

.. list-table:: Staging buffers (8.36 x 33.6 um, y = 92.904 to 126.504)
   :header-rows: 1

   * - port
     - ``u_buffer_low``, MX, pins west
     - ``u_buffer_high``, R180, pins east
   * - 0
     - x = 53.200
     - x = 61.560
   * - 1
     - x = 155.152
     - x = 163.512
   * - 2
     - x = 257.104
     - x = 265.464
   * - 3
     - x = 359.056
     - x = 367.416

Each pair stands upright and back to back over the middle of its port's two
lanes, with the read data pins to the north. Each register file pin is a
single M4 square on its edge, reached along M4, so the files stand on the M4
tracks and are never laid on their side (record 08). The row starts
12.968 um above the lanes, room for the input registers (the offset of
12.96 um on the row-group grid, raised by 0.024 um to put the pins on the M4
tracks), and 5.256 um remain to the core's north edge. Halos and hold
buffer bands are as in the lane.

.. list-table:: Top pins
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - pitch
     - place
   * - south
     - M5
     - per lane k, west to east: ``phy<k>_data[0..15]``, ``rx_clk<k>``,
       ``phy<k>_data[16..31]``, ``phy<k>_los``, ``rx_rst<k>_n``
     - 0.864 um
     - each under the lane pin that it drives, from x = 21.372 + 50.976k
   * - north
     - M5
     - per port p, west to east: ``sw<p>_valid``, ``sw<p>_data[0..127]``,
       ``sw<p>_sop``, ``sw<p>_eop``, ``sw<p>_dwords[0..1]``, ``sw<p>_ready``
     - 0.672 um
     - centred over the port's two lanes, port 0 from x = 16.860 to 106.236
   * - north
     - M5
     - ``core_clk``, ``core_rst_n``
     - 0.480 um
     - x = 214.716 and 215.196, the die's centre
   * - west
     - M6
     - ``ring_clk``, ``ring_rst_n``, ``scan_clk``, ``scan_en``,
       ``test_mode``, ``reg_req_valid``, ``reg_req_ready``,
       ``reg_req_write``, ``reg_req_addr[0..15]``, ``reg_req_wdata[0..31]``,
       ``reg_rsp_valid``, ``reg_rsp_rdata[0..31]``, ``reg_rsp_error``, south
       to north
     - 0.576 um
     - y = 80.912 to 132.176, above the lanes
   * - west and east
     - M6
     - ``scan_in[k]`` facing ``scan_out[k]``
     - one per chain
     - at the heights of the lanes' own scan pins, y = 7.952 to 74.128
   * - inside
     - M9
     - ``VDD``, ``VSS``
     - 25 um per net
     - 17 straps each across the core height

The ring runs from the master at the west end into ``u_lane0`` and from lane
to lane across the channels, at y = 37.968 to 44.112. Top signals route on M2
to M7, over the lanes on M7 only. M8 and M9 carry power alone.

Clock trees
~~~~~~~~~~~

Every functional clock enters at its pin and passes its clock controller and,
where the branch can idle, its idle gate. The clock step moves these cells to
the pin in LVT, so that the tree starts there (record 05). The trees are built
by the tool with sink clustering, from BUFx4 to BUFx12f buffers in LVT, and
are routed on M4 and above. The register files' clock pins are taken off the
tree and then hung on the nearest leaf of their branch (runs 06 and 10), so
they are not balanced.

.. list-table::
   :header-rows: 1

   * - level
     - clock
     - pin
     - structure as built
   * - lane
     - ``rx_clk``
     - south, x = 19.212
     - controller and rx idle gate at the pin, 804 registers, the register
       files' write clocks on the nearest rx leaves
   * - lane
     - ``core_clk``
     - north, x = 35.580
     - controller and core idle gate at the pin, 968 registers, the read
       clocks on the nearest core leaves
   * - lane
     - ``ring_clk``
     - north, x = 36.060
     - controller at the pin, 104 registers, never gated
   * - top
     - ``core_clk``
     - north, x = 214.716
     - the pin's net feeds the eight lanes' ``core_clk`` pins and the top's
       controller, and the four port gates sit with the controller at the
       pin, 9,934 registers on the ungated branch and the four port branches
   * - top
     - ``ring_clk``
     - west, y = 80.912
     - the pin's net feeds the eight lanes' ``ring_clk`` pins and the top's
       controller, 214 registers
   * - top
     - ``rx_clk<k>``
     - south, under lane k
     - a wire from the pin to the lane's pin, 18.1 ps at SS (run 10), no
       register of the top

The core clock's pin drives one BUFx12f, which the top's controller and the
lane branch share; both levels take common-path credit for it. Behind it:

- the lane branch: the lanes' ``core_clk`` pins are not in the tool's tree.
  A binary tree of seven BUFx12f over the row (one for all eight lanes, one
  for each four and each two) drives them. The idle gate of each lane's
  branch sits inside the lane at its pin;
- the top's tree: the tool's tree behind the controller and the four port
  gates. The tree step (``flow/scripts/cts_lanes.tcl``) moves the leaf of the
  top's latest register one level up, one leaf at a time, while that brings
  the latest arrival in by 1 ps or more, and puts a BUFx6f ahead of each leaf
  that holds one of the earliest 5% of the top's registers. Each register
  file's clock pin hangs on its own BUFx6f beside its leaf's buffer.

The scan clock has the same structure: a BUFx12f at its pin drives the top's
controllers and a twin of the lane branch, padded so that each lane's
``scan_clk`` pin trails the top's scan mean as its ``core_clk`` pin trails
the top's core mean.

Skew across the hierarchy pairs the latest sink of one level with the
earliest of the other: the top's latest late arrival against a lane's
earliest early arrival, and a lane's latest late arrival against the top's
earliest early arrival. Those two clock paths share only the buffer at the
pin, and the two pairings add up to the top's own spread and the lane's. So
the flow narrows the top's spread and balances the pairings:

- the tree step places each lane so that its two pairings come out equal,
  from the lane's earliest and latest sinks (written by the lane's view step,
  ``pcs_lane_clock_SS.txt``, at three input transitions, interpolated at the
  pin's transition) and the top's tree itself. A pad ahead of the top's
  controller covers lanes that come late; the lanes are then moved by the
  sizes of the branch's buffers, from the root down, since a pad moves a net
  by 21 to 32 ps at the least;
- the top's ECO (``flow/scripts/eco_top.tcl``) works on the routed database
  with its extracted parasitics, before the hold repair. It first moves the
  outlying registers of the top's own tree, one end a round: a repeater from
  a net higher in the same gated tree for the leaf group of the latest
  register, a delay buffer ahead of the earliest register or its leaf. A
  change is kept if it narrows the top's spread by 0.5 ps or more and the
  worst setup slack stays at min(its value before, 10 ps); a buffer that it
  leaves without loads is removed with it. The ECO then reads the pairings
  again and sets the lane offset with a pad ahead of the top's controller and
  the sizes of the pads there; the lane branch keeps its buffers as the tree
  step sized them;
- the ECO's hold repair works to a 14 ps margin and reads the lanes' arcs at
  an early derate of 0.88 instead of the SDC's 0.95, since flat timing reads
  the lanes' outputs about 12 ps earlier at FF than their timing views give
  (runs/13).

The ECO ends with a check (``flow/scripts/clock_loads.tcl``): no buffer,
inverter or clock gate of a clock tree may drive nothing. The tree's dummy
loads, which the tool hangs on leaf nets with their outputs open to balance
them (``clkload`` cells), are counted apart.

Clock budgets
~~~~~~~~~~~~~

The limits hold with 5% OCV, and the nominal budgets are derived from them.
The late derate takes 560 ps nominal to 588 ps, which leaves room under 595 ps
for the wire derate. The early and late derates together add about 10% of the
uncommon part of two sinks' paths, about 50 ps on a tree of 500 ps, so 100 ps
of skew leaves 50 ps nominal. The core clock splits 285 ps of trunk to the lane
pins and 270 ps inside a lane, and its skew 20 ps inside a lane, 15 ps between
lane pins and 15 ps from the top's registers to the lanes' mean.

The as-built figures are read at SS on run 36, flat across the hierarchy
with the extracted parasitics of both levels (``scripts/clock_tree.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - plan, nominal
     - as built, nominal
     - as built, 5% OCV, skew with CRPR
     - limit, 5% OCV
   * - ``core_clk`` insertion across the hierarchy
     - 560 ps
     - 397.8 ps
     - 417.7 ps
     - 595 ps
   * - ``core_clk`` skew across the hierarchy
     - 50 ps
     - 68.2 ps
     - 95.0 ps
     - 100 ps
   * - ``rx_clk<k>`` insertion, each lane
     - 250 ps
     - 230.6 ps
     - 242.1 ps
     - 350 ps
   * - ``rx_clk<k>`` skew, each lane
     - 40 ps
     - 41.0 ps
     - 60.0 ps
     - 80 ps

Insertion and the rx clocks meet their limits with room, and the core clock's
skew meets its limit by 5.0 ps. Its worst pair is the top's latest register
(``u_port2.u_records1.payload_n_q[330]``) against a lane's earliest
(``u_lane2/u_core.u_delineation.slot1_word[22]``). The nominal skew is above
the plan's 50 ps; the limit, set with OCV, holds.

Lockup latches count for insertion but not for skew. The tree drives them,
so they load it like any sink. In func mode, though, each latch feeds only the
scan input of the next segment's first flop, which ``scan_en`` holds off, so
no functional path starts at a latch and its arrival takes no part in any
setup or hold check on ``core_clk``. In shift the latches are timed on
``scan_clk``. ``scripts/clock_tree.tcl`` measures skew that way.

PHY inputs
~~~~~~~~~~

PHY data holds only 0.20 ns at the pin, while the input registers are clocked
about 225 ps after it at SS, so each PHY input carries delay cells, timed at
the pin at SS and FF. In the lane of run 06, ``phy_data[0]`` passes three hold
buffers and its port buffer, 92 ps at SS. Against the lane's window of 0.18 to
1.42 ns the worst hold slack on ``phy_data`` is 47.5 ps at SS and 92.2 ps at
FF, and setup keeps 1,607.6 ps at SS.

Gray pointer buses
~~~~~~~~~~~~~~~~~~

Sixteen pointer buses cross (two per lane). Each is bounded by
``set_max_delay -ignore_clock_latency`` of 970 ps with ``set_false_path
-hold``. The arrival spread of each bus, bit to bit, must be 300 ps or less.
In run 10 the spread is 56.2 to 57.9 ps and the delay 137.8 to 165.4 ps
(``scripts/gray_buses.tcl``).

Power
-----

Supply comes from bumps above the block, VDD and VSS each on a 50 um pitch,
staggered, onto the top's M9 straps. Each level has its own grid, and the
top's M7 straps land on the lanes' M6 straps, which are the lane's supply
pins.

.. list-table::
   :header-rows: 1

   * - layer
     - lane
     - top
   * - M1, M2
     - 0.018 um rails on every row, 0.54 um pitch
     - as the lane
   * - M5
     - 0.12 um straps, 5.4 um per net, and 1.35 um over the register files
     - as the lane, and 1.35 um over the staging buffers
   * - M6
     - 0.288 um straps, 5.4 um per net, the supply pins
     - as the lane, outside the lanes, and 2.7 um over the staging buffers; a
       strap that meets a lane edge on a lane pin's track (within 0.2 um)
       ends 1.08 um from the lane
   * - M7
     -
     - 0.544 um straps, five pairs on each lane pitch (10.195 um), onto the
       lanes' M6; a VDD strap over the middle of each west staging buffer
       and two more pairs in each buffer
   * - M8
     -
     - 2.0 um straps 1.0 um apart, 6.25 um per net, a pair on every bump row
   * - M9
     -
     - as M8, a pair on every bump column, the supply pins

The register files draw their current through M4 rails, so the dense M5
straps over them cross those rails and join the M6 straps. With the lane's
5.4 um straps alone the 32x46 files dropped 1.3% (record 06).

The lanes' west and east pins lie on M6 on a 0.384 um pitch, and the top's
channel straps would end 0.104 um off the lane edge on their own 5.4 um
pitch. A pin whose track such a strap ends on has no way out, since the
lane's obstruction lies below it and an M7 strap often lies above the edge
(run 22, record 10). In the top, each strap that faces a pin therefore ends
where the channel's rows end, 1.08 um from the lane, without its vias there
(11 straps and 18 vias over the 400 edge pins), and the grid check still
finds every shape of both nets connected (``flow/scripts/pdn_lanes.tcl``).

The bumps of both nets lie on a 25 um grid, and every M8 and M9 pair
straddles one of its rows or columns, so each bump lands on a strap of its
net where the two layers cross. With single 1.6 um straps every 25 um, M8
and M9 took 70% of the top's drop (run 26, record 10). At a quarter of that
pitch and 2.0 um wide (the widest the deck allows, with the 1.0 um spacing it
asks of wide straps) they cover 64% of the two layers, which carry no
signal. The M7 strap over each staging buffer keeps the files' current off
M6, where it ran sideways to the nearest M7 strap; the buffers draw the most
current per area in the block.

Macros are taken at 1 mW (32x46) and 2 mW (128x64). The static IR drop of
3.0% per rail is shared as 2.2% at the top and 0.8% inside a lane, because a
lane's drop adds to the drop at its M6 straps in the top. At SS (0.63 V) that
is 18.9 mV in all, 13.9 mV at the top and 5.0 mV in a lane. The sign-off
adds these figures to the register files' Liberty power, so a 128x64 file
counts about 7.7 mW at the workload, and the grid is sized for that. The
lane drops 0.42% (2.62 mV, runs 19 and 26). The top dropped 7.04% on the
grid of run 26, and the grid above drops 1.82% (VDD) and 1.83% (VSS) on
the routed top of run 28 (1.76% and 1.83% modelled on run 27's placement).
All are estimates, because the register files' power
comes from their typical-only view.

Idle standard-cell power, with loss of signal on all lanes, is at most 15% of
full load at SS, 100 C. Flops and clock buffers use LVT, other logic RVT where
slack allows and SLVT only on critical paths, at most 28% of cells.

Test
----

Scan flops are swapped in after synthesis (SDFH, with only a QN output, so
chains invert). Each lane has 8 chains of at most 700 flops, stitched west to
east and ended by a lockup latch. The top adds 8 segments, giving 8 chains
from ``scan_in`` to ``scan_out``. Clock gates take ``scan_en`` on their test
pin. No chain ends on a synchronizer's first stage.

Capture across the levels
~~~~~~~~~~~~~~~~~~~~~~~~~

A lane's controller sees each ``core_clk`` edge later than the top's
controller by the trunk delay D between them. Let ``scan_en`` fall at both
controllers a time t after edge n at the top's controller, t being less than
the ``core_clk`` period of 969.7 ps:

- For t below D, the lane's controller still sees its own edge n after the
  fall and pulses on edges n+2 and n+3. The top's controller first sees edge
  n+1 and pulses on n+3 and n+4. The lane is one cycle ahead of the top.
- For t above D, both first see edge n+1 and pulse on the same edges, n+3
  and n+4.

``ring_clk`` has the same structure with its own trunk to each lane, and
between two lanes the rule holds with the skew between their clock pins in
place of D. Each ``rx_clk<k>`` has only its lane's controller.

.. list-table::
   :header-rows: 1

   * - clock
     - trunk D
     - the lanes are one cycle ahead for t from
     - share of captures at a random phase
   * - ``core_clk``
     - 285 ps planned; 130 to 218 ps by lane in run 10 at SS
     - 0 to D
     - 29.4% planned (at most 22.5% in run 10)
   * - ``ring_clk``
     - not budgeted, read from the routed top
     - 0 to D
     - D / 10 ns
   * - ``rx_clk<k>``
     - none
     - never
     - 0

The routed trunk is the arrival at each lane's controller less the arrival
at the top's controller, both at SS without derates: 258.0 to 345.6 ps against
127.9 ps in run 10, so D is 130 to 218 ps depending on the lane.

Pattern generation cannot know t, because ``core_clk`` comes from the PLL and
``scan_en`` from the tester. Patterns are therefore generated with the pins
that cross between the levels on one clock held unknown (X) in every capture.
The X propagates through both pulses, so it masks every flop that can differ.

.. list-table::
   :header-rows: 1

   * - clock
     - unknown in capture
     - effect of a lane one cycle ahead
   * - ``core_clk``
     - every lane's ``out_*`` and ``stat_*`` pins, at the top
     - The lane launches one cycle early, so the top's registers that take
       its outputs (``u_port<p>.u_input0``, ``u_input1`` and
       ``lane_idle_q``) capture its next value on both pulses, and the flops
       that they feed are wrong after the second pulse.
   * - ``ring_clk``
     - ``u_lane7`` ring outputs, at the top's ring node
     - As for ``core_clk``.
   * - ``ring_clk``
     - the master's ring outputs, at ``u_lane0``
     - The lane captures one cycle early, so its second pulse takes the
       master's value from before the master's launch.
   * - ``ring_clk``
     - each lane's ring outputs, at the next lane
     - Either lane can be ahead, within the skew between their pins.

The lanes take no ``core_clk`` data from the top, since ``core_rst_n`` enters
through the lane's reset synchronizer. The ``rx_clk`` crossings end in
synchronizers, which are not scanned.

The masks can be dropped only when the tester drives the clock and places the
fall. The fall must then reach every controller of that clock after the edge
at the latest controller and before the next edge at the earliest, clear of
the first stage's setup and hold. With equal ``scan_en`` arrival this is from the
largest D (285 ps planned, 218 ps in run 10) to 969.7 ps after the
``core_clk`` edge at the top's controller. ``scan_en`` is timed only as a shift control on
``scan_clk`` and is not balanced between the controllers, so its arrival at
each controller is read from the routed top's timing first.

``scripts/capture_check.sh`` simulates both levels with the lanes' clocks
delayed by the trunk (285 and 450 ps on ``core_clk``, 0.5 and 1.0 ns on
``ring_clk``) and sweeps the fall over 32 phases of ``core_clk`` and 64 of
``ring_clk``. It fails when a controller pulses off its third and fourth edges
or a lane's offset differs from this rule. At 285 ps the lanes were one cycle
ahead for falls 15 to 258 ps after the top's edge and pulsed with the top
from 288 ps on.
