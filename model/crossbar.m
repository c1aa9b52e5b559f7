-- Crossbar ingress skids, bank queues and dispatchers, one clock edge per rule

const
  -- 0 design, 1 evN_advance ignores the push of its own cycle,
  -- 2 fixed-priority arbiter
  FAULT : 0;

  -- 0 order is checked per lane and instrument, 1 per lane across banks
  ORDER_SCOPE : 0;

  LANES : 2;
  BANKS : 2;
  INSTRUMENTS : 3;
  SKID_DEPTH : 2;
  SWEEP_CYCLES : 2;

  -- Cut from 8, because a deeper queue runs past five minutes. The full
  -- test does not depend on the depth.
  QUEUE_DEPTH : 2;

  -- Last start age 1 to 7, or 8 for none in the last seven cycles
  QUIET : 8;

  -- Nine quiet cycles are not always enough at this size.
  DRAIN_LIMIT : 10;

type
  lane_t : 0..LANES-1;
  bank_t : 0..BANKS-1;
  instrument_t : 0..INSTRUMENTS-1;
  skid_count_t : 0..SKID_DEPTH;
  queue_count_t : 0..QUEUE_DEPTH;
  sweep_t : 0..SWEEP_CYCLES;
  passed_t : 0..LANES;
  quiet_t : 0..DRAIN_LIMIT;

  -- Two events of one lane are marked and followed, every other event is plain.
  color_t : enum { PLAIN, FIRST, SECOND };
  progress_t : enum { NOT_SENT, IN_FLIGHT, LEFT };

  age_t : 1..QUIET;

  -- 0 no event, then a plain event for each bank, then a first and a
  -- second marked event for each instrument
  offer_t : 0..BANKS+2*INSTRUMENTS;

  -- A plain event needs only its bank, a marked one takes its instrument
  -- from watch.
  event_t : record
    bank : bank_t;
    color : color_t;
  end;

  skid_t : record
    advance : boolean;
    count : skid_count_t;
    entry : array [0..SKID_DEPTH-1] of event_t;
  end;

  queue_t : record
    count : queue_count_t;
    entry : array [0..QUEUE_DEPTH-1] of color_t;
    pointer : lane_t;
    last_start : age_t;
  end;

  watch_t : record
    lane : lane_t;
    instrument : instrument_t;
    first : progress_t;
    second : progress_t;
  end;

var
  skid : array [lane_t] of skid_t;
  queue : array [bank_t] of queue_t;
  sweep : sweep_t;
  watch : watch_t;
  passed : array [lane_t] of passed_t;
  quiet : quiet_t;

-- Instruments 0 and 1 share bank 0, instrument 2 is in bank 1
function bank_of(instrument : instrument_t) : bank_t;
begin
  return instrument / 2;
end;

function offer_color(offer : offer_t) : color_t;
begin
  if offer <= BANKS then
    return PLAIN;
  end;
  if offer <= BANKS + INSTRUMENTS then
    return FIRST;
  end;
  return SECOND;
end;

function offer_instrument(offer : offer_t) : instrument_t;
begin
  return (offer - BANKS - 1) % INSTRUMENTS;
end;

function offer_bank(offer : offer_t) : bank_t;
begin
  if offer <= BANKS then
    return offer - 1;
  end;
  return bank_of(offer_instrument(offer));
end;

function same_scope(lane : lane_t; instrument : instrument_t) : boolean;
begin
  if ORDER_SCOPE = 1 then
    return lane = watch.lane;
  end;
  return lane = watch.lane & instrument = watch.instrument;
end;

-- The front-end lane hands over an event only while its advance register is set
function offer_legal(lane : lane_t; offer : offer_t; other : offer_t) : boolean;
begin
  if offer = 0 then
    return true;
  end;
  if !skid[lane].advance then
    return false;
  end;
  switch offer_color(offer)
    case PLAIN:
      return true;
    case FIRST:
      return watch.first = NOT_SENT & (other = 0 | offer_color(other) != FIRST);
  else
    return watch.first != NOT_SENT & watch.second = NOT_SENT &
           same_scope(lane, offer_instrument(offer));
  end;
end;

-- Starts within seven cycles of each other are an even distance apart, so
-- the start rule (none at t-1, t-3, t-5, t-7) needs only the last start.
function start_allowed(b : bank_t) : boolean;
begin
  return sweep = SWEEP_CYCLES & (queue[b].last_start % 2 = 0 | queue[b].last_start = QUIET);
end;

procedure leave(color : color_t);
begin
  switch color
    case FIRST:
      assert watch.second != LEFT "events of one lane left out of order";
      watch.first := LEFT;
    case SECOND:
      assert watch.first = LEFT "events of one lane left out of order";
      watch.second := LEFT;
    case PLAIN:
  end;
end;

procedure clock(offer0 : offer_t; offer1 : offer_t);
var
  granted : array [lane_t] of boolean;
  offer : offer_t;
  lane : lane_t;
  found : boolean;
  count : 0..SKID_DEPTH+1;
  event : event_t;
begin
  for l : lane_t do
    granted[l] := false;
  end;

  -- round-robin grant, one queue write a cycle, none into a full queue
  for b : bank_t do
    if queue[b].count < QUEUE_DEPTH then
      found := false;
      for k := 0 to LANES-1 do
        if FAULT = 2 then
          lane := k;
        else
          lane := (queue[b].pointer + k) % LANES;
        end;
        if skid[lane].count > 0 then
          if skid[lane].entry[0].bank = b then
            if found then
              passed[lane] := passed[lane] + 1;
            else
              granted[lane] := true;
              passed[lane] := 0;
              found := true;
            end;
          end;
        end;
      end;
    end;
  end;

  -- dispatcher, with the start rule and the hold until the sweep ends
  for b : bank_t do
    if queue[b].count > 0 & start_allowed(b) then
      leave(queue[b].entry[0]);
      queue[b].count := queue[b].count - 1;
      for i := 0 to QUEUE_DEPTH-1 do
        if i < queue[b].count then
          queue[b].entry[i] := queue[b].entry[i+1];
        else
          undefine queue[b].entry[i];
        end;
      end;
      queue[b].last_start := 1;
    elsif queue[b].last_start < QUIET then
      queue[b].last_start := queue[b].last_start + 1;
    end;
  end;

  -- queue write and skid pop
  for l : lane_t do
    if granted[l] then
      event := skid[l].entry[0];
      lane := l;
      alias q : queue[event.bank] do
        q.entry[q.count] := event.color;
        q.count := q.count + 1;
        q.pointer := (lane + 1) % LANES;
      end;
      skid[l].count := skid[l].count - 1;
      for i := 0 to SKID_DEPTH-1 do
        if i < skid[l].count then
          skid[l].entry[i] := skid[l].entry[i+1];
        else
          undefine skid[l].entry[i];
        end;
      end;
    end;
  end;

  -- skid push and the advance for the next cycle
  for l : lane_t do
    if l = 0 then
      offer := offer0;
    else
      offer := offer1;
    end;
    count := skid[l].count;
    if offer != 0 then
      assert count < SKID_DEPTH "ingress skid overflow";
      skid[l].entry[count].bank := offer_bank(offer);
      skid[l].entry[count].color := offer_color(offer);
      count := count + 1;
      switch offer_color(offer)
        case FIRST:
          watch.lane := l;
          watch.instrument := offer_instrument(offer);
          watch.first := IN_FLIGHT;
        case SECOND:
          watch.second := IN_FLIGHT;
        case PLAIN:
      end;
    end;
    skid[l].count := count;
    if FAULT = 1 & offer != 0 then
      count := count - 1;
    end;
    skid[l].advance := count <= 1;
  end;

  if sweep < SWEEP_CYCLES then
    sweep := sweep + 1;
  end;

  -- cycles since either lane last handed over an event
  if offer0 != 0 | offer1 != 0 then
    quiet := 0;
  elsif quiet < DRAIN_LIMIT then
    quiet := quiet + 1;
  end;
end;

startstate "reset"
  for l : lane_t do
    undefine skid[l];
    skid[l].advance := false;
    skid[l].count := 0;
  end;
  for b : bank_t do
    undefine queue[b];
    queue[b].count := 0;
    queue[b].pointer := 0;
    queue[b].last_start := QUIET;
  end;
  sweep := 0;
  for l : lane_t do
    passed[l] := 0;
  end;
  quiet := 0;
  undefine watch;
  watch.first := NOT_SENT;
  watch.second := NOT_SENT;
end;

ruleset offer0 : offer_t; offer1 : offer_t do
  rule "cycle"
    offer_legal(0, offer0, offer1) & offer_legal(1, offer1, offer0)
  ==>
    clock(offer0, offer1);
  end;
end;

function marked(color : color_t) : 0..LANES*SKID_DEPTH+BANKS*QUEUE_DEPTH;
var
  n : 0..LANES*SKID_DEPTH+BANKS*QUEUE_DEPTH;
begin
  n := 0;
  for l : lane_t do
    for i := 0 to SKID_DEPTH-1 do
      if i < skid[l].count then
        if skid[l].entry[i].color = color then
          n := n + 1;
        end;
      end;
    end;
  end;
  for b : bank_t do
    for i := 0 to QUEUE_DEPTH-1 do
      if i < queue[b].count then
        if queue[b].entry[i] = color then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

invariant "marked events neither lost nor duplicated"
  marked(FIRST) = (watch.first = IN_FLIGHT ? 1 : 0) &
  marked(SECOND) = (watch.second = IN_FLIGHT ? 1 : 0);

invariant "an eligible lane is passed over at most once per other lane"
  forall l : lane_t do passed[l] < LANES end;

invariant "skids and queues drain once the lanes stop"
  quiet = DRAIN_LIMIT ->
    (forall l : lane_t do skid[l].count = 0 end &
     forall b : bank_t do queue[b].count = 0 end);
