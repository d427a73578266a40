Bonded merge model
==================

The bonded merge of a port is model-checked in Murphi (``model/merge.m``)
with Rumur. ``make -C model model`` generates the verifier, compiles it with
``cc -O2 -mcx16``, runs it on four threads and then runs seven variants, each
of which turns one decision below the other way and must fail. The whole
target takes about three and a half minutes.

The model
---------

The model holds one port at the smallest size where requests collide:

- a far end that starts five packets in alternation on channels 0 and 1 and
  sends marker pairs without end, the first pair before any packet;
- two lanes, each a FIFO of two items (packet, marker or stream break) to
  the top, with a packet open on the line at a time;
- two record queues of two records each (packet, dropped, marker), so that
  full queues and lost records occur;
- the reader with the alternation, marker pairing with sequence numbers,
  misalignment, timeout and resynchronization of the specification.

Up to two faults occur at any point: a stream break (HEC or header error),
a lock loss, a damaged marker that vanishes without a break, a packet dropped
for lack of chunks, and a marker timeout. Records lost to a full queue come
on top of these, without a limit. A ghost variable follows each packet from
the far end to delivery or loss.

The checks are:

- a delivered packet has no older packet still on its way (no reordering,
  no duplicates);
- with no fault and no lost record, every packet is delivered;
- from every reachable state the port can still drain every queue (a
  Rumur liveness property), so the reader always progresses once the far
  end keeps sending, and order resumes after every resynchronization;
- no state is stuck.

The last run explored 7,408,843 states and fired 30,971,609 rules in about
two minutes on four threads, with no error.

Decisions
---------

Each of these rules was needed to pass the checks. The specification must
carry them. The lane testbench case ``marker_open`` checks the first three.

.. list-table::
   :header-rows: 1

   * - rule
     - variant that fails
   * - The lane sends a marker that arrives inside an open packet after that
       packet's last word.
     - ``block_order_markers``
   * - The lane passes markers only while delineation is in Sync.
     - ``markers_in_hunt``
   * - A stream break drops a marker that the lane holds behind the cut
       packet.
     - ``held_marker_after_break``
   * - A stream break, an abort word or a record lost to a full queue
       empties that channel's record queue before the resynchronization.
     - ``no_flush_on_break``
   * - Markers pair only with equal sequence numbers.
     - ``no_sequence_compare``
   * - While discarding, of two unequal markers at the heads the one behind
       in sequence (modulo 256) is removed.
     - ``keep_older_marker``
   * - The far end sends a marker pair only when channel 0 is next, that is
       after an even number of packets since the last pair.
     - ``odd_periods``

The last rule is a duty of the far end. Without it a damaged marker that
turns into an other control block can reorder one packet. The alternative is
to make every other control block a stream break in the lane.

Counterexamples
---------------

Each counterexample below must become a run of the top testbench.

#. Marker inside an open packet (``block_order_markers``). Channel 1 is
   still sending packet 1 when the marker pair leaves, so channel 1 records
   the marker ahead of packet 1. The reader pairs the markers, delivers
   packet 2 from channel 0 and only then packet 1.
#. Damaged marker n with marker n+1 inside the timeout
   (``no_sequence_compare``). Channel 0 misses marker n while out of lock.
   Its marker n+1 pairs with marker n of channel 1, and packets of the
   period after n+1 on channel 0 leave ahead of those of the period before
   it on channel 1. With the sequence compare the port resynchronizes and
   pairs at n+1.
#. Odd marker period with a damaged marker (``odd_periods``). The period
   ends on channel 0 and the marker of channel 1 vanishes. The reader
   expects channel 1, takes its first packet after the marker and delivers
   it ahead of channel 0's first packet after the marker.
#. Marker recorded ahead of a stream break (``no_flush_on_break``). Channel
   0 records marker n, then breaks and loses the packet that follows it.
   The break starts a resynchronization, which ends at once on the pair n
   that is already queued, and the next packet of channel 0 takes the turn
   of the lost one.
#. Marker passed while hunting (``markers_in_hunt``). After a break, channel
   0 passes marker n while delineation hunts, and loses the first packet
   after it without a further break. The pair n ends the resynchronization
   and the alternation is off by one packet.
#. Held marker sent after the break (``held_marker_after_break``). As in 5,
   but the marker was held behind the packet that the break cut.
#. Unequal markers kept (``keep_older_marker``). Channel 1 misses marker n.
   With neither marker removed, the heads n and n+1 never pair and the port
   discards for ever.

What the model leaves out
-------------------------

- Time. The marker timeout may fire at any point of a marker wait, so every
  ``MARKER_TIMEOUT`` value is covered, but the model does not show that 256
  cycles exceed the largest skew. A timeout counts as a fault.
- The marker period. A new pair leaves only after the last pair and any
  stream break have left the lanes, as the marker period is far longer than
  the skew of 16 blocks. Sequence numbers count modulo 8 in the model, and
  a queued marker can fall behind by at most the queue depth in periods, far
  below the 128 that would alias in hardware.
- Chunks and words. A packet is one record. The staging buffer, chunk credit,
  the write arbiter and the read side are not modelled, and neither are
  unbonded mode and bonded-bit changes.
- Lock loss seen through ``stat_lock``. The model sees a lock loss only
  through the stream-break word that the lane sends in its data path, so the
  top must act on that word, in order with the channel's records.
- Delineation detail. Hunt and Presync are one state, in which packets and
  markers are lost. The lane's own order is taken from the lane model
  (``model/pcs_model.py``).
