-- The transmit scheduler's credit check against the receive path's credit update, one link cycle a step.
-- One lane: the lanes share no credit state, so one shows every hazard of the check.

const
  MODULUS: 8;          -- the design wraps at 4096; see the specification
  CAPACITY: 3;         -- device receive buffer, blocks
  LARGEST: 2;          -- blocks of the longest packet
  UPDATE_DELAY: 3;     -- device FCCL at our port to the scheduler's register
  STREAM: 2;           -- packets handed over and not yet on the wire
  WIRE: 3;             -- packets in flight each way
  HALF: MODULUS / 2;
  -- Deliberate faults, each must be found: the check reads last cycle's count, FCTBS counts hand-overs.
  STALE_COUNT: false;
  FCTBS_AT_HANDOVER: false;

type
  count_t: 0..MODULUS-1;
  blocks_t: 0..LARGEST;
  held_t: 0..CAPACITY;
  kind_t: enum { DATA, FLOW };
  packet_t: record
    kind: kind_t;
    blocks: blocks_t;
    count: count_t;
  end;

var
  -- our transmit side
  limit: count_t;                                  -- device FCCL as the scheduler sees it
  update: array [1..UPDATE_DELAY] of record valid: boolean; count: count_t; end;
  handed: count_t;                                 -- blocks handed over by the scheduler
  handed_last: count_t;                            -- the same, one cycle late
  placed: count_t;                                 -- blocks placed on the wire (our FCTBS)
  stream: array [0..STREAM-1] of blocks_t;
  stream_used: 0..STREAM;
  -- the wires
  forward: array [0..WIRE-1] of packet_t;
  forward_used: 0..WIRE;
  backward: array [0..WIRE-1] of count_t;
  backward_used: 0..WIRE;
  -- the device under test
  abr: count_t;
  held: held_t;

function wrap(value: 0..2 * MODULUS): count_t;
begin
  return value % MODULUS;
end;

function credit(): count_t;
var difference: count_t;
begin
  if STALE_COUNT then
    difference := wrap(limit + MODULUS - handed_last);
  else
    difference := wrap(limit + MODULUS - handed);
  end;
  if difference > HALF then
    return 0;
  end;
  return difference;
end;

procedure send(kind: kind_t; blocks: blocks_t; count: count_t);
begin
  assert forward_used < WIRE "forward wire overflow";
  forward[forward_used].kind := kind;
  forward[forward_used].blocks := blocks;
  forward[forward_used].count := count;
  forward_used := forward_used + 1;
end;

startstate
begin
  limit := 0;
  for stage: 1..UPDATE_DELAY do
    update[stage].valid := false;
    update[stage].count := 0;
  end;
  handed := 0;
  handed_last := 0;
  placed := 0;
  undefine stream;
  stream_used := 0;
  undefine forward;
  forward_used := 0;
  undefine backward;
  backward_used := 0;
  abr := 0;
  held := 0;
end;

-- ONE LINK CYCLE OF OUR BLOCK
-- take: blocks handed over this cycle (0 for none); place: the assembly puts the oldest stream packet on the
-- wire; flow: the assembly puts a flow control packet on the wire; arrive: a device FCCL reaches our port.
ruleset take: blocks_t; place: boolean; flow: boolean; arrive: boolean do
  rule "link cycle"
    forward_used + (place ? 1 : 0) + (flow ? 1 : 0) <= WIRE
    & (take = 0 | (stream_used < STREAM & credit() >= take))
    & (!place | stream_used > 0)
    & (!arrive | backward_used > 0)
  ==>
  var next_handed: count_t;
  begin
    -- assembly, in wire order: data packet first, then the flow control packet
    if place then
      send(DATA, stream[0], 0);
      placed := wrap(placed + stream[0]);
      for index: 0..STREAM-2 do
        if index + 1 < stream_used then
          stream[index] := stream[index + 1];
        else
          undefine stream[index];
        end;
      end;
      undefine stream[STREAM-1];
      stream_used := stream_used - 1;
    end;
    if flow then
      if FCTBS_AT_HANDOVER then
        send(FLOW, 0, handed);
      else
        send(FLOW, 0, placed);
      end;
    end;

    -- scheduler
    next_handed := handed;
    if take > 0 then
      stream[stream_used] := take;
      stream_used := stream_used + 1;
      next_handed := wrap(handed + take);
    end;
    handed_last := handed;
    handed := next_handed;

    -- receive path update of the device's FCCL
    if update[UPDATE_DELAY].valid then
      limit := update[UPDATE_DELAY].count;
    end;
    for stage := UPDATE_DELAY to 2 by -1 do
      update[stage] := update[stage - 1];
    end;
    update[1].valid := arrive;
    update[1].count := 0;
    if arrive then
      update[1].count := backward[0];
      for index: 0..WIRE-2 do
        if index + 1 < backward_used then
          backward[index] := backward[index + 1];
        else
          undefine backward[index];
        end;
      end;
      undefine backward[WIRE-1];
      backward_used := backward_used - 1;
    end;
  end;
end;

-- THE DEVICE UNDER TEST
rule "device takes a packet"
  forward_used > 0
==>
begin
  if forward[0].kind = DATA then
    assert held + forward[0].blocks <= CAPACITY "device buffer overflow";
    held := held + forward[0].blocks;
    abr := wrap(abr + forward[0].blocks);
  else
    assert abr = forward[0].count "FCTBS does not match the blocks received";
    abr := forward[0].count;
  end;
  for index: 0..WIRE-2 do
    if index + 1 < forward_used then
      forward[index] := forward[index + 1];
    else
      undefine forward[index];
    end;
  end;
  undefine forward[WIRE-1];
  forward_used := forward_used - 1;
end;

rule "device drains a block"
  held > 0
==>
begin
  held := held - 1;
end;

rule "device sends FCCL"
  backward_used < WIRE
==>
begin
  backward[backward_used] := wrap(abr + CAPACITY - held);
  backward_used := backward_used + 1;
end;

invariant "device buffer within capacity"
  held <= CAPACITY;
