const
  SLOTS : 2;
  STAGING : 2;
  BATCH_IDS : 4;
  RESETS : 2;
  LINK_DEPTH : 2 * SLOTS + 2;

type
  slot_count_t : 0 .. SLOTS;
  slot_t : 0 .. SLOTS - 1;
  batch_id_t : 0 .. BATCH_IDS - 1;
  epoch_t : 0 .. RESETS;
  link_index_t : 0 .. LINK_DEPTH - 1;
  link_fill_t : 0 .. LINK_DEPTH;

  kind_t : enum { BEAT, LINK_RESET_RISE, LINK_RESET_FALL };

  -- id and epoch are checker state carried with each beat
  message_t : record
    kind : kind_t;
    last : boolean;
    id : batch_id_t;
    epoch : epoch_t;
  end;

  write_t : record
    id : batch_id_t;
    epoch : epoch_t;
  end;

var
  -- spill engine
  engine_reset : boolean;
  credits : slot_count_t;
  staged : 0 .. STAGING;
  sending : boolean;
  next_id : batch_id_t;
  epoch : epoch_t;
  resets_left : 0 .. RESETS;

  -- wires in each direction
  link : array [link_index_t] of message_t;
  link_fill : link_fill_t;
  credits_in_flight : slot_count_t;

  -- mesh stop
  mesh_reset : boolean;
  partial : boolean;
  partial_write : write_t;
  held : array [slot_t] of write_t;
  held_fill : slot_count_t;
  owed : slot_count_t;

  -- memory side
  delivered : boolean;
  last_delivered : write_t;

procedure send(kind : kind_t; last : boolean);
begin
  assert link_fill < LINK_DEPTH "link model too shallow";
  link[link_fill].kind := kind;
  if kind = BEAT then
    link[link_fill].last := last;
    link[link_fill].id := next_id;
    link[link_fill].epoch := epoch;
  end;
  link_fill := link_fill + 1;
end;

procedure pop_link();
begin
  for index : link_index_t do
    if index + 1 < link_fill then
      link[index] := link[index + 1];
    end;
  end;
  undefine link[link_fill - 1];
  link_fill := link_fill - 1;
end;

function first_beats_in_flight() : link_fill_t;
var
  count : link_fill_t;
begin
  count := 0;
  for index : link_index_t do
    if index < link_fill then
      if link[index].kind = BEAT & !link[index].last then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function reset_in_flight() : boolean;
begin
  return exists index : link_index_t do
    index < link_fill & link[index].kind != BEAT
  endexists;
end;

function credit_owners() : 0 .. 4 * SLOTS + LINK_DEPTH;
begin
  return credits + credits_in_flight + first_beats_in_flight()
    + (partial ? 1 : 0) + held_fill + owed;
end;

startstate "power up"
begin
  engine_reset := false;
  credits := 0;
  staged := 0;
  sending := false;
  next_id := 0;
  epoch := 0;
  resets_left := RESETS;

  undefine link;
  link_fill := 0;
  credits_in_flight := 0;

  -- the mesh stop starts with every slot free and every credit owed
  mesh_reset := false;
  partial := false;
  undefine partial_write;
  undefine held;
  held_fill := 0;
  owed := SLOTS;

  delivered := false;
  undefine last_delivered;
end;

-- spill engine

rule "sweep stages a batch"
  !engine_reset & staged < STAGING
==>
begin
  staged := staged + 1;
end;

rule "send first beat"
  !engine_reset & !sending & staged > 0 & credits > 0
==>
begin
  credits := credits - 1;
  send(BEAT, false);
  sending := true;
end;

rule "send last beat"
  !engine_reset & sending
==>
begin
  send(BEAT, true);
  sending := false;
  staged := staged - 1;
  next_id := (next_id + 1) % BATCH_IDS;
end;

rule "credit arrives"
  credits_in_flight > 0
==>
begin
  credits_in_flight := credits_in_flight - 1;

  -- the counter is held at 0 during reset, so a credit is lost there
  if !engine_reset then
    assert credits < SLOTS "more credits than mesh stop slots";
    credits := credits + 1;
  end;
end;

rule "core reset asserted"
  !engine_reset & resets_left > 0
==>
begin
  engine_reset := true;
  resets_left := resets_left - 1;
  credits := 0;
  staged := 0;
  sending := false;
  undefine next_id;
  send(LINK_RESET_RISE, false);
end;

-- the minimum reset length covers the round trip, so the mesh stop has seen
-- the link reset and its last credit has arrived before the release
rule "core reset released"
  engine_reset & mesh_reset & !reset_in_flight() & credits_in_flight = 0
==>
begin
  engine_reset := false;
  epoch := epoch + 1;
  next_id := 0;
  send(LINK_RESET_FALL, false);
end;

-- mesh stop

rule "mesh stop receives"
  link_fill > 0
==>
var
  message : message_t;
begin
  message := link[0];
  pop_link();

  if mesh_reset then
    assert message.kind = LINK_RESET_FALL "unexpected message during link reset";
    mesh_reset := false;
    owed := SLOTS - held_fill;

  elsif message.kind = LINK_RESET_RISE then
    mesh_reset := true;
    partial := false;
    undefine partial_write;
    owed := 0;

  elsif message.kind = LINK_RESET_FALL then
    error "link reset falls while not asserted";

  elsif !message.last then
    assert !partial "first beat while a write is open";
    assert held_fill + 1 <= SLOTS "mesh stop overflow";
    partial := true;
    partial_write.id := message.id;
    partial_write.epoch := message.epoch;

  else
    assert partial "last beat without a first beat";
    assert partial_write.id = message.id & partial_write.epoch = message.epoch
      "write completed by a beat of another batch";
    held[held_fill] := partial_write;
    held_fill := held_fill + 1;
    partial := false;
    undefine partial_write;
  end;
end;

rule "mesh stop drains a write"
  held_fill > 0
==>
begin
  if delivered & held[0].epoch = last_delivered.epoch then
    assert held[0].id = (last_delivered.id + 1) % BATCH_IDS "batches out of order";
  else
    assert !delivered | held[0].epoch > last_delivered.epoch "batch of an old epoch";
    assert held[0].id = 0 "first batch after reset missing";
  end;
  delivered := true;
  last_delivered := held[0];

  for index : slot_t do
    if index + 1 < held_fill then
      held[index] := held[index + 1];
    end;
  end;
  undefine held[held_fill - 1];
  held_fill := held_fill - 1;

  -- a slot drained during link reset is counted when the reset falls
  if !mesh_reset then
    owed := owed + 1;
  end;
end;

rule "mesh stop returns a credit"
  !mesh_reset & owed > 0
==>
begin
  owed := owed - 1;
  credits_in_flight := credits_in_flight + 1;
end;

invariant "credits within slots"
  credit_owners() <= SLOTS;

invariant "no credit lost"
  engine_reset | mesh_reset | reset_in_flight() | credit_owners() = SLOTS;

invariant "no partial write across link reset"
  mesh_reset -> !partial;

liveness "engine gets a credit"
  !engine_reset & credits > 0;

cover "credit discarded in reset"
  engine_reset & credits_in_flight > 0;

cover "release with writes held"
  !engine_reset & !mesh_reset & held_fill = SLOTS & owed = 0 & epoch > 0;

cover "partial write dropped"
  engine_reset & link_fill > 0 & link[0].kind = LINK_RESET_RISE & partial;

cover "all credits out"
  !engine_reset & credits = SLOTS;
