-- =============================================================================
-- gvsp_stream.m: block reassembly of one stream over a lossy network
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  WINDOW_WORDS   : 2;                          -- 4 in the design
  WORD_BITS      : 2;                          -- 64
  ID_LIMIT       : 6;                          -- 2^20, sizes LAST and RECEIVED
  BLOCK_IDS      : 4;                          -- 2^64
  STALE_DISTANCE : 1;                          -- 16
  ID_RANGE       : ID_LIMIT - 1;               -- 2^20 - 1, lowest ID discarded
  LAST_TRAILER   : ID_LIMIT - 1;
  BASE_MAX       : ID_LIMIT / WORD_BITS - 1;   -- 2^14 - 1
  RECEIVED_MAX   : ID_LIMIT - 1;               -- 2^20 - 1

type
  block_t   : 0..BLOCK_IDS-1;
  id_t      : 0..ID_LIMIT;                     -- ID_LIMIT stands for every higher ID
  packet_t  : 0..ID_LIMIT-1;
  trailer_t : 1..LAST_TRAILER;
  count_t   : 0..ID_LIMIT;
  base_t    : 0..BASE_MAX;
  word_t    : 0..BASE_MAX+1+WINDOW_WORDS;
  bank_t    : 0..WINDOW_WORDS-1;
  bit_t     : 0..WORD_BITS-1;
  run_t     : 0..WINDOW_WORDS;
  slot_t    : 0..1;                            -- 0 newest block, 1 the one before
  format_t  : enum { LEADER, PAYLOAD, TRAILER };
  bits_t    : array [bit_t] of boolean;
  packets_t : array [packet_t] of boolean;

  flight_t : record
    live    : boolean;
    block   : block_t;
    trailer : trailer_t;
    current : boolean;                         -- this instance is the receiver's block
  end;

  context_t : record
    active       : boolean;
    done         : boolean;
    trailer_seen : boolean;
    block        : block_t;
    base         : base_t;
    last         : packet_t;
    received     : count_t;
  end;

  host_t : record
    open    : boolean;                         -- placements of a block, no end yet
    block   : block_t;
    placed  : packets_t;
    trailer : boolean;
    ended   : array [block_t] of boolean;      -- CLOSE or COMPLETE sent
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  newest   : block_t;
  flight   : array [slot_t] of flight_t;
  context  : context_t;
  bitmap   : array [bank_t] of bits_t;
  accepted : packets_t;
  host     : host_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function behind(current : block_t; other : block_t) : block_t;
begin
  return (current - other + BLOCK_IDS) % BLOCK_IDS;
end;

-- The model has only BLOCK_IDS block IDs, so a camera that runs further ahead
-- of the receiver would wrap onto the receiver's block. The 64-bit count never
-- wraps, and this guard stands for that.
function reachable(block : block_t) : boolean;
begin
  return !context.active
       | (behind(context.block, block) > STALE_DISTANCE);
end;

function bank_of(word : word_t) : bank_t;
begin
  return word % WINDOW_WORDS;
end;

function full(bank : bank_t) : boolean;
begin
  return forall bit : bit_t do bitmap[bank][bit] end;
end;

function leading_ones(bank : bank_t) : count_t;
var
  run : count_t;
begin
  run := 0;
  while run < WORD_BITS & bitmap[bank][run] do
    run := run + 1;
  end;
  return run;
end;

function highest_placed() : count_t;
var
  highest : count_t;
begin
  highest := 0;
  for id : packet_t do
    if host.placed[id] then
      highest := id;
    end;
  end;
  return highest;
end;

function placed_count() : count_t;
var
  count : count_t;
begin
  count := 0;
  for id : packet_t do
    if host.placed[id] then
      count := count + 1;
    end;
  end;
  return count;
end;

function accepted_count() : count_t;
var
  count : count_t;
begin
  count := 0;
  for id : packet_t do
    if accepted[id] then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure host_reset();
begin
  host.open := false;
  undefine host.block;
  undefine host.placed;
  undefine host.trailer;
  for block : block_t do
    host.ended[block] := false;
  end;
end;

procedure retire(slot : slot_t);
begin
  flight[slot].live := false;
  undefine flight[slot].block;
  undefine flight[slot].trailer;
  undefine flight[slot].current;
end;

procedure forget_window();
begin
  undefine context.base;
  undefine context.last;
  undefine context.received;
  undefine context.trailer_seen;
  undefine bitmap;
  undefine accepted;
end;

-- -----------------------------------------------------------------------------
-- Descriptor stream checks
-- -----------------------------------------------------------------------------

procedure host_open(block : block_t);
begin
  host.open := true;
  host.block := block;
  for id : packet_t do
    host.placed[id] := false;
  end;
  host.trailer := false;
end;

procedure host_end(block : block_t);
begin
  assert !host.ended[block] "second CLOSE or COMPLETE of one block";
  host.ended[block] := true;
  host.open := false;
  undefine host.block;
  undefine host.placed;
  undefine host.trailer;
end;

procedure place(slot : slot_t; block : block_t; id : packet_t; format : format_t);
begin
  assert flight[slot].current "packet of another block instance placed";
  assert !host.ended[block] "placement after the CLOSE or COMPLETE of its block";

  if !host.open then
    host_open(block);
  elsif host.block != block then
    error "placement of a new block before the CLOSE of the old one";
  elsif host.placed[id] then
    error "packet placed twice in one block";
  end;

  host.placed[id] := true;
  if format = TRAILER then
    host.trailer := true;
  end;
end;

procedure emit_close(block : block_t; missing : count_t);
begin
  if host.open then
    assert host.block = block "CLOSE of a block other than the one being placed";
    assert missing = highest_placed() + 1 - placed_count() "CLOSE missing count wrong";
  else
    assert missing = 0 "CLOSE with missing packets but no placement";
  end;
  host_end(block);
end;

procedure emit_complete(block : block_t; received : count_t);
begin
  assert host.open "COMPLETE of a block with no placement";
  assert host.block = block "COMPLETE of a block other than the one being placed";
  assert host.trailer "COMPLETE before the trailer was placed";
  assert forall id : packet_t do id > highest_placed() | host.placed[id] end
    "COMPLETE with a packet below the trailer never placed";
  assert received = placed_count() "COMPLETE count differs from placements";
  host_end(block);
end;

-- -----------------------------------------------------------------------------
-- Receiver
-- -----------------------------------------------------------------------------

procedure open_block(slot : slot_t; block : block_t);
begin
  context.active := true;
  context.done := false;
  context.trailer_seen := false;
  context.block := block;
  context.base := 0;
  context.last := 0;
  context.received := 0;

  -- The bitmap still holds the bits of the last block, so opening clears it.
  for bank : bank_t do
    for bit : bit_t do
      bitmap[bank][bit] := false;
    end;
  end;
  for id : packet_t do
    accepted[id] := false;
  end;

  for other : slot_t do
    if flight[other].live then
      flight[other].current := (other = slot);
    end;
  end;
end;

procedure force_window(id : packet_t);
var
  old_base : base_t;
  new_base : base_t;
begin
  old_base := context.base;
  new_base := id / WORD_BITS - (WINDOW_WORDS - 1);
  for word := old_base to old_base + WINDOW_WORDS - 1 do
    if word < new_base then
      for bit : bit_t do
        bitmap[bank_of(word)][bit] := false;
      end;
    end;
  end;
  context.base := new_base;
end;

procedure advance_window(block : block_t);
var
  run           : run_t;
  first_missing : count_t;
begin
  run := 0;
  while run < WINDOW_WORDS & full(bank_of(context.base + run)) do
    run := run + 1;
  end;

  if run = WINDOW_WORDS then
    first_missing := (context.base + run) * WORD_BITS;
  else
    first_missing := (context.base + run) * WORD_BITS
                   + leading_ones(bank_of(context.base + run));
  end;

  for step : bank_t do
    if step < run then
      for bit : bit_t do
        bitmap[bank_of(context.base + step)][bit] := false;
      end;
    end;
  end;
  assert context.base + run <= BASE_MAX "window base overflows its field";
  context.base := context.base + run;

  -- A forced advance can skip a lost packet, after which the window alone
  -- would show the block as complete, so the count must also cover 0..LAST.
  if context.trailer_seen & context.received = context.last + 1 then
    assert first_missing > context.last "count complete but window is not";
    emit_complete(block, context.received);
    context.done := true;
    forget_window();
  end;
end;

procedure accept(slot : slot_t; block : block_t; id : packet_t; format : format_t);
begin
  bitmap[bank_of(id / WORD_BITS)][id % WORD_BITS] := true;
  accepted[id] := true;
  assert context.received < RECEIVED_MAX "received count overflows its field";
  context.received := context.received + 1;
  if format = TRAILER then
    context.trailer_seen := true;
    context.last := id;
  elsif id > context.last then
    context.last := id;
  end;

  place(slot, block, id, format);
  advance_window(block);
end;

procedure receive(slot : slot_t; id : id_t);
var
  block  : block_t;
  format : format_t;
begin
  block := flight[slot].block;
  if id = 0 then
    format := LEADER;
  elsif id = flight[slot].trailer then
    format := TRAILER;
  else
    format := PAYLOAD;
  end;

  -- block check
  if !context.active then
    open_block(slot, block);
  elsif context.block = block then
    -- same block
  elsif behind(context.block, block) >= 1 & behind(context.block, block) <= STALE_DISTANCE then
    return;
  elsif !context.done & context.received = 0 & !context.trailer_seen then
    emit_close(context.block, 0);
    open_block(slot, block);
  elsif !context.done then
    emit_close(context.block, context.last + 1 - context.received);
    open_block(slot, block);
  elsif context.done then
    open_block(slot, block);
  else
    error "block check: unexpected context";
  end;

  -- packet check
  -- IDs from ID_LIMIT - 1 up are out of range, so that a block can neither
  -- move the base past its field nor count ID_LIMIT packets.
  if id >= ID_RANGE then
    return;
  elsif context.done then
    return;
  elsif context.trailer_seen & id > context.last then
    return;
  elsif format = TRAILER & id < context.last then
    return;
  elsif id < context.base * WORD_BITS then
    return;
  elsif id >= (context.base + WINDOW_WORDS) * WORD_BITS then
    force_window(id);
    assert !bitmap[bank_of(id / WORD_BITS)][id % WORD_BITS] "forced advance kept the packet's bit";
    accept(slot, block, id, format);
  elsif bitmap[bank_of(id / WORD_BITS)][id % WORD_BITS] then
    return;
  elsif !bitmap[bank_of(id / WORD_BITS)][id % WORD_BITS] then
    accept(slot, block, id, format);
  else
    error "packet check: unexpected packet";
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "reset"
begin
  newest := BLOCK_IDS - 1;
  for slot : slot_t do
    retire(slot);
  end;
  context.active := false;
  undefine context.done;
  undefine context.block;
  forget_window();
  host_reset();
end;

-- -----------------------------------------------------------------------------
-- Camera
-- -----------------------------------------------------------------------------

ruleset trailer : trailer_t do
  rule "camera starts the next block"
    reachable((newest + 1) % BLOCK_IDS)
  ==>
  begin
    newest := (newest + 1) % BLOCK_IDS;
    host.ended[newest] := false;
    if flight[0].live then
      flight[1] := flight[0];
    else
      retire(1);
    end;
    flight[0].live := true;
    flight[0].block := newest;
    flight[0].trailer := trailer;
    flight[0].current := false;
  end;
end;

-- A restart needs a quiet network, because a late packet of the old count
-- would otherwise close the new block. A restart onto the receiver's block or
-- up to STALE_DISTANCE below it also needs STREAM_CLEAR first, which
-- reachable() enforces while the context is active.
ruleset block : block_t; trailer : trailer_t do
  rule "camera restarts its block count"
    !flight[0].live & !flight[1].live & reachable(block)
  ==>
  begin
    newest := block;
    host.ended[block] := false;
    flight[0].live := true;
    flight[0].block := block;
    flight[0].trailer := trailer;
    flight[0].current := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Network
-- -----------------------------------------------------------------------------

-- The network can deliver any packet of a live block at any time, any number
-- of times, or never. That covers loss, duplication and reordering within and
-- across the live blocks. A block stops being live when the camera is two
-- blocks past it, which stands for the limit on how late a packet may arrive.

ruleset slot : slot_t; id : id_t do
  rule "packet arrives"
    flight[slot].live & (id <= flight[slot].trailer | id = ID_LIMIT)
  ==>
  begin
    receive(slot, id);
  end;
end;

ruleset slot : slot_t do
  rule "network has no more packets of a block"
    flight[slot].live
  ==>
  begin
    retire(slot);
  end;
end;

-- -----------------------------------------------------------------------------
-- Host
-- -----------------------------------------------------------------------------

rule "STREAM_CLEAR"
  context.active
==>
begin
  context.active := false;
  undefine context.done;
  undefine context.block;
  forget_window();
  for slot : slot_t do
    if flight[slot].live then
      flight[slot].current := false;
    end;
  end;
  host_reset();
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

invariant "bitmap holds exactly the accepted packets of the window"
  context.active & !context.done ->
    forall word : word_t do
      (word < context.base | word >= context.base + WINDOW_WORDS) |
      forall bit : bit_t do
        bitmap[bank_of(word)][bit] =
          (word * WORD_BITS + bit < ID_LIMIT & accepted[word * WORD_BITS + bit])
      end
    end;

invariant "window never rests on a full word"
  context.active & !context.done -> !full(bank_of(context.base));

invariant "received counts the accepted packets"
  context.active & !context.done ->
    context.received = accepted_count();

invariant "last is the trailer or the highest accepted packet"
  context.active & !context.done & context.received > 0 ->
    accepted[context.last] &
    forall id : packet_t do id <= context.last | !accepted[id] end;

invariant "a block with every packet accepted has completed"
  context.active & !context.done & context.trailer_seen ->
    exists id : packet_t do id <= context.last & !accepted[id] end;
