-- Credit flow control between our transmitter and the receiver of the device under test, as messages.
-- Data packets and flow control packets share one in-order wire each way. Counters wrap at MODULUS.

const
  LANES: 2;
  MODULUS: 8;         -- the design wraps at 4096; see the specification
  CAPACITY: 3;        -- receive buffer blocks per lane
  LARGEST: 2;         -- blocks of the longest packet
  WIRE: 3;            -- packets in flight each way
  HALF: MODULUS / 2;
  -- Deliberate fault, which must be found: the advertised credit ignores the stored blocks.
  FORGET_HELD: false;

type
  lane_t: 0..LANES-1;
  count_t: 0..MODULUS-1;
  blocks_t: 1..LARGEST;
  held_t: 0..CAPACITY;
  kind_t: enum { DATA, FLOW };
  packet_t: record
    kind: kind_t;
    lane: lane_t;
    blocks: blocks_t;
    count: count_t;   -- FCTBS forward, FCCL backward
  end;
  wire_t: record
    slot: array [0..WIRE-1] of packet_t;
    used: 0..WIRE;
  end;

var
  fctbs: array [lane_t] of count_t;      -- sender: blocks sent
  limit: array [lane_t] of count_t;      -- sender: last FCCL received
  abr: array [lane_t] of count_t;        -- receiver: adjusted blocks received
  held: array [lane_t] of held_t;        -- receiver: blocks stored
  forward: wire_t;
  backward: wire_t;

function wrap(value: 0..2 * MODULUS): count_t;
begin
  return value % MODULUS;
end;

-- A difference above half the counter range means the limit went back: no credit.
function credit(lane: lane_t): count_t;
var difference: count_t;
begin
  difference := wrap(limit[lane] + MODULUS - fctbs[lane]);
  if difference > HALF then
    return 0;
  end;
  return difference;
end;

function advertised(lane: lane_t): count_t;
begin
  if FORGET_HELD then
    return wrap(abr[lane] + CAPACITY);
  end;
  return wrap(abr[lane] + CAPACITY - held[lane]);
end;

procedure push(var wire: wire_t; packet: packet_t);
begin
  assert wire.used < WIRE "wire overflow";
  wire.slot[wire.used] := packet;
  wire.used := wire.used + 1;
end;

procedure pop(var wire: wire_t);
begin
  for index: 0..WIRE-2 do
    if index + 1 < wire.used then
      wire.slot[index] := wire.slot[index + 1];
    else
      undefine wire.slot[index];
    end;
  end;
  undefine wire.slot[WIRE-1];
  wire.used := wire.used - 1;
end;

startstate
begin
  for lane: lane_t do
    fctbs[lane] := 0;
    limit[lane] := 0;
    abr[lane] := 0;
    held[lane] := 0;
  end;
  undefine forward.slot;
  forward.used := 0;
  undefine backward.slot;
  backward.used := 0;
end;

-- SENDER
ruleset lane: lane_t; blocks: blocks_t do
  rule "send data"
    forward.used < WIRE & credit(lane) >= blocks
  ==>
  var packet: packet_t;
  begin
    packet.kind := DATA;
    packet.lane := lane;
    packet.blocks := blocks;
    packet.count := 0;
    push(forward, packet);
    fctbs[lane] := wrap(fctbs[lane] + blocks);
  end;
end;

ruleset lane: lane_t do
  rule "send FCTBS"
    forward.used < WIRE
  ==>
  var packet: packet_t;
  begin
    packet.kind := FLOW;
    packet.lane := lane;
    packet.blocks := 1;
    packet.count := fctbs[lane];
    push(forward, packet);
  end;
end;

rule "sender takes flow control"
  backward.used > 0
==>
begin
  -- Only flow control packets travel back in this model.
  assert backward.slot[0].kind = FLOW "data packet on the flow control wire";
  limit[backward.slot[0].lane] := backward.slot[0].count;
  pop(backward);
end;

-- RECEIVER
rule "receiver takes a packet"
  forward.used > 0
==>
var lane: lane_t;
begin
  lane := forward.slot[0].lane;
  if forward.slot[0].kind = DATA then
    assert held[lane] + forward.slot[0].blocks <= CAPACITY "receive buffer overflow";
    held[lane] := held[lane] + forward.slot[0].blocks;
    abr[lane] := wrap(abr[lane] + forward.slot[0].blocks);
  else
    -- Every block sent ahead of this packet has arrived, so ABR must equal FCTBS already.
    assert abr[lane] = forward.slot[0].count "FCTBS does not match the blocks received";
    abr[lane] := forward.slot[0].count;
  end;
  pop(forward);
end;

ruleset lane: lane_t do
  rule "analyzer drains a block"
    held[lane] > 0
  ==>
  begin
    held[lane] := held[lane] - 1;
  end;

  rule "send FCCL"
    backward.used < WIRE
  ==>
  var packet: packet_t;
  begin
    packet.kind := FLOW;
    packet.lane := lane;
    packet.blocks := 1;
    packet.count := advertised(lane);
    push(backward, packet);
  end;
end;

-- PROPERTIES
invariant "stored blocks within capacity"
  forall lane: lane_t do held[lane] <= CAPACITY end;

invariant "credit never exceeds the free space"
  forall lane: lane_t do credit(lane) <= CAPACITY end;
