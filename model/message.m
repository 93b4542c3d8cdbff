-- Lane and engine message model

const
  -- Lend half of the tail region to the head region, as a lane with four banks
  -- does. The lending tail region holds four blocks, so that a block left
  -- behind by a drain fits in its half short of the end. Only queue 0 receives
  -- flits then, which leaves room for a ring of two blocks and a core depth of 2.
  LEND : false;

  CORE_DEPTH : LEND ? 2 : 1;
  BLOCK_FLITS : 2;
  HEAD_BLOCKS : 1;
  TAIL_BLOCKS : LEND ? 4 : 2;
  RING_BLOCKS : LEND ? 2 : 1;
  EJECT_DEPTH : 1;
  REQUEST_DEPTH : 2;
  BEAT_DEPTH : 2;
  GO_DEPTH : 2;
  MESSAGE_DEPTH : 2;
  REORDER_DEPTH : 2;

  -- Scale the 8-flit drain threshold (two blocks) to two model blocks.
  DRAIN_THRESHOLD : 2 * BLOCK_FLITS;

  -- Select a fault: 0 none, 1 shared refill reserve, 2 decrement when the
  -- refill lands, 3 refills take tail space, 4 lent half returned one read
  -- early, 5 first lap opened with the head region empty
  FAULT : 0;
  SHARED_RESERVE : FAULT = 1;
  EARLY_DECREMENT : FAULT = 2;
  NO_RESERVE : FAULT = 3;
  EARLY_RETURN : FAULT = 4;
  EMPTY_LAP : FAULT = 5;

  HEAD_FLITS : HEAD_BLOCKS * BLOCK_FLITS;
  TAIL_FLITS : TAIL_BLOCKS * BLOCK_FLITS;
  HALF_BLOCKS : TAIL_BLOCKS / 2;
  HALF_FLITS : HALF_BLOCKS * BLOCK_FLITS;
  REGION_BLOCKS : HEAD_BLOCKS + (LEND ? HALF_BLOCKS : 0);
  REGION_FLITS : REGION_BLOCKS * BLOCK_FLITS;
  HELD_MAX : CORE_DEPTH + EJECT_DEPTH + HEAD_FLITS + RING_BLOCKS * BLOCK_FLITS + TAIL_FLITS;

  -- The lane starts and ends a loan at 8 flits, more than the block that a
  -- drain leaves behind and less than a lent half. Three flits keep both.
  LEND_THRESHOLD : BLOCK_FLITS + 1;

  -- Rotate the tail region by whole halves where it can lend, by blocks otherwise
  ROTATE_FLITS : LEND ? HALF_FLITS : BLOCK_FLITS;

type
  queue_id : 0..1;
  seq_number : 0..HELD_MAX - 1;
  flit_count : 0..HELD_MAX;
  block_index : 0..BLOCK_FLITS - 1;
  tail_slot : 0..TAIL_FLITS - 1;
  head_slot : 0..REGION_FLITS - 1;
  region_block : 0..REGION_BLOCKS - 1;
  place : 0..HEAD_FLITS + TAIL_FLITS - 1;
  ring_slot : 0..RING_BLOCKS - 1;
  ring_count : 0..RING_BLOCKS;

  flit : record
    queue : queue_id;
    seq : seq_number;
  end;

  flit_fifo_eject : record
    entry : array [0..EJECT_DEPTH - 1] of flit;
    count : 0..EJECT_DEPTH;
  end;

  flit_fifo_beat : record
    entry : array [0..BEAT_DEPTH - 1] of flit;
    count : 0..BEAT_DEPTH;
  end;

  block_data : array [block_index] of seq_number;

  -- Slots are physical. A head slot at or above HEAD_FLITS lies in the lent half.
  tail_region : record
    slot : array [tail_slot] of seq_number;
    read : tail_slot;
    count : 0..TAIL_FLITS;
    requested : 0..TAIL_BLOCKS;
    lent : boolean;
  end;

  head_region : record
    slot : array [0..HEAD_FLITS - 1] of seq_number;
    read : head_slot;
    count : 0..REGION_FLITS;
    reserved : 0..REGION_FLITS;
    block : region_block;
    laps : 0..2;
    landing : array [region_block] of place;
  end;

  request_kind : enum { DRAIN_REQUEST, REFILL_REQUEST };

  request : record
    kind : request_kind;
    queue : queue_id;
  end;

  message_kind : enum { DRAIN_GO, DRAIN_RETRY, COMMIT };

  message : record
    kind : message_kind;
    queue : queue_id;
  end;

  ring_state : record
    head : ring_slot;
    reading : ring_count;
    committed : ring_count;
    writing : ring_count;
    awaiting : ring_count;
    memory : array [ring_slot] of block_data;
    write_data : array [ring_slot] of block_data;
  end;

  reorder_entry : record
    queue : queue_id;
    slot : ring_slot;
    data : block_data;
    returned : boolean;
    sent : 0..BLOCK_FLITS;
  end;

var
  -- Lane spill state
  credit : array [queue_id] of 0..CORE_DEPTH;
  direct : array [queue_id] of 0..CORE_DEPTH;
  spilled : array [queue_id] of flit_count;
  tail : array [queue_id] of tail_region;
  head : array [queue_id] of head_region;
  uncommitted : array [queue_id] of ring_count;
  committed : array [queue_id] of ring_count;
  eject : flit_fifo_eject;

  -- Drain chain toward the engine
  requests : record
    entry : array [0..REQUEST_DEPTH - 1] of request;
    count : 0..REQUEST_DEPTH;
  end;
  drain_beats : flit_fifo_beat;

  -- Engine
  ring : array [queue_id] of ring_state;
  go_order : record
    entry : array [0..GO_DEPTH - 1] of queue_id;
    count : 0..GO_DEPTH;
  end;
  write_block : record
    data : block_data;
    count : 0..BLOCK_FLITS;
  end;
  reorder : record
    entry : array [0..REORDER_DEPTH - 1] of reorder_entry;
    count : 0..REORDER_DEPTH;
  end;

  -- Refill bus toward the lane
  messages : record
    entry : array [0..MESSAGE_DEPTH - 1] of message;
    count : 0..MESSAGE_DEPTH;
  end;
  refill_beats : flit_fifo_beat;

  -- Core receive side
  core_queue : array [queue_id] of 0..CORE_DEPTH;
  holding : boolean;
  held : queue_id;

  -- Sequence numbers are kept relative to the next flit that the core expects, so a
  -- delivered flit must carry 0 and every held flit of its queue then moves down by one.
  outstanding : array [queue_id] of flit_count;

-- Find the queues that receive flits
function arrives(q : queue_id) : boolean;
begin
  return !LEND | q = 0;
end;

-- Step a tail slot, staying in the own half while the other half is lent
function tail_add(q : queue_id; s : tail_slot; step : 0..TAIL_FLITS) : tail_slot;
begin
  if tail[q].lent then
    return s - s % HALF_FLITS + (s % HALF_FLITS + step) % HALF_FLITS;
  end;
  return (s + step) % TAIL_FLITS;
end;

-- Step a head slot, entering the lent half only while a lap is open
function head_step(s : head_slot; link : boolean) : head_slot;
begin
  if s = HEAD_FLITS - 1 then
    if link then
      return HEAD_FLITS;
    end;
    return 0;
  end;
  if s = REGION_FLITS - 1 then
    return 0;
  end;
  return s + 1;
end;

-- Place a head slot, taking the half that the tail region does not hold
function head_place(q : queue_id; s : head_slot) : place;
begin
  if s < HEAD_FLITS then
    return s;
  end;
  if tail[q].read < HALF_FLITS then
    return s + HALF_FLITS;
  end;
  return s;
end;

-- Count staging blocks
function tail_offset(q : queue_id) : block_index;
begin
  return tail[q].read % BLOCK_FLITS;
end;

function head_offset(q : queue_id) : block_index;
begin
  return head[q].read % BLOCK_FLITS;
end;

function tail_used_blocks(q : queue_id) : 0..TAIL_BLOCKS;
begin
  return (tail[q].count + tail_offset(q) + BLOCK_FLITS - 1) / BLOCK_FLITS;
end;

function head_used_blocks(q : queue_id) : 0..REGION_BLOCKS;
begin
  return (head[q].count + head[q].reserved + head_offset(q) + BLOCK_FLITS - 1) / BLOCK_FLITS;
end;

-- Check the lending conditions
function tail_clear(q : queue_id) : boolean;
begin
  return tail[q].read % HALF_FLITS + tail[q].count < HALF_FLITS;
end;

function tail_busy(q : queue_id) : boolean;
begin
  return tail[q].count >= LEND_THRESHOLD;
end;

-- Open a lap through the lent half
-- A first lap needs a flit or a reserved block in the head region, because the
-- reader of an empty head region waits at its start. The reader must also be
-- short of the last head slot, since it steps there on the old lap count when
-- both happen in one cycle. A second lap follows a reader still in the first.
function lend_open(q : queue_id) : boolean;
begin
  if !LEND | !tail[q].lent | tail_busy(q) then
    return false;
  end;
  alias h : head[q] do
    if h.laps = 0 then
      return (h.count + h.reserved != 0 | EMPTY_LAP) & h.read != HEAD_FLITS - 1;
    end;
    return h.laps = 1 & h.count + h.reserved <= REGION_FLITS - BLOCK_FLITS;
  end;
end;

function block_lent(q : queue_id) : boolean;
begin
  return head[q].block = HEAD_BLOCKS & lend_open(q);
end;

function next_block(q : queue_id) : region_block;
begin
  if head[q].block = HEAD_BLOCKS & !lend_open(q) then
    return 0;
  end;
  return head[q].block;
end;

-- Without the reserve, a refill takes its block from the tail region, which
-- spills may already have filled.
function tail_has_room(q : queue_id) : boolean;
begin
  if NO_RESERVE then
    return tail[q].count + tail_offset(q) + head_used_blocks(q) * BLOCK_FLITS < TAIL_FLITS;
  end;
  if tail[q].lent then
    return tail[q].count + tail_offset(q) < HALF_FLITS;
  end;
  return tail[q].count + tail_offset(q) < TAIL_FLITS;
end;

function head_has_room(q : queue_id) : boolean;
begin
  if SHARED_RESERVE then
    return head_used_blocks(0) + head_used_blocks(1) < HEAD_BLOCKS;
  end;
  if NO_RESERVE then
    return head_used_blocks(q) < HEAD_BLOCKS
           & head_used_blocks(q) + tail_used_blocks(q) < TAIL_BLOCKS;
  end;
  alias h : head[q] do
    if block_lent(q) then
      return true;
    end;
    if h.laps = 0 then
      return h.count + h.reserved <= HEAD_FLITS - BLOCK_FLITS;
    end;
    return h.block != HEAD_BLOCKS & h.count + h.reserved <= REGION_FLITS - BLOCK_FLITS;
  end;
end;

function in_memory(q : queue_id) : 0..16;
begin
  return tail[q].requested + uncommitted[q] + committed[q] + head[q].reserved;
end;

-- Count written staging slots
function staged(q : queue_id) : 0..64;
var
  n : 0..64;
begin
  n := 0;
  for i := 0 to HEAD_FLITS - 1 do
    if !isundefined(head[q].slot[i]) then
      n := n + 1;
    end;
  end;
  for i : tail_slot do
    if !isundefined(tail[q].slot[i]) then
      n := n + 1;
    end;
  end;
  return n;
end;

function spill_held(q : queue_id) : 0..64;
var
  n : 0..64;
begin
  n := tail[q].count + head[q].count;
  for i := 0 to BEAT_DEPTH - 1 do
    if i < drain_beats.count & drain_beats.entry[i].queue = q then
      n := n + 1;
    end;
    if i < refill_beats.count & refill_beats.entry[i].queue = q then
      n := n + 1;
    end;
  end;
  if go_order.count > 0 & go_order.entry[0] = q then
    n := n + write_block.count;
  end;
  n := n + (ring[q].writing + ring[q].committed) * BLOCK_FLITS;
  for i := 0 to REORDER_DEPTH - 1 do
    if i < reorder.count & reorder.entry[i].queue = q then
      n := n + BLOCK_FLITS - reorder.entry[i].sent;
    end;
  end;
  return n;
end;

function eject_held(q : queue_id) : 0..EJECT_DEPTH;
var
  n : 0..EJECT_DEPTH;
begin
  n := 0;
  for i := 0 to EJECT_DEPTH - 1 do
    if i < eject.count & eject.entry[i].queue = q then
      n := n + 1;
    end;
  end;
  return n;
end;

function ring_used(q : queue_id) : 0..RING_BLOCKS * 4;
begin
  return ring[q].reading + ring[q].committed + ring[q].writing + ring[q].awaiting;
end;

-- Renumber after a delivery
procedure lower_seq(var s : seq_number);
begin
  if s = 0 then
    error "flit delivered twice";
  end;
  s := s - 1;
end;

procedure lower_block(var b : block_data);
begin
  for i : block_index do
    if !isundefined(b[i]) then
      lower_seq(b[i]);
    end;
  end;
end;

procedure renumber(q : queue_id);
begin
  for i := 0 to EJECT_DEPTH - 1 do
    if i < eject.count & eject.entry[i].queue = q then
      lower_seq(eject.entry[i].seq);
    end;
  end;
  for i : tail_slot do
    if !isundefined(tail[q].slot[i]) then
      lower_seq(tail[q].slot[i]);
    end;
  end;
  for i := 0 to HEAD_FLITS - 1 do
    if !isundefined(head[q].slot[i]) then
      lower_seq(head[q].slot[i]);
    end;
  end;
  for i := 0 to BEAT_DEPTH - 1 do
    if i < drain_beats.count & drain_beats.entry[i].queue = q then
      lower_seq(drain_beats.entry[i].seq);
    end;
    if i < refill_beats.count & refill_beats.entry[i].queue = q then
      lower_seq(refill_beats.entry[i].seq);
    end;
  end;
  if go_order.count > 0 & go_order.entry[0] = q then
    lower_block(write_block.data);
  end;
  for s : ring_slot do
    lower_block(ring[q].memory[s]);
    lower_block(ring[q].write_data[s]);
  end;
  for i := 0 to REORDER_DEPTH - 1 do
    if i < reorder.count & reorder.entry[i].queue = q then
      lower_block(reorder.entry[i].data);
    end;
  end;
  outstanding[q] := outstanding[q] - 1;
end;

-- Hand a flit to the core
procedure deliver(q : queue_id; s : seq_number);
begin
  if s != 0 then
    error "flit delivered out of order";
  end;
  core_queue[q] := core_queue[q] + 1;
  if holding & held != q then
    holding := false;
    undefine held;
  end;
  renumber(q);
end;

-- Move FIFO entries down
procedure pop_eject();
begin
  for i := 0 to EJECT_DEPTH - 1 do
    if i + 1 < eject.count then
      eject.entry[i] := eject.entry[i + 1];
    end;
  end;
  eject.count := eject.count - 1;
  undefine eject.entry[eject.count];
end;

procedure pop_beat(var fifo : flit_fifo_beat);
begin
  for i := 0 to BEAT_DEPTH - 1 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
end;

procedure push_beat(var fifo : flit_fifo_beat; q : queue_id; s : seq_number);
begin
  fifo.entry[fifo.count].queue := q;
  fifo.entry[fifo.count].seq := s;
  fifo.count := fifo.count + 1;
end;

procedure pop_request();
begin
  for i := 0 to REQUEST_DEPTH - 1 do
    if i + 1 < requests.count then
      requests.entry[i] := requests.entry[i + 1];
    end;
  end;
  requests.count := requests.count - 1;
  undefine requests.entry[requests.count];
end;

procedure push_request(k : request_kind; q : queue_id);
begin
  requests.entry[requests.count].kind := k;
  requests.entry[requests.count].queue := q;
  requests.count := requests.count + 1;
end;

procedure pop_message();
begin
  for i := 0 to MESSAGE_DEPTH - 1 do
    if i + 1 < messages.count then
      messages.entry[i] := messages.entry[i + 1];
    end;
  end;
  messages.count := messages.count - 1;
  undefine messages.entry[messages.count];
end;

procedure push_message(k : message_kind; q : queue_id);
begin
  messages.entry[messages.count].kind := k;
  messages.entry[messages.count].queue := q;
  messages.count := messages.count + 1;
end;

procedure pop_go();
begin
  for i := 0 to GO_DEPTH - 1 do
    if i + 1 < go_order.count then
      go_order.entry[i] := go_order.entry[i + 1];
    end;
  end;
  go_order.count := go_order.count - 1;
  undefine go_order.entry[go_order.count];
end;

procedure pop_reorder();
begin
  for i := 0 to REORDER_DEPTH - 1 do
    if i + 1 < reorder.count then
      reorder.entry[i] := reorder.entry[i + 1];
    end;
  end;
  reorder.count := reorder.count - 1;
  undefine reorder.entry[reorder.count];
end;

-- Write and read staging slots
procedure stage_write(q : queue_id; p : place; s : seq_number);
begin
  if p < HEAD_FLITS then
    if !isundefined(head[q].slot[p]) then
      error "staging slot overwritten";
    end;
    head[q].slot[p] := s;
  else
    if !isundefined(tail[q].slot[p - HEAD_FLITS]) then
      error "staging slot overwritten";
    end;
    tail[q].slot[p - HEAD_FLITS] := s;
  end;
end;

procedure stage_take(q : queue_id; p : place; var s : seq_number);
begin
  if p < HEAD_FLITS then
    if isundefined(head[q].slot[p]) then
      error "staging slot read before written";
    end;
    s := head[q].slot[p];
    undefine head[q].slot[p];
  else
    if isundefined(tail[q].slot[p - HEAD_FLITS]) then
      error "staging slot read before written";
    end;
    s := tail[q].slot[p - HEAD_FLITS];
    undefine tail[q].slot[p - HEAD_FLITS];
  end;
end;

-- Rotate the tail region so that its read slot lies in the first rotation step
-- Only the position of the tail region relative to its halves matters, and
-- head slots in the lent half follow the rotation, so this merges equal states.
procedure rotate_tail(q : queue_id);
var
  shift : 0..TAIL_FLITS - 1;
  moved : array [tail_slot] of seq_number;
begin
  shift := tail[q].read - tail[q].read % ROTATE_FLITS;
  if shift > 0 then
    undefine moved;
    for i : tail_slot do
      if !isundefined(tail[q].slot[(i + shift) % TAIL_FLITS]) then
        moved[i] := tail[q].slot[(i + shift) % TAIL_FLITS];
      end;
    end;
    for i : tail_slot do
      if isundefined(moved[i]) then
        undefine tail[q].slot[i];
      else
        tail[q].slot[i] := moved[i];
      end;
    end;
    tail[q].read := tail[q].read - shift;
    for i : region_block do
      if !isundefined(head[q].landing[i]) then
        if head[q].landing[i] >= HEAD_FLITS then
          head[q].landing[i] := HEAD_FLITS + (head[q].landing[i] - HEAD_FLITS + TAIL_FLITS - shift) % TAIL_FLITS;
        end;
      end;
    end;
  end;
end;

-- Take the oldest flit of a region
procedure pop_tail(q : queue_id; var s : seq_number);
begin
  stage_take(q, HEAD_FLITS + tail[q].read, s);
  tail[q].read := tail_add(q, tail[q].read, 1);
  tail[q].count := tail[q].count - 1;
  rotate_tail(q);
end;

-- The lap through the lent half closes when the reader leaves its last slot.
procedure pop_head(q : queue_id; var s : seq_number);
var
  lap_end : boolean;
begin
  alias h : head[q] do
    stage_take(q, head_place(q, h.read), s);
    if EARLY_RETURN then
      lap_end := h.read >= HEAD_FLITS & h.read = REGION_FLITS - 2;
    else
      lap_end := h.read >= HEAD_FLITS & h.read = REGION_FLITS - 1;
    end;
    h.read := head_step(h.read, h.laps != 0);
    if lap_end then
      h.laps := h.laps - 1;
    end;
    h.count := h.count - 1;
  end;
end;

startstate "reset"
begin
  undefine tail;
  undefine head;
  undefine eject;
  undefine requests;
  undefine drain_beats;
  undefine ring;
  undefine go_order;
  undefine write_block;
  undefine reorder;
  undefine messages;
  undefine refill_beats;
  undefine held;
  for q : queue_id do
    credit[q] := CORE_DEPTH;
    direct[q] := 0;
    spilled[q] := 0;
    tail[q].read := 0;
    tail[q].count := 0;
    tail[q].requested := 0;
    tail[q].lent := false;
    head[q].read := 0;
    head[q].count := 0;
    head[q].reserved := 0;
    head[q].block := 0;
    head[q].laps := 0;
    uncommitted[q] := 0;
    committed[q] := 0;
    ring[q].head := 0;
    ring[q].reading := 0;
    ring[q].committed := 0;
    ring[q].writing := 0;
    ring[q].awaiting := 0;
    core_queue[q] := 0;
    outstanding[q] := 0;
  end;
  eject.count := 0;
  requests.count := 0;
  drain_beats.count := 0;
  go_order.count := 0;
  write_block.count := 0;
  reorder.count := 0;
  messages.count := 0;
  refill_beats.count := 0;
  holding := false;
end;

ruleset q : queue_id do

  -- Spill decision
  rule "flit goes direct"
    arrives(q) & spilled[q] = 0 & credit[q] > 0 & eject.count < EJECT_DEPTH
  ==>
  begin
    credit[q] := credit[q] - 1;
    direct[q] := direct[q] + 1;
    eject.entry[eject.count].queue := q;
    eject.entry[eject.count].seq := outstanding[q];
    eject.count := eject.count + 1;
    outstanding[q] := outstanding[q] + 1;
  end;

  rule "flit spills to tail"
    arrives(q) & !(spilled[q] = 0 & credit[q] > 0 & eject.count < EJECT_DEPTH)
    & tail_has_room(q)
  ==>
  begin
    alias t : tail[q] do
      stage_write(q, HEAD_FLITS + tail_add(q, t.read, t.count), outstanding[q]);
      t.count := t.count + 1;
    end;
    spilled[q] := spilled[q] + 1;
    outstanding[q] := outstanding[q] + 1;
  end;

  -- Reinjection sequencer
  rule "reinject from head"
    credit[q] > 0 & direct[q] = 0 & (spilled[q] > 0 | EARLY_DECREMENT)
    & head[q].count > 0
  ==>
  var
    s : seq_number;
  begin
    pop_head(q, s);
    credit[q] := credit[q] - 1;
    if !EARLY_DECREMENT then
      spilled[q] := spilled[q] - 1;
    end;
    deliver(q, s);
  end;

  rule "reinject from tail"
    credit[q] > 0 & direct[q] = 0 & spilled[q] > 0
    & head[q].count = 0 & in_memory(q) = 0 & tail[q].count > 0
  ==>
  var
    s : seq_number;
  begin
    pop_tail(q, s);
    credit[q] := credit[q] - 1;
    if !EARLY_DECREMENT then
      spilled[q] := spilled[q] - 1;
    end;
    deliver(q, s);
  end;

  -- Drain and refill requests
  rule "request drain"
    tail_offset(q) = 0
    & tail[q].count >= (tail[q].requested + 1) * BLOCK_FLITS
    & tail[q].count >= DRAIN_THRESHOLD
    & requests.count < REQUEST_DEPTH
  ==>
  begin
    tail[q].requested := tail[q].requested + 1;
    push_request(DRAIN_REQUEST, q);
  end;

  rule "request refill"
    committed[q] > 0 & head_has_room(q) & requests.count < REQUEST_DEPTH
  ==>
  var
    b : region_block;
  begin
    alias h : head[q] do
      b := next_block(q);
      if block_lent(q) then
        h.laps := h.laps + 1;
      end;
      h.landing[(h.reserved + BLOCK_FLITS - 1) / BLOCK_FLITS] := head_place(q, b * BLOCK_FLITS);
      h.block := (b + 1) % REGION_BLOCKS;
      h.reserved := h.reserved + BLOCK_FLITS;
    end;
    committed[q] := committed[q] - 1;
    push_request(REFILL_REQUEST, q);
  end;

  -- Lending
  rule "tail lends half"
    LEND & !tail[q].lent & tail_clear(q) & tail[q].count < LEND_THRESHOLD
    & tail[q].requested = 0 & committed[q] > 0 & credit[q] > 0
  ==>
  begin
    tail[q].lent := true;
  end;

  rule "tail takes half back"
    tail[q].lent & tail_clear(q) & tail_busy(q) & head[q].laps = 0
  ==>
  begin
    tail[q].lent := false;
  end;

  -- Memory write response
  rule "memory answers write"
    ring[q].writing > 0 & messages.count < MESSAGE_DEPTH
  ==>
  var
    s : ring_slot;
  begin
    s := (ring[q].head + ring[q].reading + ring[q].committed) % RING_BLOCKS;
    ring[q].memory[s] := ring[q].write_data[s];
    undefine ring[q].write_data[s];
    ring[q].writing := ring[q].writing - 1;
    ring[q].committed := ring[q].committed + 1;
    push_message(COMMIT, q);
  end;

  -- Core side
  rule "core frees entry"
    core_queue[q] > 0 & !(holding & held = q)
  ==>
  begin
    core_queue[q] := core_queue[q] - 1;
    credit[q] := credit[q] + 1;
  end;

  rule "core waits for other queue"
    arrives(q) & arrives(1 - q) & !holding & outstanding[1 - q] > 0
  ==>
  begin
    holding := true;
    held := q;
  end;

end;

-- Direct path to the core
rule "eject direct flit"
  eject.count > 0
==>
var
  f : flit;
begin
  f := eject.entry[0];
  pop_eject();
  direct[f.queue] := direct[f.queue] - 1;
  deliver(f.queue, f.seq);
end;

-- Lane receives a message
rule "lane takes message"
  messages.count > 0
  & (messages.entry[0].kind != DRAIN_GO | drain_beats.count + BLOCK_FLITS <= BEAT_DEPTH)
==>
var
  m : message;
  s : seq_number;
begin
  m := messages.entry[0];
  pop_message();
  alias t : tail[m.queue] do
    switch m.kind
    case DRAIN_GO:
      if t.requested = 0 then
        error "DRAIN_GO without a drain request";
      end;
      assert tail_offset(m.queue) = 0 & t.count >= BLOCK_FLITS "drained block not whole in tail";
      for i : block_index do
        pop_tail(m.queue, s);
        push_beat(drain_beats, m.queue, s);
      end;
      t.requested := t.requested - 1;
      uncommitted[m.queue] := uncommitted[m.queue] + 1;
    case DRAIN_RETRY:
      if t.requested = 0 then
        error "DRAIN_RETRY without a drain request";
      end;
      t.requested := t.requested - 1;
    case COMMIT:
      if uncommitted[m.queue] = 0 then
        error "COMMIT without a drained block";
      end;
      uncommitted[m.queue] := uncommitted[m.queue] - 1;
      committed[m.queue] := committed[m.queue] + 1;
    end;
  end;
end;

-- Lane receives a refill beat
rule "refill beat lands in head"
  refill_beats.count > 0
==>
var
  f : flit;
  landed : block_index;
begin
  f := refill_beats.entry[0];
  pop_beat(refill_beats);
  alias h : head[f.queue] do
    if h.reserved = 0 then
      error "refill beat without a refill request";
    end;
    landed := (BLOCK_FLITS - h.reserved % BLOCK_FLITS) % BLOCK_FLITS;
    stage_write(f.queue, h.landing[0] + landed, f.seq);
    h.count := h.count + 1;
    h.reserved := h.reserved - 1;

    -- Move to the next reserved block
    if h.reserved % BLOCK_FLITS = 0 then
      for i : region_block do
        if i < h.reserved / BLOCK_FLITS then
          h.landing[i] := h.landing[i + 1];
        end;
      end;
      undefine h.landing[h.reserved / BLOCK_FLITS];
    end;
  end;
  if EARLY_DECREMENT then
    spilled[f.queue] := spilled[f.queue] - 1;
  end;
end;

-- Engine takes a request
rule "engine takes request"
  requests.count > 0
  & (requests.entry[0].kind = DRAIN_REQUEST
       -> messages.count < MESSAGE_DEPTH
          & (ring_used(requests.entry[0].queue) = RING_BLOCKS | go_order.count < GO_DEPTH))
  & (requests.entry[0].kind = REFILL_REQUEST -> reorder.count < REORDER_DEPTH)
==>
var
  r : request;
begin
  r := requests.entry[0];
  pop_request();
  alias g : ring[r.queue] do
    switch r.kind
    case DRAIN_REQUEST:
      if ring_used(r.queue) = RING_BLOCKS then
        push_message(DRAIN_RETRY, r.queue);
      else
        g.awaiting := g.awaiting + 1;
        go_order.entry[go_order.count] := r.queue;
        go_order.count := go_order.count + 1;
        push_message(DRAIN_GO, r.queue);
      end;
    case REFILL_REQUEST:
      if g.committed = 0 then
        error "refill request without a committed block";
      end;
      alias e : reorder.entry[reorder.count] do
        e.queue := r.queue;
        e.slot := (g.head + g.reading) % RING_BLOCKS;
        e.returned := false;
        e.sent := 0;
      end;
      reorder.count := reorder.count + 1;
      g.committed := g.committed - 1;
      g.reading := g.reading + 1;
    end;
  end;
end;

-- Engine receives a drain beat
rule "engine takes drain beat"
  drain_beats.count > 0
==>
var
  f : flit;
  s : ring_slot;
begin
  f := drain_beats.entry[0];
  pop_beat(drain_beats);
  if go_order.count = 0 then
    error "drain beat without a DRAIN_GO";
  end;
  if go_order.entry[0] != f.queue then
    error "drain beat for another ring";
  end;
  write_block.data[write_block.count] := f.seq;
  write_block.count := write_block.count + 1;
  if write_block.count = BLOCK_FLITS then
    alias g : ring[f.queue] do
      s := (g.head + g.reading + g.committed + g.writing) % RING_BLOCKS;
      g.write_data[s] := write_block.data;
      g.awaiting := g.awaiting - 1;
      g.writing := g.writing + 1;
    end;
    undefine write_block.data;
    write_block.count := 0;
    pop_go();
  end;
end;

-- Memory serves reads in any order
ruleset i : 0..REORDER_DEPTH - 1 do
  rule "memory answers read"
    i < reorder.count & !reorder.entry[i].returned
  ==>
  begin
    alias e : reorder.entry[i] do
      if isundefined(ring[e.queue].memory[e.slot][0]) then
        error "refill read of ring data not yet written";
      end;
      e.data := ring[e.queue].memory[e.slot];
      e.returned := true;
      undefine ring[e.queue].memory[e.slot];
    end;
  end;
end;

-- Reorder buffer sends in allocation order
rule "engine sends refill beat"
  reorder.count > 0 & reorder.entry[0].returned & refill_beats.count < BEAT_DEPTH
==>
begin
  alias e : reorder.entry[0] do
    push_beat(refill_beats, e.queue, e.data[e.sent]);
    undefine e.data[e.sent];
    e.sent := e.sent + 1;
    if e.sent = BLOCK_FLITS then
      alias g : ring[e.queue] do
        g.head := (g.head + 1) % RING_BLOCKS;
        g.reading := g.reading - 1;
      end;
      pop_reorder();
    end;
  end;
end;

-- Credits and counts
ruleset q : queue_id do

  invariant "core credits conserved"
    credit[q] + direct[q] + core_queue[q] = CORE_DEPTH;

  invariant "direct count matches ejection queue"
    direct[q] = eject_held(q);

  invariant "spilled count matches held flits"
    spilled[q] = spill_held(q);

  invariant "no flit lost or duplicated"
    outstanding[q] = direct[q] + spill_held(q);

  invariant "staging slots hold the counted flits"
    staged(q) = tail[q].count + head[q].count;

  invariant "lane and engine agree on ring blocks"
    tail[q].requested + uncommitted[q] + committed[q] + (head[q].reserved + BLOCK_FLITS - 1) / BLOCK_FLITS
      >= ring_used(q);

end;

liveness "accepted flits reach the core"
  outstanding[0] = 0 & outstanding[1] = 0;
