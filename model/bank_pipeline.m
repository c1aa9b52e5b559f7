-- Bank read-modify-write pipeline, one clock edge per rule

const
  -- 0 design, 1 start rule bars only t-1 and t-7, 2 no s-4 and s-6 merge,
  -- 3 timestamp forward carries the event's own timestamp
  FAULT : 0;

  KEYS : 2;
  STAGES : 8;

  -- A request registered at the boundary that waits three edges still gets
  -- dcy_ack (registered after the access) within six cycles of dcy_req.
  DECAY_AGE_LIMIT : 3;

  -- Entries 6 and 7 of the timestamp forward register hold updates that
  -- have already written, so the model keeps five.
  FORWARD_DEPTH : 5;

  -- Timestamps modulo 3 with a reorder window of 2 (back = 1 is reordered),
  -- one decay entry, values modulo 3 and a contribution of 1
  TS_MOD : 3;
  WINDOW : 2;
  ENTRIES : 1;
  VALUES : 3;
  INPUTS : 1;
  FACTOR_LOW : 1;
  FACTOR_HIGH : 2;

type
  key_t : 0..KEYS-1;
  stage_t : 0..STAGES-1;
  depth_t : 1..FORWARD_DEPTH;
  ts_t : 0..TS_MOD-1;
  value_t : 0..VALUES-1;
  input_t : 1..INPUTS;
  index_t : 0..ENTRIES-1;
  factor_t : FACTOR_LOW..FACTOR_HIGH;
  sweep_t : 0..KEYS;
  age_t : 0..DECAY_AGE_LIMIT+1;
  mode_t : enum { FORCE_ZERO, EXACT_ONE, FROM_TABLE };

  word_t : record
    value : value_t;
    last : ts_t;
    seen : boolean;
  end;

  -- One pipeline register set. Fields that a stage does not hold stay undefined.
  slot_t : record
    valid : boolean;
    key : key_t;
    ts : ts_t;
    x : input_t;
    value : value_t;
    last : ts_t;
    seen : boolean;
    mode : mode_t;
    written : ts_t;
    factor : value_t;
    expect_value : value_t;
    expect_written : ts_t;
  end;

  forward_t : record
    valid : boolean;
    key : key_t;
    written : ts_t;
  end;

  -- 0 no request, else a decay write of index and factor
  request_t : 0..ENTRIES*(FACTOR_HIGH-FACTOR_LOW+1);

  decay_access_t : record
    pending : boolean;
    index : index_t;
    factor : factor_t;
    age : age_t;
  end;

var
  pipe : array [stage_t] of slot_t;
  forward : array [depth_t] of forward_t;
  memory : array [key_t] of word_t;
  decay : array [index_t] of factor_t;
  sweep : sweep_t;
  access : decay_access_t;
  reference : array [key_t] of word_t;

-- Elapsed-time rule, scaled from 2^48 and 2^24 to TS_MOD and WINDOW

function back_of(last : ts_t; ts : ts_t) : ts_t;
begin
  return (last + TS_MOD - ts) % TS_MOD;
end;

function reordered(last : ts_t; ts : ts_t) : boolean;
begin
  return back_of(last, ts) > 0 & back_of(last, ts) < WINDOW;
end;

function elapsed_of(last : ts_t; ts : ts_t) : ts_t;
begin
  return (ts + TS_MOD - last) % TS_MOD;
end;

function mode_of(last : ts_t; seen : boolean; ts : ts_t) : mode_t;
begin
  if !seen then
    return FORCE_ZERO;
  end;
  if reordered(last, ts) | elapsed_of(last, ts) = 0 then
    return EXACT_ONE;
  end;
  return FROM_TABLE;
end;

function written_of(last : ts_t; seen : boolean; ts : ts_t) : ts_t;
begin
  if seen & reordered(last, ts) then
    return last;
  end;
  return ts;
end;

-- Log-quantized index, cut to the table size
function index_of(last : ts_t; ts : ts_t) : index_t;
var
  elapsed : ts_t;
begin
  elapsed := elapsed_of(last, ts);
  if elapsed <= 1 then
    return 0;
  end;
  return ENTRIES - 1;
end;

-- The update is affine in the old value, so a lost, repeated or reordered
-- update changes the result.
function step(value : value_t; factor : value_t; x : input_t) : value_t;
begin
  return (factor * value + x) % VALUES;
end;

function start_allowed() : boolean;
begin
  if FAULT = 1 then
    return !pipe[0].valid & !pipe[6].valid;
  end;
  return !pipe[0].valid & !pipe[2].valid & !pipe[4].valid & !pipe[6].valid;
end;

procedure clear_slot(var slot : slot_t);
begin
  undefine slot;
  slot.valid := false;
end;

procedure clear_forward(var entry : forward_t);
begin
  undefine entry;
  entry.valid := false;
end;

-- One clock edge. The stages are shifted from the back, so every register
-- takes its next value from values held in the cycle before the edge.
procedure clock(rst : boolean; start : boolean; key : key_t; ts : ts_t; x : input_t;
                request : request_t);
var
  result : slot_t;
  write_data : slot_t;
  read_data : slot_t;
  slot : slot_t;
  found : boolean;
  state_read : boolean;
  factor : value_t;
  mode : mode_t;
  written : ts_t;
begin
  result := pipe[6];
  write_data := pipe[7];

  -- decay access, reset by cfg_rst only
  if access.pending then
    if !pipe[2].valid then
      decay[access.index] := access.factor;
      undefine access;
      access.pending := false;
    else
      access.age := access.age + 1;
    end;
  end;
  if request != 0 then
    access.pending := true;
    access.index := (request - 1) / (FACTOR_HIGH - FACTOR_LOW + 1);
    access.factor := FACTOR_LOW + (request - 1) % (FACTOR_HIGH - FACTOR_LOW + 1);
    access.age := 0;
  end;

  if rst then
    for s : stage_t do
      clear_slot(pipe[s]);
    end;
    for d : depth_t do
      clear_forward(forward[d]);
    end;
    undefine memory;
    undefine reference;
    sweep := 0;
    return;
  end;

  -- state and timestamp SRAMs: one access an edge
  state_read := pipe[0].valid;
  assert !(state_read & write_data.valid) "state SRAM read and write on one edge";
  assert sweep = KEYS | !(state_read | write_data.valid) "update during the clear sweep";

  if sweep < KEYS then
    memory[sweep].value := 0;
    memory[sweep].last := 0;
    memory[sweep].seen := false;
    reference[sweep] := memory[sweep];
    sweep := sweep + 1;
  end;

  -- s+8 write-back
  if write_data.valid then
    if memory[write_data.key].seen then
      assert !reordered(memory[write_data.key].last, write_data.written) "stored timestamp moved back";
    end;
    memory[write_data.key].value := write_data.value;
    memory[write_data.key].last := write_data.written;
    memory[write_data.key].seen := true;
  end;

  -- s+2 read data, s-6 merge from the write-data register, timestamp forward
  read_data := pipe[1];
  if read_data.valid then
    if FAULT != 2 & write_data.valid then
      if write_data.key = read_data.key then
        read_data.value := write_data.value;
      end;
    end;
    found := false;
    for d : depth_t do
      if !found & forward[d].valid then
        if forward[d].key = read_data.key then
          read_data.last := forward[d].written;
          read_data.seen := true;
          found := true;
        end;
      end;
    end;
  end;

  -- s+7 record and write data, s+6 result
  pipe[7] := result;
  pipe[6] := pipe[5];

  -- s+5 loop mux (s-2 from the result register) and multiplier
  slot := pipe[4];
  if slot.valid then
    if result.valid then
      if result.key = slot.key then
        slot.value := result.value;
      end;
    end;
    slot.value := step(slot.value, slot.factor, slot.x);
    undefine slot.factor;
    undefine slot.x;
  end;
  pipe[5] := slot;

  -- s+4 decay word registered
  slot := pipe[3];
  if slot.valid then
    switch slot.mode
      case FORCE_ZERO:
        slot.factor := 0;
      case EXACT_ONE:
        slot.factor := 1;
      case FROM_TABLE:
    end;
    undefine slot.mode;
  end;
  pipe[4] := slot;

  -- s+3 s-4 merge from the result register, written timestamp, decay SRAM read
  slot := pipe[2];
  if slot.valid then
    if FAULT != 2 & result.valid then
      if result.key = slot.key then
        slot.value := result.value;
      end;
    end;
    mode := mode_of(slot.last, slot.seen, slot.ts);
    slot.mode := mode;
    slot.written := written_of(slot.last, slot.seen, slot.ts);
    if mode = FROM_TABLE then
      slot.factor := decay[index_of(slot.last, slot.ts)];
    end;

    -- reference in start order, with the decay word of this edge
    mode := mode_of(reference[slot.key].last, reference[slot.key].seen, slot.ts);
    written := written_of(reference[slot.key].last, reference[slot.key].seen, slot.ts);
    switch mode
      case FORCE_ZERO:
        factor := 0;
      case EXACT_ONE:
        factor := 1;
      case FROM_TABLE:
        factor := decay[index_of(reference[slot.key].last, slot.ts)];
    end;
    reference[slot.key].value := step(reference[slot.key].value, factor, slot.x);
    reference[slot.key].last := written;
    reference[slot.key].seen := true;
    slot.expect_value := reference[slot.key].value;
    slot.expect_written := written;

    undefine slot.last;
    undefine slot.seen;
  end;
  pipe[3] := slot;

  -- timestamp forward register
  for d := FORWARD_DEPTH to 2 by -1 do
    forward[d] := forward[d-1];
  end;
  if slot.valid then
    forward[1].valid := true;
    forward[1].key := slot.key;
    if FAULT = 3 then
      forward[1].written := slot.ts;
    else
      forward[1].written := slot.written;
    end;
  else
    clear_forward(forward[1]);
  end;

  pipe[2] := read_data;

  -- s+1 read address captured
  slot := pipe[0];
  if state_read then
    slot.value := memory[slot.key].value;
    slot.last := memory[slot.key].last;
    slot.seen := memory[slot.key].seen;
  end;
  pipe[1] := slot;

  -- s bank input register
  clear_slot(slot);
  if start then
    slot.valid := true;
    slot.key := key;
    slot.ts := ts;
    slot.x := x;
  end;
  pipe[0] := slot;
end;

-- The decay table is unknown at power-up, so every table start is explored
ruleset initial : factor_t do
  startstate "power-up"
    for s : stage_t do
      clear_slot(pipe[s]);
    end;
    for d : depth_t do
      clear_forward(forward[d]);
    end;
    undefine memory;
    undefine reference;
    for i : index_t do
      decay[i] := initial;
    end;
    sweep := 0;
    undefine access;
    access.pending := false;
  end;
end;

ruleset request : request_t do
  rule "idle"
    request = 0 | !access.pending
  ==>
    clock(false, false, 0, 0, 1, request);
  end;

  rule "reset"
    request = 0 | !access.pending
  ==>
    clock(true, false, 0, 0, 1, request);
  end;

  ruleset key : key_t; ts : ts_t; x : input_t do
    rule "start"
      (request = 0 | !access.pending) & sweep = KEYS & start_allowed()
    ==>
      clock(false, true, key, ts, x, request);
    end;
  end;
end;

invariant "record matches the reference"
  pipe[7].valid ->
    (pipe[7].value = pipe[7].expect_value & pipe[7].written = pipe[7].expect_written);

invariant "no update lost"
  sweep = KEYS ->
    forall k : key_t do
      (forall s : stage_t do !(s >= 3 & pipe[s].valid & pipe[s].key = k) end) ->
        (memory[k].value = reference[k].value & memory[k].last = reference[k].last &
         memory[k].seen = reference[k].seen)
    end;

invariant "decay access waits at most three edges"
  access.pending -> access.age <= DECAY_AGE_LIMIT;
