-- =============================================================================
-- engine_pipeline.m: context engine pipeline against its grant order
-- =============================================================================

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  GRANT_INTERVAL : 8;
  LAST_CYCLE     : 8;                          -- write-back
  MATCH_CYCLE    : 1;
  CONTEXT_CYCLE  : 3;
  BITMAP_CYCLE   : 5;
  UPDATE_CYCLE   : 7;
  SLOTS          : 2;

type
  stream_t : 0..1;                             -- 256 in the design
  index_t  : 0..1;                             -- 256 hash sets
  way_t    : 0..1;
  key_t    : 0..1;                             -- source address and UDP port
  word_t   : 0..1;                             -- 4 banks
  bit_t    : 0..1;                             -- 64 bits a word
  age_t    : 0..LAST_CYCLE;
  slot_t   : 0..SLOTS-1;
  bits_t   : array [bit_t] of boolean;
  words_t  : array [word_t] of bits_t;
  kind_t   : enum { HEADER, MATCH_WRITE, STREAM_CLEAR, CONTEXT_READ };
  macro_t  : enum { MATCH_WAY0, MATCH_WAY1, CONTEXT, BANK0, BANK1 };

  entry_t : record
    valid  : boolean;
    key    : key_t;
    stream : stream_t;
  end;

  operation_t : record
    busy          : boolean;
    kind          : kind_t;
    age           : age_t;

    -- request
    index         : index_t;
    key           : key_t;
    bit           : bit_t;
    way           : way_t;
    entry         : entry_t;
    stream        : stream_t;

    -- pipeline registers
    ways          : array [way_t] of entry_t;
    hit           : boolean;
    base          : word_t;
    words         : words_t;
    accept        : boolean;
    new_base      : word_t;
    new_words     : words_t;

    -- sequential reference at grant
    expect_hit    : boolean;
    expect_stream : stream_t;
    expect_accept : boolean;
    expect_base   : word_t;
    expect_words  : words_t;
  end;

  tables_t : record
    match   : array [way_t] of array [index_t] of entry_t;
    context : array [stream_t] of word_t;
    bitmap  : array [word_t] of array [stream_t] of bits_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  engine    : tables_t;
  reference : tables_t;
  slot      : array [slot_t] of operation_t;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function match_hit(entry : entry_t; key : key_t) : boolean;
begin
  return entry.valid & entry.key = key;
end;

function may_grant() : boolean;
begin
  return forall s : slot_t do !slot[s].busy | slot[s].age >= GRANT_INTERVAL end;
end;

function free_slot() : slot_t;
begin
  for s : slot_t do
    if !slot[s].busy then
      return s;
    end;
  end;
  error "no free pipeline slot";
  return 0;
end;

function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  return a.valid = b.valid & (!a.valid | (a.key = b.key & a.stream = b.stream));
end;

function same_tables() : boolean;
begin
  return (forall w : way_t do forall i : index_t do
            same_entry(engine.match[w][i], reference.match[w][i]) end end)
       & engine.context = reference.context
       & engine.bitmap = reference.bitmap;
end;

procedure clear_operation(s : slot_t);
begin
  undefine slot[s];
  slot[s].busy := false;
end;

procedure clear_tables(var tables : tables_t);
begin
  for w : way_t do
    for i : index_t do
      tables.match[w][i].valid := false;
      undefine tables.match[w][i].key;
      undefine tables.match[w][i].stream;
    end;
  end;
  for s : stream_t do
    tables.context[s] := 0;
    for w : word_t do
      for b : bit_t do
        tables.bitmap[w][s][b] := false;
      end;
    end;
  end;
end;

-- The header update keeps only the part that carries the hazard. The context
-- holds the window base, which selects the bitmap word that the header's bit
-- is set in, and a full word is cleared and moves the base on.
procedure update(base : word_t; words : words_t; bit : bit_t;
                 var accept : boolean; var new_base : word_t; var new_words : words_t);
begin
  new_words := words;
  new_base := base;
  accept := !words[base][bit];
  if accept then
    new_words[base][bit] := true;
    if forall b : bit_t do new_words[base][b] end then
      for b : bit_t do
        new_words[base][b] := false;
      end;
      new_base := 1 - base;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Grant: the reference applies the operation at once
-- -----------------------------------------------------------------------------

procedure grant(s : slot_t);
var
  words     : words_t;
  accept    : boolean;
  new_base  : word_t;
  new_words : words_t;
begin
  slot[s].busy := true;
  slot[s].age := 0;

  switch slot[s].kind
  case HEADER:
    if match_hit(reference.match[0][slot[s].index], slot[s].key) then
      slot[s].expect_hit := true;
      slot[s].expect_stream := reference.match[0][slot[s].index].stream;
    elsif match_hit(reference.match[1][slot[s].index], slot[s].key) then
      slot[s].expect_hit := true;
      slot[s].expect_stream := reference.match[1][slot[s].index].stream;
    else
      slot[s].expect_hit := false;
    end;
    if slot[s].expect_hit then
      for w : word_t do
        words[w] := reference.bitmap[w][slot[s].expect_stream];
      end;
      update(reference.context[slot[s].expect_stream], words, slot[s].bit,
             accept, new_base, new_words);
      slot[s].expect_accept := accept;
      slot[s].expect_base := new_base;
      slot[s].expect_words := new_words;
      reference.context[slot[s].expect_stream] := new_base;
      for w : word_t do
        reference.bitmap[w][slot[s].expect_stream] := new_words[w];
      end;
    end;

  case MATCH_WRITE:
    reference.match[slot[s].way][slot[s].index] := slot[s].entry;

  case STREAM_CLEAR:
    reference.context[slot[s].stream] := 0;
    for w : word_t do
      for b : bit_t do
        reference.bitmap[w][slot[s].stream][b] := false;
      end;
    end;

  case CONTEXT_READ:
    slot[s].expect_base := reference.context[slot[s].stream];

  else
    error "grant of an unknown operation";
  end;
end;

-- -----------------------------------------------------------------------------
-- One clock cycle
-- -----------------------------------------------------------------------------

-- An SRAM access in cycle t is sampled at the edge that ends t, so a read in t
-- returns every write of an earlier cycle, and a macro takes one access a cycle.
procedure use(var used : array [macro_t] of boolean; macro : macro_t);
begin
  assert !used[macro] "two accesses to one single-port macro in a cycle";
  used[macro] := true;
end;

procedure step(s : slot_t; var used : array [macro_t] of boolean);
var
  accept    : boolean;
  new_base  : word_t;
  new_words : words_t;
begin
  switch slot[s].kind
  case HEADER:
    switch slot[s].age
    case 0, 2, 4, 6:
    case MATCH_CYCLE:
      use(used, MATCH_WAY0);
      use(used, MATCH_WAY1);
      for w : way_t do
        slot[s].ways[w] := engine.match[w][slot[s].index];
      end;
    case CONTEXT_CYCLE:
      if match_hit(slot[s].ways[0], slot[s].key) then
        slot[s].hit := true;
        slot[s].stream := slot[s].ways[0].stream;
      elsif match_hit(slot[s].ways[1], slot[s].key) then
        slot[s].hit := true;
        slot[s].stream := slot[s].ways[1].stream;
      else
        slot[s].hit := false;
      end;
      assert slot[s].hit = slot[s].expect_hit "header missed a match table change";
      if slot[s].hit then
        assert slot[s].stream = slot[s].expect_stream "header matched the wrong stream";
        use(used, CONTEXT);
        slot[s].base := engine.context[slot[s].stream];
      else
        undefine slot[s].bit;
      end;
      undefine slot[s].ways;
      undefine slot[s].index;
      undefine slot[s].key;
      undefine slot[s].expect_hit;
      undefine slot[s].expect_stream;
    case BITMAP_CYCLE:
      if slot[s].hit then
        use(used, BANK0);
        use(used, BANK1);
        for w : word_t do
          slot[s].words[w] := engine.bitmap[w][slot[s].stream];
        end;
      end;
    case UPDATE_CYCLE:
      if slot[s].hit then
        update(slot[s].base, slot[s].words, slot[s].bit, accept, new_base, new_words);
        slot[s].accept := accept;
        slot[s].new_base := new_base;
        slot[s].new_words := new_words;
        undefine slot[s].bit;
        undefine slot[s].base;
        undefine slot[s].words;
      end;
    case LAST_CYCLE:
      if slot[s].hit then
        assert slot[s].accept = slot[s].expect_accept "header decision differs from grant order";
        assert slot[s].new_base = slot[s].expect_base "context write-back differs from grant order";
        assert slot[s].new_words = slot[s].expect_words "bitmap write-back differs from grant order";
        use(used, CONTEXT);
        use(used, BANK0);
        use(used, BANK1);
        engine.context[slot[s].stream] := slot[s].new_base;
        for w : word_t do
          engine.bitmap[w][slot[s].stream] := slot[s].new_words[w];
        end;
      end;
    else
      error "header in an unknown cycle";
    end;

  case MATCH_WRITE:
    switch slot[s].age
    case MATCH_CYCLE:
      if slot[s].way = 0 then
        use(used, MATCH_WAY0);
      else
        use(used, MATCH_WAY1);
      end;
      engine.match[slot[s].way][slot[s].index] := slot[s].entry;
    case 0, 2, 3, 4, 5, 6, 7, 8:
    else
      error "MATCH_WRITE in an unknown cycle";
    end;

  case CONTEXT_READ:
    switch slot[s].age
    case CONTEXT_CYCLE:
      use(used, CONTEXT);
      slot[s].base := engine.context[slot[s].stream];
      assert slot[s].base = slot[s].expect_base "CONTEXT_READ differs from grant order";
      undefine slot[s].base;
      undefine slot[s].expect_base;
    case 0, 1, 2, 4, 5, 6, 7, 8:
    else
      error "CONTEXT_READ in an unknown cycle";
    end;

  case STREAM_CLEAR:
    switch slot[s].age
    case LAST_CYCLE:
      use(used, CONTEXT);
      use(used, BANK0);
      use(used, BANK1);
      engine.context[slot[s].stream] := 0;
      for w : word_t do
        for b : bit_t do
          engine.bitmap[w][slot[s].stream][b] := false;
        end;
      end;
    case 0, 1, 2, 3, 4, 5, 6, 7:
    else
      error "STREAM_CLEAR in an unknown cycle";
    end;

  else
    error "unknown operation in the pipeline";
  end;
end;

procedure cycle();
var
  used : array [macro_t] of boolean;
begin
  for m : macro_t do
    used[m] := false;
  end;

  -- older operation first, so its write-back is sampled at the same edge
  for s : slot_t do
    if slot[s].busy & slot[s].age = LAST_CYCLE then
      step(s, used);
    end;
  end;
  for s : slot_t do
    if slot[s].busy & slot[s].age < LAST_CYCLE then
      step(s, used);
    end;
  end;

  for s : slot_t do
    if slot[s].busy then
      if slot[s].age = LAST_CYCLE then
        clear_operation(s);
      else
        slot[s].age := slot[s].age + 1;
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

startstate "after the initialization sweep"
begin
  clear_tables(engine);
  clear_tables(reference);
  for s : slot_t do
    clear_operation(s);
  end;
end;

-- -----------------------------------------------------------------------------
-- Arbiter: one grant or none in each cycle
-- -----------------------------------------------------------------------------

rule "no grant"
  true
==>
begin
  cycle();
end;

ruleset index : index_t; key : key_t; bit : bit_t do
  rule "header granted"
    may_grant()
  ==>
  var
    s : slot_t;
  begin
    s := free_slot();
    slot[s].kind := HEADER;
    slot[s].index := index;
    slot[s].key := key;
    slot[s].bit := bit;
    grant(s);
    cycle();
  end;
end;

ruleset way : way_t; index : index_t; valid : boolean; key : key_t; stream : stream_t do
  rule "MATCH_WRITE granted"
    may_grant() & (valid | (key = 0 & stream = 0))
  ==>
  var
    s : slot_t;
  begin
    s := free_slot();
    slot[s].kind := MATCH_WRITE;
    slot[s].way := way;
    slot[s].index := index;
    slot[s].entry.valid := valid;
    if valid then
      slot[s].entry.key := key;
      slot[s].entry.stream := stream;
    end;
    grant(s);
    cycle();
  end;
end;

ruleset stream : stream_t do
  rule "STREAM_CLEAR granted"
    may_grant()
  ==>
  var
    s : slot_t;
  begin
    s := free_slot();
    slot[s].kind := STREAM_CLEAR;
    slot[s].stream := stream;
    grant(s);
    cycle();
  end;
end;

ruleset stream : stream_t do
  rule "CONTEXT_READ granted"
    may_grant()
  ==>
  var
    s : slot_t;
  begin
    s := free_slot();
    slot[s].kind := CONTEXT_READ;
    slot[s].stream := stream;
    grant(s);
    cycle();
  end;
end;

-- -----------------------------------------------------------------------------
-- Invariants
-- -----------------------------------------------------------------------------

invariant "idle engine holds the reference tables"
  (exists s : slot_t do slot[s].busy end) | same_tables();
