-- Bonded merge of one port: far end, two lanes, record queues and reader.
--
-- The far end sends PACKETS packets in alternation over channels 0 and 1, and
-- marker pairs without end, the first before any packet.  Each lane is a FIFO
-- (link) to the top, which turns its items into records.  At most FAULTS
-- faults occur.  Packet identities are far-end order, and fate[] is a ghost
-- that follows each packet to delivery or loss.

const
  PACKETS: 5;
  SEQUENCES: 8;               -- marker sequence numbers, modulo
  LINK_DEPTH: 2;
  QUEUE_DEPTH: 2;
  FAULTS: 2;

  -- design decisions under test
  HOLD_MARKERS: true;         -- lane sends a marker met inside a packet after that packet
  SEQUENCE_COMPARE: true;     -- reader pairs markers only with equal sequence numbers
  SILENT_MARKER_LOSS: true;   -- a damaged marker can vanish without a stream break
  EVEN_PERIODS: true;         -- far end sends a marker pair only when channel 0 is next
  FLUSH_ON_BREAK: true;       -- a break or lost record empties that channel's queue
  MARKERS_IN_SYNC_ONLY: true; -- lane passes markers only while delineation is in Sync
  RELEASE_HELD_ON_BREAK: false; -- lane sends a held marker after the stream break
  DISCARD_BEHIND: true;       -- of two unequal markers met while discarding, the older goes

type
  channel_t: 0..1;
  packet_t: 0..PACKETS - 1;
  sequence_t: 0..SEQUENCES - 1;
  item_kind_t: enum { PACKET, MARKER, BREAK };
  item_t: record
    kind: item_kind_t;
    id: packet_t;
    sequence: sequence_t;
  end;
  link_t: record
    count: 0..LINK_DEPTH;
    items: array [0..LINK_DEPTH - 1] of item_t;
  end;
  record_kind_t: enum { R_PACKET, R_DROPPED, R_MARKER };
  record_t: record
    kind: record_kind_t;
    id: packet_t;
    sequence: sequence_t;
  end;
  queue_t: record
    count: 0..QUEUE_DEPTH;
    items: array [0..QUEUE_DEPTH - 1] of record_t;
  end;
  lane_state_t: enum { UP, HUNTING, NO_LOCK };
  open_t: record
    busy: boolean;            -- a packet is on the line
    id: packet_t;
    held: boolean;            -- a marker waits behind it
    sequence: sequence_t;
  end;
  fate_t: enum { UNSENT, IN_FLIGHT, LOST, DELIVERED };

var
  -- FAR END
  next_packet: 0..PACKETS;
  started: boolean;
  next_marker: sequence_t;
  turn: channel_t;
  even: boolean;

  -- LANES
  lane: array [channel_t] of lane_state_t;
  open: array [channel_t] of open_t;
  link: array [channel_t] of link_t;

  -- TOP
  queue: array [channel_t] of queue_t;
  discarding: boolean;
  expected: channel_t;

  -- GHOSTS
  fate: array [packet_t] of fate_t;
  faults: 0..FAULTS;
  overflowed: boolean;

-- QUEUE HELPERS

procedure link_push(c: channel_t; kind: item_kind_t; id: packet_t; sequence: sequence_t);
begin
  assert link[c].count < LINK_DEPTH "link overflow";
  link[c].items[link[c].count].kind := kind;
  if kind = PACKET then
    link[c].items[link[c].count].id := id;
  end;
  if kind = MARKER then
    link[c].items[link[c].count].sequence := sequence;
  end;
  link[c].count := link[c].count + 1;
end;

procedure link_pop(c: channel_t);
begin
  for i: 0..LINK_DEPTH - 2 do
    link[c].items[i] := link[c].items[i + 1];
  end;
  undefine link[c].items[LINK_DEPTH - 1];
  link[c].count := link[c].count - 1;
end;

procedure queue_pop(c: channel_t);
begin
  for i: 0..QUEUE_DEPTH - 2 do
    queue[c].items[i] := queue[c].items[i + 1];
  end;
  undefine queue[c].items[QUEUE_DEPTH - 1];
  queue[c].count := queue[c].count - 1;
end;

procedure lose_packet(id: packet_t);
begin
  assert fate[id] = IN_FLIGHT "packet lost twice";
  fate[id] := LOST;
end;

procedure resync();
begin
  discarding := true;
  undefine expected;
end;

-- A stream break or a lost record leaves the channel's queued records
-- ahead of a silent gap, so they go before the resynchronization.
procedure break_channel(c: channel_t);
begin
  if FLUSH_ON_BREAK then
    for i: 0..QUEUE_DEPTH - 1 do
      if i < queue[c].count & queue[c].items[i].kind = R_PACKET then
        lose_packet(queue[c].items[i].id);
      end;
      undefine queue[c].items[i];
    end;
    queue[c].count := 0;
  end;
  resync();
end;

-- A record that finds its queue full is lost, and the port resynchronizes.
procedure record_push(c: channel_t; kind: record_kind_t; id: packet_t; sequence: sequence_t);
begin
  if queue[c].count = QUEUE_DEPTH then
    overflowed := true;
    if kind = R_PACKET then
      lose_packet(id);
    end;
    break_channel(c);
  else
    queue[c].items[queue[c].count].kind := kind;
    if kind = R_PACKET then
      queue[c].items[queue[c].count].id := id;
    end;
    if kind = R_MARKER then
      queue[c].items[queue[c].count].sequence := sequence;
    end;
    queue[c].count := queue[c].count + 1;
  end;
end;

function pairs(a: sequence_t; b: sequence_t): boolean;
begin
  return !SEQUENCE_COMPARE | a = b;
end;

function faults_allowed(): boolean;
begin
  return faults < FAULTS;
end;

-- Sequence a is behind b by less than half the range.
function behind(a: sequence_t; b: sequence_t): boolean;
begin
  return a != b & (b + SEQUENCES - a) % SEQUENCES < SEQUENCES / 2;
end;

function marker_or_break_on_link(c: channel_t): boolean;
begin
  return open[c].held
    | exists i: 0..LINK_DEPTH - 1 do i < link[c].count & link[c].items[i].kind != PACKET end;
end;

function port_drained(): boolean;
begin
  return next_packet = PACKETS
    & forall c: channel_t do
        !open[c].busy & !open[c].held & link[c].count = 0 & queue[c].count = 0
      end;
end;

startstate
begin
  next_packet := 0;
  started := false;
  next_marker := 0;
  turn := 0;
  even := true;
  for c: channel_t do
    lane[c] := UP;
    open[c].busy := false;
    open[c].held := false;
    link[c].count := 0;
    queue[c].count := 0;
  end;
  discarding := true;
  for p: packet_t do
    fate[p] := UNSENT;
  end;
  faults := 0;
  overflowed := false;
end;

-- FAR END

rule "far end starts a packet"
  started & next_packet < PACKETS & !open[turn].busy & !open[turn].held
==>
begin
  fate[next_packet] := IN_FLIGHT;
  if lane[turn] = UP then
    open[turn].busy := true;
    open[turn].id := next_packet;
  else
    lose_packet(next_packet);
  end;
  next_packet := next_packet + 1;
  turn := 1 - turn;
  even := !even;
end;

ruleset c: channel_t do
  rule "far end ends a packet"
    open[c].busy & link[c].count < LINK_DEPTH
  ==>
  begin
    link_push(c, PACKET, open[c].id, 0);
    open[c].busy := false;
    undefine open[c].id;
  end;

  rule "lane sends a held marker"
    !open[c].busy & open[c].held & link[c].count < LINK_DEPTH
  ==>
  begin
    link_push(c, MARKER, 0, open[c].sequence);
    open[c].held := false;
    undefine open[c].sequence;
  end;
end;

-- Both markers leave in one block slot.  Without HOLD_MARKERS, a marker met
-- inside a packet reaches the top before that packet's record.  A new pair
-- waits until the last one, and any stream break, has left the lanes,
-- because the marker period is far longer than the skew.
rule "far end sends a marker pair"
  (!EVEN_PERIODS | even | next_packet = PACKETS)
  & forall c: channel_t do
      !marker_or_break_on_link(c) & (open[c].busy & HOLD_MARKERS | link[c].count < LINK_DEPTH)
    end
==>
begin
  for c: channel_t do
    if lane[c] = UP | lane[c] = HUNTING & !MARKERS_IN_SYNC_ONLY then
      if open[c].busy & HOLD_MARKERS then
        open[c].held := true;
        open[c].sequence := next_marker;
      else
        link_push(c, MARKER, 0, next_marker);
      end;
    end;
  end;
  next_marker := (next_marker + 1) % SEQUENCES;
  started := true;
  turn := 0;
  even := true;
end;

-- LANE FAULTS

ruleset c: channel_t do
  -- HEC or header error: the open packet ends in a stream break, and
  -- delineation hunts, so packets are lost until it is back in Sync.
  rule "lane breaks the stream"
    faults_allowed() & lane[c] = UP & link[c].count < LINK_DEPTH
  ==>
  begin
    faults := faults + 1;
    if open[c].busy then
      lose_packet(open[c].id);
      open[c].busy := false;
      undefine open[c].id;
    end;
    link_push(c, BREAK, 0, 0);
    if open[c].held & !RELEASE_HELD_ON_BREAK then
      open[c].held := false;
      undefine open[c].sequence;
    end;
    lane[c] := HUNTING;
  end;

  -- Lock loss: as above, but markers are lost too until relock.
  rule "lane loses lock"
    faults_allowed() & lane[c] != NO_LOCK & link[c].count < LINK_DEPTH
  ==>
  begin
    faults := faults + 1;
    if open[c].busy then
      lose_packet(open[c].id);
      open[c].busy := false;
      undefine open[c].id;
    end;
    link_push(c, BREAK, 0, 0);
    if open[c].held then
      open[c].held := false;
      undefine open[c].sequence;
    end;
    lane[c] := NO_LOCK;
  end;

  rule "lane back in sync"
    lane[c] != UP
  ==>
  begin
    lane[c] := UP;
  end;

  rule "damaged marker vanishes"
    SILENT_MARKER_LOSS & faults_allowed()
    & link[c].count > 0 & link[c].items[0].kind = MARKER
  ==>
  begin
    faults := faults + 1;
    link_pop(c);
  end;
end;

-- TOP INPUT

ruleset c: channel_t do
  rule "top takes a lane item"
    link[c].count > 0
  ==>
  var item: item_t;
  begin
    item := link[c].items[0];
    link_pop(c);
    switch item.kind
    case PACKET:
      record_push(c, R_PACKET, item.id, 0);
    case MARKER:
      record_push(c, R_MARKER, 0, item.sequence);
    case BREAK:
      break_channel(c);
    end;
  end;

  rule "top drops a packet for lack of chunks"
    faults_allowed() & link[c].count > 0 & link[c].items[0].kind = PACKET
    & queue[c].count < QUEUE_DEPTH
  ==>
  begin
    faults := faults + 1;
    lose_packet(link[c].items[0].id);
    link_pop(c);
    record_push(c, R_DROPPED, 0, 0);
  end;
end;

-- READER

rule "reader takes the expected channel's packet or dropped record"
  !discarding & queue[expected].count > 0 & queue[expected].items[0].kind != R_MARKER
==>
var id: packet_t;
begin
  if queue[expected].items[0].kind = R_PACKET then
    id := queue[expected].items[0].id;
    for p: packet_t do
      if p < id then
        assert fate[p] != IN_FLIGHT "packet delivered ahead of an older one";
      end;
    end;
    assert fate[id] = IN_FLIGHT "packet delivered twice";
    fate[id] := DELIVERED;
  end;
  queue_pop(expected);
  expected := 1 - expected;
end;

rule "reader pairs markers"
  !discarding
  & queue[0].count > 0 & queue[1].count > 0
  & queue[expected].items[0].kind = R_MARKER
  & queue[1 - expected].items[0].kind = R_MARKER
  & pairs(queue[0].items[0].sequence, queue[1].items[0].sequence)
==>
begin
  queue_pop(0);
  queue_pop(1);
  expected := 0;
end;

rule "reader finds a misalignment"
  !discarding
  & queue[0].count > 0 & queue[1].count > 0
  & queue[expected].items[0].kind = R_MARKER
  & (queue[1 - expected].items[0].kind != R_MARKER
     | !pairs(queue[0].items[0].sequence, queue[1].items[0].sequence))
==>
begin
  resync();
end;

-- The timeout may fire at any point of a marker wait, which covers every
-- MARKER_TIMEOUT value.  It counts as a fault, because a timeout longer than
-- the skew never fires while the partner marker is on its way.
rule "reader times out on a marker wait"
  faults_allowed()
  & !discarding
  & queue[expected].count > 0 & queue[expected].items[0].kind = R_MARKER
  & queue[1 - expected].count = 0
==>
begin
  faults := faults + 1;
  resync();
end;

ruleset c: channel_t do
  rule "reader discards a packet or dropped record"
    discarding & queue[c].count > 0 & queue[c].items[0].kind != R_MARKER
  ==>
  begin
    if queue[c].items[0].kind = R_PACKET then
      lose_packet(queue[c].items[0].id);
    end;
    queue_pop(c);
  end;

  -- Of two unequal markers the one behind in sequence goes.
  rule "reader discards a marker behind its partner"
    discarding
    & queue[0].count > 0 & queue[1].count > 0
    & queue[0].items[0].kind = R_MARKER & queue[1].items[0].kind = R_MARKER
    & !pairs(queue[0].items[0].sequence, queue[1].items[0].sequence)
    & DISCARD_BEHIND
    & behind(queue[c].items[0].sequence, queue[1 - c].items[0].sequence)
  ==>
  begin
    queue_pop(c);
  end;
end;

rule "reader ends a resynchronization at a marker pair"
  discarding
  & queue[0].count > 0 & queue[1].count > 0
  & queue[0].items[0].kind = R_MARKER & queue[1].items[0].kind = R_MARKER
  & pairs(queue[0].items[0].sequence, queue[1].items[0].sequence)
==>
begin
  queue_pop(0);
  queue_pop(1);
  discarding := false;
  expected := 0;
end;

-- PROPERTIES

invariant "packet lost without a fault"
  port_drained() & faults = 0 & !overflowed
  ->
  forall p: packet_t do fate[p] = DELIVERED end;

invariant "resynchronization left before the marker pair"
  !discarding | isundefined(expected);

liveness "port can always drain"
  port_drained();

cover "packet delivered after a resynchronization"
  faults > 0 & !discarding & fate[PACKETS - 1] = DELIVERED;
