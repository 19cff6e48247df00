-- Result credits and reorder for one stream: banks, landing slots, arbiter,
-- reorder buffer and the east output FIFO, as messages on bounded links.

const
  BANKS: 2;
  LANDING_SLOTS: 2;
  RESULT_DEPTH: 2;
  QUEUE_DEPTH: 1;
  TAGS: 4;
  OUTPUT_DEPTH: 2;

  -- a link holds one message more than the protocol can put on it, so that an
  -- overrun reaches its receiver and is reported there
  LINK_DEPTH: LANDING_SLOTS + 1;

  -- broken variants, selected by FAULT, each with the failure it must show
  NONE: 0;
  EXTRA_CREDIT: 1;  -- landing slot written while full
  DOUBLE_CREDIT: 2;  -- landing credit returned twice
  FREE_AT_WRITE: 3;  -- tag reused while live
  READ_ANY: 4;  -- result left out of order
  NO_CREDIT_AT_RESET: 5;  -- deadlock
  TAG_FROM_OTHER_BANK: 6;  -- result written at another key's tag
  NO_OUTPUT_CREDIT: 7;  -- output FIFO written while full
  FAULT: NONE;

  INITIAL_CREDITS: (FAULT = EXTRA_CREDIT) ? LANDING_SLOTS + 1 : LANDING_SLOTS;

type
  Bank: 0..BANKS-1;
  Tag: 0..TAGS-1;
  Slot: 0..LANDING_SLOTS-1;
  Credits: 0..LANDING_SLOTS+1;
  LinkCount: 0..LINK_DEPTH;
  LiveCount: 0..TAGS;

  -- a result is known by its tag and by the parity of the tag pass that
  -- allocated it, which stands in for the result word
  Result: record
    tag: Tag;
    lap: boolean;
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    entry: array [0..QUEUE_DEPTH-1] of Result;
  end;

  Walk: record
    count: 0..RESULT_DEPTH;
    entry: array [0..RESULT_DEPTH-1] of Result;
  end;

  ResultLink: record
    count: LinkCount;
    entry: array [0..LINK_DEPTH-1] of Result;
  end;

  LandingSlot: record
    full: boolean;
    entry: Result;
  end;

  Landing: record
    slot: array [Slot] of LandingSlot;
    write: Slot;
    read: Slot;
  end;

  EntryState: enum { FREE, WAITING, WRITTEN };

  ReorderEntry: record
    state: EntryState;
    lap: boolean;
  end;

  OutputFifo: record
    count: 0..OUTPUT_DEPTH;
    entry: array [0..OUTPUT_DEPTH-1] of Result;
  end;

var
  -- banks
  queue: array [Bank] of Queue;
  walk: array [Bank] of Walk;
  credits: array [Bank] of Credits;

  -- links between the partitions
  result_link: array [Bank] of ResultLink;
  credit_link: array [Bank] of LinkCount;

  -- search-and-reorder partition
  landing: array [Bank] of Landing;
  round_robin: Bank;
  reorder: array [Tag] of ReorderEntry;
  head: Tag;
  tail: Tag;
  tail_lap: boolean;
  live: LiveCount;
  out_credits: 0..OUTPUT_DEPTH;

  -- top output stage and receiver
  output_fifo: OutputFifo;
  out_credit_link: 0..OUTPUT_DEPTH + 1;
  expect_tag: Tag;
  expect_lap: boolean;

-- link and pointer steps

function next_tag(t: Tag): Tag;
begin
  return (t + 1) % TAGS;
end;

function next_slot(s: Slot): Slot;
begin
  return (s + 1) % LANDING_SLOTS;
end;

procedure send_credit(b: Bank);
begin
  if credit_link[b] = LINK_DEPTH then
    error "credit link overrun";
  end;
  credit_link[b] := credit_link[b] + 1;
end;

procedure take_credit(b: Bank);
begin
  credit_link[b] := credit_link[b] - 1;
  if credits[b] >= INITIAL_CREDITS then
    error "landing credit returned twice";
  end;
  credits[b] := credits[b] + 1;
end;

procedure send_result(b: Bank);
var r: Result;
begin
  r := walk[b].entry[0];
  for i: 0..RESULT_DEPTH-2 do
    walk[b].entry[i] := walk[b].entry[i + 1];
  end;
  undefine walk[b].entry[RESULT_DEPTH-1];
  walk[b].count := walk[b].count - 1;

  if result_link[b].count = LINK_DEPTH then
    error "result link overrun";
  end;
  result_link[b].entry[result_link[b].count] := r;
  result_link[b].count := result_link[b].count + 1;
  credits[b] := credits[b] - 1;
end;

function idle(): boolean;
begin
  for b: Bank do
    if queue[b].count != 0 | walk[b].count != 0 | result_link[b].count != 0
       | credit_link[b] != 0 | credits[b] != INITIAL_CREDITS then
      return false;
    end;
    for s: Slot do
      if landing[b].slot[s].full then
        return false;
      end;
    end;
  end;
  return live = 0 & output_fifo.count = 0 & out_credit_link = 0
         & out_credits = OUTPUT_DEPTH;
end;

startstate "reset"
begin
  for b: Bank do
    queue[b].count := 0;
    undefine queue[b].entry;
    walk[b].count := 0;
    undefine walk[b].entry;
    credits[b] := (FAULT = NO_CREDIT_AT_RESET) ? 0 : INITIAL_CREDITS;
    result_link[b].count := 0;
    undefine result_link[b].entry;
    credit_link[b] := 0;
    for s: Slot do
      landing[b].slot[s].full := false;
      undefine landing[b].slot[s].entry;
    end;
    landing[b].write := 0;
    landing[b].read := 0;
  end;
  round_robin := 0;
  for t: Tag do
    reorder[t].state := FREE;
    undefine reorder[t].lap;
  end;
  head := 0;
  tail := 0;
  tail_lap := false;
  live := 0;
  out_credits := OUTPUT_DEPTH;
  output_fifo.count := 0;
  undefine output_fifo.entry;
  out_credit_link := 0;
  expect_tag := 0;
  expect_lap := false;
end;

-- key taken: tag allocated in arrival order, key sent to its bank's queue

ruleset b: Bank do
  rule "take key"
    live < TAGS & queue[b].count < QUEUE_DEPTH
  ==>
  begin
    if reorder[tail].state != FREE then
      error "tag reused while live";
    end;
    reorder[tail].state := WAITING;
    reorder[tail].lap := tail_lap;
    queue[b].entry[queue[b].count].tag := tail;
    queue[b].entry[queue[b].count].lap := tail_lap;
    queue[b].count := queue[b].count + 1;
    if tail = TAGS - 1 then
      tail_lap := !tail_lap;
    end;
    tail := next_tag(tail);
    live := live + 1;
  end;
end;

-- bank

ruleset b: Bank do
  rule "bank admits key to walk"
    queue[b].count > 0 & walk[b].count < RESULT_DEPTH
  ==>
  begin
    walk[b].entry[walk[b].count] := queue[b].entry[0];
    walk[b].count := walk[b].count + 1;
    for i: 0..QUEUE_DEPTH-1 do
      if i < QUEUE_DEPTH - 1 then
        queue[b].entry[i] := queue[b].entry[i + 1];
      end;
    end;
    undefine queue[b].entry[QUEUE_DEPTH-1];
    queue[b].count := queue[b].count - 1;
  end;

  rule "bank sends result"
    walk[b].count > 0 & credits[b] > 0
  ==>
  begin
    send_result(b);
  end;

  rule "bank takes credit"
    credit_link[b] > 0
  ==>
  begin
    take_credit(b);
  end;
end;

-- landing slots

ruleset b: Bank do
  rule "result lands"
    result_link[b].count > 0
  ==>
  begin
    alias slot: landing[b].slot[landing[b].write] do
      if slot.full then
        error "landing slot written while full";
      end;
      slot.full := true;
      slot.entry := result_link[b].entry[0];
    end;
    landing[b].write := next_slot(landing[b].write);

    for i: 0..LINK_DEPTH-2 do
      result_link[b].entry[i] := result_link[b].entry[i + 1];
    end;
    undefine result_link[b].entry[LINK_DEPTH-1];
    result_link[b].count := result_link[b].count - 1;

    if FAULT = DOUBLE_CREDIT then
      send_credit(b);
    end;
  end;
end;

-- arbiter: one grant a cycle, round robin from the bank after the last grant

rule "arbiter grants"
  exists b: Bank do landing[b].slot[landing[b].read].full end
==>
var
  granted: Bank;
  found: boolean;
  r: Result;
begin
  found := false;
  for i: Bank do
    if !found & landing[(round_robin + i) % BANKS].slot[landing[(round_robin + i) % BANKS].read].full then
      granted := (round_robin + i) % BANKS;
      found := true;
    end;
  end;

  alias slot: landing[granted].slot[landing[granted].read] do
    r := slot.entry;
    slot.full := false;
    undefine slot.entry;
  end;
  if FAULT = TAG_FROM_OTHER_BANK then
    alias other: landing[(granted + 1) % BANKS].slot[landing[(granted + 1) % BANKS].read] do
      if other.full then
        r.tag := other.entry.tag;
      end;
    end;
  end;
  landing[granted].read := next_slot(landing[granted].read);

  alias entry: reorder[r.tag] do
    if entry.state != WAITING | entry.lap != r.lap then
      error "result written at another key's tag";
    end;
    entry.state := WRITTEN;
  end;
  if FAULT = FREE_AT_WRITE then
    live := live - 1;
  end;

  send_credit(granted);
  round_robin := (granted + 1) % BANKS;
end;

-- reorder buffer read into the output path, against output credits

ruleset t: Tag do
  rule "reorder buffer read"
    reorder[t].state = WRITTEN & (out_credits > 0 | FAULT = NO_OUTPUT_CREDIT)
    & (t = head | FAULT = READ_ANY)
  ==>
  begin
    if output_fifo.count = OUTPUT_DEPTH then
      error "output FIFO written while full";
    end;
    output_fifo.entry[output_fifo.count].tag := t;
    output_fifo.entry[output_fifo.count].lap := reorder[t].lap;
    output_fifo.count := output_fifo.count + 1;
    if out_credits > 0 then
      out_credits := out_credits - 1;
    end;

    reorder[t].state := FREE;
    undefine reorder[t].lap;
    if t = head then
      head := next_tag(head);
      if FAULT != FREE_AT_WRITE then
        live := live - 1;
      end;
    end;
  end;
end;

-- receiver at the east edge, and the output credit back to the partition

rule "receiver takes result"
  output_fifo.count > 0
==>
begin
  if output_fifo.entry[0].tag != expect_tag | output_fifo.entry[0].lap != expect_lap then
    error "result left out of order";
  end;
  if expect_tag = TAGS - 1 then
    expect_lap := !expect_lap;
  end;
  expect_tag := next_tag(expect_tag);

  for i: 0..OUTPUT_DEPTH-2 do
    output_fifo.entry[i] := output_fifo.entry[i + 1];
  end;
  undefine output_fifo.entry[OUTPUT_DEPTH-1];
  output_fifo.count := output_fifo.count - 1;

  if out_credit_link = OUTPUT_DEPTH + 1 then
    error "output credit link overrun";
  end;
  out_credit_link := out_credit_link + 1;
end;

rule "output credit returns"
  out_credit_link > 0
==>
begin
  out_credit_link := out_credit_link - 1;
  if out_credits = OUTPUT_DEPTH then
    error "output credit returned twice";
  end;
  out_credits := out_credits + 1;
end;

-- properties

liveness "every key taken leaves"
  idle();

-- collisions that the run must reach

cover "both banks hold results"
  forall b: Bank do walk[b].count > 0 end;

cover "arbiter chooses between banks"
  forall b: Bank do landing[b].slot[landing[b].read].full end;

cover "landing slots of a bank full"
  exists b: Bank do forall s: Slot do landing[b].slot[s].full end end;

cover "bank out of credits with a result ready"
  exists b: Bank do credits[b] = 0 & walk[b].count > 0 end;

cover "later results written while the head waits"
  reorder[head].state = WAITING & exists t: Tag do reorder[t].state = WRITTEN end;

cover "every tag live"
  live = TAGS;

cover "output FIFO full"
  output_fifo.count = OUTPUT_DEPTH;
