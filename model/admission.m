-- Admission pipeline of one stream with the boundary commit, cycle by cycle.
-- One rule is one clock edge: the rulesets choose the inputs of the cycle and
-- the body computes every register's next value from the current state.

const
  -- broken variants, selected by FAULT, each with the failure it must show
  NONE: 0;
  COMMIT_AT_ONCE: 1;  -- key searched with a mixed boundary set
  STALL_SEARCH: 2;  -- key searched with a mixed boundary set
  SHORT_BUFFER: 3;  -- dispatch buffer written while full
  READY_FROM_OLD_COUNT: 4;  -- key input FIFO written while full
  TAG_OFF_BY_ONE: 5;  -- tag reused while live
  LOST_QUEUE_CREDIT: 6;  -- the stream stops draining
  SHALLOW_BUFFER: 7;  -- cover "keys back to back from stage 1 to the dispatch register" not hit
  NO_DONE_WAIT: 8;  -- during a commit
  KEY_CREDIT_ON_ARRIVAL: 9;  -- key buffer written while full
  EXTRA_QUEUE_CREDIT: 10;  -- bank queue written while full
  FAULT: NONE;

  STAGES: 2;
  DISPATCH_DEPTH: (FAULT = SHALLOW_BUFFER) ? STAGES + 1 : STAGES + 2;
  KEY_FIFO_DEPTH: 2;
  -- enough key credits for keys back to back from stage 1 to the dispatch register
  KEY_BUFFER_DEPTH: STAGES + 2;
  QUEUE_DEPTH: 1;
  BANKS: 2;
  TAGS: DISPATCH_DEPTH + QUEUE_DEPTH;
  QUEUE_CREDITS: (FAULT = EXTRA_QUEUE_CREDIT) ? QUEUE_DEPTH + 1 : QUEUE_DEPTH;

  BUFFER_SIZE: (FAULT = SHORT_BUFFER) ? DISPATCH_DEPTH - 1 : DISPATCH_DEPTH;
  BACKLOG_LIMIT: 4095;

type
  Stage: 1..STAGES;
  Bank: 0..BANKS-1;
  Tag: 0..TAGS-1;
  Request: enum { IDLE, SHADOW_WRITE, COMMIT };
  TagState: enum { FREE, LIVE, TAKEN };

  -- set is the boundary set (old or new) that the key met in stage 1
  SearchKey: record
    valid: boolean;
    tag: Tag;
    set: boolean;
  end;

  TableKey: record
    valid: boolean;
    tag: Tag;
    bank: Bank;
  end;

  Dispatch: record
    valid: boolean;
    tag: Tag;
    bank: Bank;
  end;

  Entry: record
    tag: Tag;
    bank: Bank;
  end;

  Queue: record
    count: 0..QUEUE_DEPTH;
    tag: array [0..QUEUE_DEPTH-1] of Tag;
  end;

var
  -- top key input stage
  key_fifo: 0..KEY_FIFO_DEPTH;
  key_ready: boolean;
  key_credits: 0..KEY_BUFFER_DEPTH;
  key_bus: boolean;
  key_credit_bus: boolean;

  -- search-and-reorder partition: key buffer, tags, search, range table
  key_buffer: 0..KEY_BUFFER_DEPTH;
  key_credit_out: boolean;
  tag_state: array [Tag] of TagState;
  live: 0..TAGS;
  search: array [Stage] of SearchKey;
  table: TableKey;

  -- dispatch buffer and register, queue credits
  buffer_count: 0..DISPATCH_DEPTH;
  buffer: array [0..DISPATCH_DEPTH-1] of Entry;
  dispatch: Dispatch;
  queue_credits: array [Bank] of 0..QUEUE_DEPTH + 1;

  -- boundaries and the register bus
  shadow: boolean;
  active: array [Stage] of boolean;
  wave: 0..STAGES;
  decoder_busy: boolean;
  cfg_done: boolean;

  -- top bus flops and banks
  dispatch_bus: Dispatch;
  queue: array [Bank] of Queue;
  queue_credit_out: array [Bank] of boolean;
  queue_credit_bus: array [Bank] of boolean;

function inside_search(): 0..STAGES + 1;
var n: 0..STAGES + 1;
begin
  n := 0;
  for k: Stage do
    if search[k].valid then
      n := n + 1;
    end;
  end;
  if table.valid then
    n := n + 1;
  end;
  return n;
end;

-- tags are held as ages from the oldest live tag, so the ring position is not
-- part of the state; the tag after the newest is the oldest when all are live

procedure release_oldest();
begin
  for t: Tag do
    if t + 1 < TAGS then
      tag_state[t] := tag_state[t + 1];
    else
      tag_state[t] := FREE;
    end;
  end;
  live := live - 1;

  for k: Stage do
    if search[k].valid then
      search[k].tag := search[k].tag - 1;
    end;
  end;
  if table.valid then
    table.tag := table.tag - 1;
  end;
  for i: 0..DISPATCH_DEPTH-1 do
    if i < buffer_count then
      buffer[i].tag := buffer[i].tag - 1;
    end;
  end;
  if dispatch.valid then
    dispatch.tag := dispatch.tag - 1;
  end;
  if dispatch_bus.valid then
    dispatch_bus.tag := dispatch_bus.tag - 1;
  end;
  for b: Bank do
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue[b].count then
        queue[b].tag[i] := queue[b].tag[i] - 1;
      end;
    end;
  end;
end;

procedure flip_sets();
begin
  shadow := !shadow;
  for k: Stage do
    active[k] := !active[k];
    if k > 1 & search[k].valid then
      search[k].set := !search[k].set;
    end;
  end;
end;

function idle(): boolean;
begin
  for k: Stage do
    if search[k].valid then
      return false;
    end;
  end;
  for b: Bank do
    if queue[b].count != 0 | queue_credits[b] != QUEUE_CREDITS
       | queue_credit_out[b] | queue_credit_bus[b] then
      return false;
    end;
  end;
  return key_fifo = 0 & key_ready & key_credits = KEY_BUFFER_DEPTH & !key_bus
         & !key_credit_bus & key_buffer = 0 & !key_credit_out & live = 0
         & !table.valid & buffer_count = 0 & !dispatch.valid & !dispatch_bus.valid
         & wave = 0 & !decoder_busy & !cfg_done;
end;

-- work left before the stream is idle: a key counts three per step to go, so that each
-- step outweighs the credit it releases, and a credit counts one per flop to go
function backlog(): 0..BACKLOG_LIMIT;
var n: 0..BACKLOG_LIMIT;
begin
  n := 3 * (9 + STAGES) * key_fifo + 3 * (7 + STAGES) * key_buffer;
  if key_bus then
    n := n + 3 * (8 + STAGES);
  end;
  for k: Stage do
    if search[k].valid then
      n := n + 3 * (7 + STAGES - k);
    end;
  end;
  if table.valid then
    n := n + 18;
  end;
  n := n + 15 * buffer_count;
  if dispatch.valid then
    n := n + 12;
  end;
  if dispatch_bus.valid then
    n := n + 9;
  end;
  for b: Bank do
    n := n + 6 * queue[b].count;
    if queue_credit_out[b] then
      n := n + 2;
    end;
    if queue_credit_bus[b] then
      n := n + 1;
    end;
  end;
  for t: Tag do
    if tag_state[t] = TAKEN then
      n := n + 3;
    end;
  end;
  if key_credit_out then
    n := n + 2;
  end;
  if key_credit_bus then
    n := n + 1;
  end;
  if wave != 0 then
    n := n + STAGES - wave + 3;
  end;
  if cfg_done then
    n := n + 2;
  end;
  if decoder_busy then
    n := n + 1;
  end;
  return n;
end;

startstate "reset"
begin
  key_fifo := 0;
  key_ready := true;
  key_credits := KEY_BUFFER_DEPTH;
  key_bus := false;
  key_credit_bus := false;

  key_buffer := 0;
  key_credit_out := false;
  for t: Tag do
    tag_state[t] := FREE;
  end;
  live := 0;
  for k: Stage do
    search[k].valid := false;
    undefine search[k].tag;
    undefine search[k].set;
  end;
  table.valid := false;
  undefine table.tag;
  undefine table.bank;

  buffer_count := 0;
  undefine buffer;
  dispatch.valid := false;
  undefine dispatch.tag;
  undefine dispatch.bank;
  for b: Bank do
    queue_credits[b] := QUEUE_CREDITS;
  end;

  shadow := false;
  for k: Stage do
    active[k] := false;
  end;
  wave := 0;
  decoder_busy := false;
  cfg_done := false;

  dispatch_bus.valid := false;
  undefine dispatch_bus.tag;
  undefine dispatch_bus.bank;
  for b: Bank do
    queue[b].count := 0;
    undefine queue[b].tag;
    queue_credit_out[b] := false;
    queue_credit_bus[b] := false;
  end;
end;

-- inputs of the cycle: a key at the port, the bank that the range table gives
-- the key in the last search stage, each bank taking a key from its queue, the
-- reorder buffer reading its oldest tag, and a request from the register decoder

ruleset
  key_valid: boolean;
  bank_of_key: Bank;
  take_0: boolean;
  take_1: boolean;
  read_oldest: boolean;
  request: Request
do
rule "clock"
  (key_ready | !key_valid)
  & (search[STAGES].valid | bank_of_key = 0)
  & (queue[0].count > 0 | !take_0)
  & (queue[1].count > 0 | !take_1)
  & (tag_state[0] = TAKEN | !read_oldest)
  & (!decoder_busy | request = IDLE | FAULT = NO_DONE_WAIT)
==>
var
  take: array [Bank] of boolean;
  port_transfer: boolean;
  send_key: boolean;
  stall: boolean;
  admit: boolean;
  head_out: boolean;
  bypass: boolean;
  out_key: Dispatch;
  table_next: TableKey;
  fifo_next: 0..KEY_FIFO_DEPTH + 1;
  count_next: 0..DISPATCH_DEPTH + 1;
  queue_next: 0..QUEUE_DEPTH + 1;
  copying: boolean;
  done_seen: boolean;
  draining: boolean;
  was_idle: boolean;
  backlog_before: 0..BACKLOG_LIMIT;
begin
  take[0] := take_0;
  take[1] := take_1;
  done_seen := cfg_done;

  -- the drain cycle: no new key or request, every bank takes, the oldest result is read
  draining := !key_valid & bank_of_key = 0
              & take_0 = (queue[0].count > 0) & take_1 = (queue[1].count > 0)
              & read_oldest = (tag_state[0] = TAKEN) & request = IDLE;
  was_idle := idle();
  backlog_before := backlog();

  -- decisions, all from the current state

  port_transfer := key_valid & key_ready;
  send_key := key_fifo > 0 & key_credits > 0;

  stall := FAULT = STALL_SEARCH & table.valid & queue_credits[table.bank] = 0;

  admit := key_buffer > 0
           & live < ((FAULT = TAG_OFF_BY_ONE) ? TAGS + 1 : TAGS)
           & ((FAULT = STALL_SEARCH) ? !stall
                                     : DISPATCH_DEPTH - buffer_count > inside_search());

  head_out := buffer_count > 0 & queue_credits[buffer[0].bank] > 0;
  bypass := buffer_count = 0 & table.valid & queue_credits[table.bank] > 0;

  -- boundary set seen by each search stage

  for k: Stage do
    if k > 1 & search[k].valid then
      if search[k].set != active[k] then
        error "key searched with a mixed boundary set";
      end;
    end;
  end;

  -- banks take keys and return queue credits, through the top bus flop

  for b: Bank do
    if queue_credit_bus[b]
       & !(FAULT = LOST_QUEUE_CREDIT & b = 1 & queue_credit_bus[0]) then
      queue_credits[b] := queue_credits[b] + 1;
    end;
    queue_credit_bus[b] := queue_credit_out[b];
    queue_credit_out[b] := take[b];
  end;

  for b: Bank do
    queue_next := queue[b].count;
    if take[b] then
      tag_state[queue[b].tag[0]] := TAKEN;
      for i: 0..QUEUE_DEPTH-1 do
        if i + 1 < queue[b].count then
          queue[b].tag[i] := queue[b].tag[i + 1];
        else
          undefine queue[b].tag[i];
        end;
      end;
      queue_next := queue_next - 1;
    end;
    if dispatch_bus.valid & dispatch_bus.bank = b then
      if queue_next = QUEUE_DEPTH then
        error "bank queue written while full";
      end;
      queue[b].tag[queue_next] := dispatch_bus.tag;
      queue_next := queue_next + 1;
    end;
    queue[b].count := queue_next;
  end;

  dispatch_bus := dispatch;

  -- dispatch register, from the buffer head or past an empty buffer

  if FAULT = STALL_SEARCH then
    head_out := false;
    bypass := table.valid & !stall;
  end;

  out_key.valid := head_out | bypass;
  if head_out then
    out_key.tag := buffer[0].tag;
    out_key.bank := buffer[0].bank;
  elsif bypass then
    out_key.tag := table.tag;
    out_key.bank := table.bank;
  else
    undefine out_key.tag;
    undefine out_key.bank;
  end;
  if out_key.valid then
    queue_credits[out_key.bank] := queue_credits[out_key.bank] - 1;
  end;
  dispatch := out_key;

  -- dispatch buffer

  count_next := buffer_count;
  if head_out then
    for i: 0..DISPATCH_DEPTH-1 do
      if i + 1 < buffer_count then
        buffer[i] := buffer[i + 1];
      else
        undefine buffer[i];
      end;
    end;
    count_next := count_next - 1;
  end;
  if table.valid & !bypass & FAULT != STALL_SEARCH then
    if count_next = BUFFER_SIZE then
      error "dispatch buffer written while full";
    end;
    buffer[count_next].tag := table.tag;
    buffer[count_next].bank := table.bank;
    count_next := count_next + 1;
  end;
  buffer_count := count_next;

  -- range-table stage and the search stages, which hold only in the stalling variant

  if !stall then
    table_next.valid := search[STAGES].valid;
    if search[STAGES].valid then
      table_next.tag := search[STAGES].tag;
      table_next.bank := bank_of_key;
    else
      undefine table_next.tag;
      undefine table_next.bank;
    end;
    table := table_next;

    for j: 0..STAGES-2 do
      alias k: STAGES - j do
        search[k] := search[k - 1];
        if k = 2 & search[1].valid then
          search[2].set := active[1];
        end;
      end;
    end;

    search[1].valid := admit;
    undefine search[1].set;
    if admit & live < TAGS then
      search[1].tag := live;
    else
      undefine search[1].tag;
    end;
  end;

  -- tags: allocated at admission, freed when the reorder buffer reads them

  if admit then
    if live = TAGS then
      error "tag reused while live";
    end;
    tag_state[live] := LIVE;
    live := live + 1;
  end;
  if read_oldest then
    release_oldest();
  end;

  -- key buffer

  if key_buffer + (key_bus ? 1 : 0) - (admit ? 1 : 0) > KEY_BUFFER_DEPTH then
    error "key buffer written while full";
  end;
  key_buffer := key_buffer + (key_bus ? 1 : 0) - (admit ? 1 : 0);

  -- top key input stage with its registered ready

  key_credits := key_credits - (send_key ? 1 : 0) + (key_credit_bus ? 1 : 0);
  key_credit_bus := key_credit_out;
  key_credit_out := (FAULT = KEY_CREDIT_ON_ARRIVAL) ? key_bus : admit;
  key_bus := send_key;
  fifo_next := key_fifo + (port_transfer ? 1 : 0) - (send_key ? 1 : 0);
  if fifo_next > KEY_FIFO_DEPTH then
    error "key input FIFO written while full";
  end;
  if FAULT = READY_FROM_OLD_COUNT then
    key_ready := key_fifo < KEY_FIFO_DEPTH;
  else
    key_ready := fifo_next < KEY_FIFO_DEPTH;
  end;
  key_fifo := fifo_next;

  -- register bus: the decoder sends one request at a time and the next only
  -- after the done pulse, the partition acts on a request in its arrival cycle

  copying := wave != 0;
  cfg_done := false;
  if copying then
    active[wave] := shadow;
    if wave = STAGES then
      wave := 0;
      cfg_done := true;
    else
      wave := wave + 1;
    end;
  end;

  switch request
  case SHADOW_WRITE:
    if copying then
      error "shadow write during a commit";
    end;
    shadow := !active[STAGES];
    cfg_done := true;
  case COMMIT:
    if copying then
      error "commit during a commit";
    end;
    if FAULT = COMMIT_AT_ONCE then
      for k: Stage do
        active[k] := shadow;
      end;
      cfg_done := true;
    else
      active[1] := shadow;
      if STAGES = 1 then
        cfg_done := true;
      else
        wave := 2;
      end;
    end;
  end;

  decoder_busy := (decoder_busy & !done_seen) | request != IDLE;

  -- only the sameness of boundary sets matters, so the state is kept with
  -- the last stage's set named false
  if active[STAGES] then
    flip_sets();
  end;

  -- a drain cycle must lower the backlog, so that draining reaches idle from every state
  if draining & !was_idle & backlog() >= backlog_before then
    error "the stream stops draining";
  end;
end;
end;

-- collisions that the run must reach

-- reachable only when a key is admitted while every stage holds one
cover "keys back to back from stage 1 to the dispatch register"
  dispatch.valid & table.valid & forall k: Stage do search[k].valid end;

cover "the commit wave reaches a stage holding a key"
  wave != 0 & search[wave].valid & active[wave] != shadow;

cover "dispatch buffer full"
  buffer_count = BUFFER_SIZE;

cover "both bank queues full"
  forall b: Bank do queue[b].count = QUEUE_DEPTH end;

cover "every tag live"
  live = TAGS;

cover "key input FIFO full"
  key_fifo = KEY_FIFO_DEPTH & !key_ready;

cover "key buffer full"
  key_buffer = KEY_BUFFER_DEPTH;
