const
  QUEUE_DEPTH : 2;
  ADDRESSES : 2;
  TAGS : 2;
  THRESHOLD : 3;
  SEQUENCES : 4;
  RESETS : 1;

type
  address_t : 0 .. ADDRESSES - 1;
  tag_t : 0 .. TAGS - 1;
  count_t : 0 .. THRESHOLD - 1;
  increment_t : 1 .. 2;
  sequence_t : 0 .. SEQUENCES - 1;
  slot_t : 0 .. QUEUE_DEPTH - 1;
  fill_t : 0 .. QUEUE_DEPTH;

  -- a lane 1 record refused by the other table matters only when it would combine
  pairing_t : enum { OTHER_KEY, SAME_KEY, SAME_KEY_REFUSED };

  entry_t : record
    tag : tag_t;
    count : count_t;
  end;

  -- expected and sequence are checker state, never read by the design
  operation_t : record
    valid : boolean;
    address : address_t;
    tag : tag_t;
    increment : increment_t;
    expected : entry_t;
    sequence : sequence_t;
  end;

var
  memory : array [address_t] of entry_t;
  read_data : entry_t;
  modify : operation_t;
  forward_select : boolean;
  forward_data : entry_t;
  queue : array [slot_t] of operation_t;
  queue_fill : fill_t;
  init_busy : boolean;
  init_address : address_t;

  reference : array [address_t] of entry_t;
  admit_sequence : sequence_t;
  start_sequence : sequence_t;
  resets_left : 0 .. RESETS;

function update(entry : entry_t; tag : tag_t; increment : increment_t) : entry_t;
var
  result : entry_t;
  total : 0 .. THRESHOLD + 1;
begin
  if entry.tag = tag then
    total := entry.count + increment;
  else
    total := increment;
  end;
  result.tag := tag;

  -- crossing the threshold sends an event and clears the counts
  if total >= THRESHOLD then
    result.count := 0;
  else
    result.count := total;
  end;
  return result;
end;

function in_flight(address : address_t) : boolean;
begin
  return (modify.valid & modify.address = address)
    | exists slot : slot_t do
        slot < queue_fill & queue[slot].address = address
      endexists;
end;

procedure clear_operation(var operation : operation_t);
begin
  undefine operation;
  operation.valid := false;
end;

procedure reset_pipeline();
begin
  clear_operation(modify);
  for slot : slot_t do
    clear_operation(queue[slot]);
  end;
  queue_fill := 0;
  forward_select := false;
  undefine forward_data;
  undefine read_data;
  init_busy := true;
  init_address := 0;

  for address : address_t do
    reference[address].tag := 0;
    reference[address].count := 0;
  end;
  admit_sequence := 0;
  start_sequence := 0;
end;

procedure admit(var operation : operation_t; address : address_t; tag : tag_t;
                increment : increment_t; reference_increment : increment_t);
begin
  operation.valid := true;
  operation.address := address;
  operation.tag := tag;
  operation.increment := increment;

  reference[address] := update(reference[address], tag, reference_increment);
  operation.expected := reference[address];
  operation.sequence := admit_sequence;
  admit_sequence := (admit_sequence + 1) % SEQUENCES;
end;

procedure cycle(present0 : boolean; address0 : address_t; tag0 : tag_t;
                present1 : boolean; address1 : address_t; tag1 : tag_t;
                pairing : pairing_t);
var
  write_valid : boolean;
  write_address : address_t;
  write_data : entry_t;
  base : entry_t;
  old_memory : array [address_t] of entry_t;
  admit0 : boolean;
  admit1 : boolean;
  merged : boolean;
  claims : 0 .. 2;
  arrival : array [0 .. 1] of operation_t;
  arrivals : 0 .. 2;
  first : 0 .. 2;
  started : operation_t;
  next_select : boolean;
begin
  old_memory := memory;

  -- modify and write
  write_valid := false;
  undefine write_address;
  undefine write_data;
  if modify.valid then
    if forward_select then
      base := forward_data;
    else
      base := read_data;
    end;
    write_valid := true;
    write_address := modify.address;
    write_data := update(base, modify.tag, modify.increment);
    assert write_data = modify.expected "entry differs from admission-order result";
  elsif init_busy then
    write_valid := true;
    write_address := init_address;
    write_data.tag := 0;
    write_data.count := 0;
  end;

  -- admission, lane 0 first
  admit0 := false;
  admit1 := false;
  merged := false;
  claims := 0;
  if present0 & queue_fill + claims <= QUEUE_DEPTH then
    admit0 := true;
    claims := claims + 1;
  end;

  -- one start a cycle leaves room for lane 0 even in a full queue
  assert admit0 = present0 "lane 0 record refused";

  if present1 then
    if pairing != OTHER_KEY & admit0 then
      admit1 := pairing = SAME_KEY;
      merged := admit1;
    elsif queue_fill + claims <= QUEUE_DEPTH then
      admit1 := true;
      claims := claims + 1;
    end;
  end;

  clear_operation(arrival[0]);
  clear_operation(arrival[1]);
  arrivals := 0;

  -- the reference combines only two admitted records of one key
  if admit0 then
    admit(arrival[0], address0, tag0, merged ? 2 : 1,
          (admit1 & pairing != OTHER_KEY) ? 2 : 1);
    arrivals := 1;
  end;
  if admit1 & !merged then
    admit(arrival[arrivals], address1, tag1, 1, 1);
    arrivals := arrivals + 1;
  end;

  -- start: queue head, or the first arrival when the queue is empty
  first := 0;
  if queue_fill > 0 then
    started := queue[0];
    for slot : slot_t do
      if slot + 1 < queue_fill then
        queue[slot] := queue[slot + 1];
      else
        clear_operation(queue[slot]);
      end;
    end;
    queue_fill := queue_fill - 1;
  elsif arrivals > 0 then
    started := arrival[0];
    first := 1;
  else
    clear_operation(started);
  end;
  for index := 0 to 1 do
    if index >= first & index < arrivals then
      queue[queue_fill] := arrival[index];
      queue_fill := queue_fill + 1;
    end;
  end;

  if started.valid then
    assert started.sequence = start_sequence "operation started out of admission order";
    start_sequence := (start_sequence + 1) % SEQUENCES;
  end;

  -- select for the next cycle, from registered addresses
  next_select := started.valid & modify.valid & started.address = modify.address;

  -- clock edge
  if write_valid then
    memory[write_address] := write_data;
  end;
  if next_select then
    forward_data := write_data;
    undefine read_data;
  elsif started.valid then
    undefine forward_data;
    read_data := old_memory[started.address];
  else
    undefine forward_data;
    undefine read_data;
  end;
  forward_select := next_select;
  modify := started;

  if init_busy then
    if init_address = ADDRESSES - 1 then
      init_busy := false;
      undefine init_address;
    else
      init_address := init_address + 1;
    end;
  end;
end;

-- the arrays power up with any contents
ruleset tag0 : tag_t; count0 : count_t; tag1 : tag_t; count1 : count_t do
  startstate "power up"
  begin
    memory[0].tag := tag0;
    memory[0].count := count0;
    memory[1].tag := tag1;
    memory[1].count := count1;
    reset_pipeline();
    resets_left := RESETS;
  end;
endruleset;

ruleset present0 : boolean; address0 : address_t; tag0 : tag_t do
  ruleset present1 : boolean; address1 : address_t; tag1 : tag_t; pairing : pairing_t do
    rule "cycle"
      (present0 | (address0 = 0 & tag0 = 0))
      & (present1 | (address1 = 0 & tag1 = 0 & pairing = OTHER_KEY))
      & (pairing = OTHER_KEY | (present0 & present1 & address1 = address0 & tag1 = tag0))
      & (!init_busy | (!present0 & !present1))
    ==>
    begin
      cycle(present0, address0, tag0, present1, address1, tag1, pairing);
    end;
  endruleset;
endruleset;

rule "core reset"
  resets_left > 0
==>
begin
  reset_pipeline();
  resets_left := resets_left - 1;
end;

invariant "queue within depth"
  queue_fill <= QUEUE_DEPTH;

invariant "idle entry matches reference"
  init_busy | forall address : address_t do
    in_flight(address) | memory[address] = reference[address]
  endforall;

liveness "pipeline drains"
  !init_busy & !modify.valid & queue_fill = 0;

cover "back-to-back hit forwarded"
  modify.valid & forward_select;

cover "combined operation"
  modify.valid & modify.increment = 2;

cover "queue full"
  queue_fill = QUEUE_DEPTH;

cover "forwarded replacement"
  modify.valid & forward_select & forward_data.tag != modify.tag;
