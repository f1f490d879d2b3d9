-- ============================================================================
-- grid_messages.m  Messages between scatter, port arbiter and sweep
-- ============================================================================

-- Every unit moves on its own, one message at a time, so any delay of the
-- clock crossings and of the merge pipeline is covered. One layer, two grid
-- words and the same two sections as the pipeline model: section A (PRB 0)
-- writes word 0 whole and the low half of word 1, section B (PRB 1, cut
-- after its first beat) the high half of word 1. Section A may also end
-- after its first beat, with or without eop. A merge lands only its own
-- half and keeps the other half as the word holds it then, which is what
-- the forward register gives in the pipeline model.
--
-- The section table, short sections and a strobe remembered during a sweep
-- do not finish together in five minutes, so the model is run twice: with
-- the section table alone, and with every entry present, short sections
-- and the remembered strobe.
--
-- Symbols are kept as their distance from the swept symbol (from the first
-- strobe's symbol before the first sweep read), and every stored symbol
-- moves down by one when a new sweep takes the port. The RTL's modulo-16
-- distance gives the same class for every distance reached here (-2..3),
-- and the section table, which compares symbols with its own lagging view
-- of the sweep, then needs no wider count.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WORDS             : 2;
  MERGES            : 2;
  SLOTS             : 2;
  STALE             : -2;
  EMPTY             : 2;
  SECTION_TABLE     : true;
  SHORT_SECTIONS    : false;
  REMEMBERED_STROBE : false;

type
  word_t        : 0..WORDS - 1;
  pointer_t     : 0..WORDS;
  relative_t    : -2..3;
  written_t     : 0..1;
  tracked_t     : 0..2;
  tag_t         : -1..2;
  half_t        : 0..1;
  section_t     : 0..1;
  index_t       : 0..2;
  merge_t       : 0..MERGES - 1;
  merge_count_t : 0..MERGES;
  slot_t        : 0..SLOTS - 1;
  kind_t        : enum { FULL, LONE };
  class_t       : enum { CURRENT, NEXT, AHEAD, BEHIND };
  answer_kind_t : enum { WRITTEN, MERGE, LATE };
  event_kind_t  : enum { SWEEP_START, SWEEP_END };
  word_data_t   : array [half_t] of tag_t;

  beat_t : record
    valid   : boolean;
    symbol  : relative_t;
    section : section_t;
    index   : index_t;
    last    : boolean;
  end;

  source_t : record
    valid   : boolean;
    symbol  : relative_t;
    section : section_t;
    index   : index_t;
    length  : index_t;
    eop     : boolean;
  end;

  pair_t : record
    valid  : boolean;
    symbol : relative_t;
    word   : word_t;
  end;

  access_t : record
    valid  : boolean;
    kind   : kind_t;
    symbol : relative_t;
    word   : word_t;
    half   : half_t;
  end;

  answer_t : record
    valid : boolean;
    kind  : answer_kind_t;
  end;

  merge_entry_t : record
    symbol : tag_t;
    word   : word_t;
    half   : half_t;
  end;

  merge_list_t : record
    count : merge_count_t;
    entry : array [merge_t] of merge_entry_t;
  end;

  request_t : record
    valid  : boolean;
    symbol : relative_t;
    word   : word_t;
  end;

  capture_t : record
    valid : boolean;
    word  : word_t;
  end;

  event_t : record
    valid  : boolean;
    kind   : event_kind_t;
    symbol : relative_t;
  end;

  slot_entry_t : record
    valid  : boolean;
    symbol : relative_t;
    has    : array [section_t] of boolean;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  grid           : array [word_t] of word_data_t;

  -- ingress and scatter
  source         : source_t;
  beat           : beat_t;
  pair           : pair_t;
  access         : access_t;
  scatter_merges : merge_list_t;

  -- port arbiter
  swept_valid    : boolean;
  pointer        : pointer_t;
  arbiter_merges : merge_list_t;
  answer         : answer_t;
  capture        : capture_t;

  -- sweep
  strobe_valid   : boolean;
  strobe_symbol  : relative_t;
  pending        : boolean;
  sweep_active   : boolean;
  sweep_symbol   : relative_t;
  sweep_word     : word_t;
  sweep_waiting  : boolean;
  request        : request_t;
  event          : event_t;

  -- section table
  view_valid     : boolean;
  view_active    : boolean;
  view_symbol    : relative_t;
  slots          : array [slot_t] of slot_entry_t;

  -- scoreboard
  sent           : array [tracked_t] of array [section_t] of boolean;
  recorded       : array [tracked_t] of boolean;
  expected       : array [written_t] of array [word_t] of array [half_t] of boolean;

-- ============================================================================
-- Section geometry
-- ============================================================================

function beat_word(section : section_t; index : index_t) : word_t;
begin
  if section = 0 & index < 2 then
    return 0;
  endif;
  return 1;
end;

function beat_half(section : section_t; index : index_t) : half_t;
begin
  if section = 1 | index = 1 then
    return 1;
  endif;
  return 0;
end;

-- Last beat by the section table (one PRB of A is three beats).
function table_last(section : section_t; index : index_t) : boolean;
begin
  return section = 1 | index = 2;
end;

-- ============================================================================
-- Grid ordering table
-- ============================================================================

function class(symbol : relative_t) : class_t;
begin
  if symbol = 0 then
    return CURRENT;
  elsif symbol = 1 then
    return NEXT;
  elsif symbol > 1 then
    return AHEAD;
  endif;
  return BEHIND;
end;

function held(symbol : relative_t; word : word_t) : boolean;
begin
  if !swept_valid then
    return true;
  endif;
  return (class(symbol) = NEXT & word >= pointer) | class(symbol) = AHEAD;
end;

-- Only for an access that is not held.
function verdict(symbol : relative_t; word : word_t) : answer_kind_t;
begin
  if class(symbol) = BEHIND then
    return LATE;
  endif;
  if class(symbol) = CURRENT & word < pointer then
    return LATE;
  endif;
  return WRITTEN;
end;

-- A beat without a table entry waits for it while the next symbol or one
-- ahead, and is dropped when current or behind.
function missing_held(symbol : relative_t) : boolean;
begin
  if !swept_valid then
    return true;
  endif;
  return class(symbol) = NEXT | class(symbol) = AHEAD;
end;

function owns(tag : tag_t; word : word_t) : boolean;
begin
  if tag = EMPTY then
    return true;
  endif;
  if !swept_valid then
    return false;
  endif;
  if tag = 0 then
    return word >= pointer;
  endif;
  if tag = 1 then
    return word < pointer;
  endif;
  return false;
end;

function merge_on(word : word_t) : boolean;
begin
  for m : merge_t do
    if m < arbiter_merges.count then
      if arbiter_merges.entry[m].word = word then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function found(symbol : relative_t; section : section_t) : boolean;
begin
  if !SECTION_TABLE then
    return true;
  endif;
  for s : slot_t do
    if slots[s].valid then
      if slots[s].symbol = symbol & slots[s].has[section] then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A record whose symbol the table has seen start, or one behind it, is
-- dropped.
function record_late(symbol : relative_t) : boolean;
begin
  return view_valid & symbol <= view_symbol;
end;

function record_fits(symbol : relative_t) : boolean;
begin
  for s : slot_t do
    if !slots[s].valid then
      return true;
    endif;
    if slots[s].symbol = symbol then
      return true;
    endif;
  endfor;
  return false;
end;

-- ============================================================================
-- Lists of merges in flight
-- ============================================================================

procedure pop_merge(var list : merge_list_t);
begin
  for m : merge_t do
    if m + 1 < list.count then
      list.entry[m] := list.entry[m + 1];
    endif;
  endfor;
  undefine list.entry[list.count - 1];
  list.count := list.count - 1;
end;

procedure push_merge(var list : merge_list_t; symbol : tag_t; word : word_t; half : half_t);
begin
  list.entry[list.count].symbol := symbol;
  list.entry[list.count].word := word;
  list.entry[list.count].half := half;
  list.count := list.count + 1;
end;

procedure age_merges(var list : merge_list_t);
begin
  for m : merge_t do
    if m < list.count then
      list.entry[m].symbol := list.entry[m].symbol - 1;
    endif;
  endfor;
end;

-- ============================================================================
-- New swept symbol: every stored symbol moves down by one
-- ============================================================================

function aged(symbol : relative_t) : relative_t;
begin
  if symbol <= 0 then
    return STALE;
  endif;
  return symbol - 1;
end;

procedure next_symbol();
begin
  for w : word_t do
    for h : half_t do
      assert !expected[0][w][h] "written beat not read by its sweep";
      expected[0][w][h] := expected[1][w][h];
      expected[1][w][h] := false;
      if grid[w][h] != EMPTY then
        grid[w][h] := grid[w][h] - 1;
      endif;
    endfor;
  endfor;

  for c : section_t do
    sent[0][c] := sent[1][c];
    sent[1][c] := sent[2][c];
    sent[2][c] := false;
  endfor;
  recorded[0] := recorded[1];
  recorded[1] := recorded[2];
  recorded[2] := false;

  if source.valid then
    source.symbol := aged(source.symbol);
  endif;
  if beat.valid then
    beat.symbol := aged(beat.symbol);
  endif;
  if pair.valid then
    pair.symbol := aged(pair.symbol);
  endif;
  if access.valid then
    access.symbol := aged(access.symbol);
  endif;
  age_merges(scatter_merges);
  age_merges(arbiter_merges);

  strobe_symbol := strobe_symbol - 1;
  if sweep_active then
    sweep_symbol := sweep_symbol - 1;
  endif;
  request.symbol := request.symbol - 1;
  if event.valid then
    event.symbol := event.symbol - 1;
  endif;
  view_symbol := view_symbol - 1;
  for s : slot_t do
    if slots[s].valid then
      slots[s].symbol := slots[s].symbol - 1;
    endif;
  endfor;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for w : word_t do
    for h : half_t do
      grid[w][h] := EMPTY;
    endfor;
  endfor;

  undefine source;
  source.valid := false;
  undefine beat;
  beat.valid := false;
  undefine pair;
  pair.valid := false;
  undefine access;
  access.valid := false;
  undefine scatter_merges;
  scatter_merges.count := 0;

  swept_valid := false;
  undefine pointer;
  undefine arbiter_merges;
  arbiter_merges.count := 0;
  undefine answer;
  answer.valid := false;
  undefine capture;
  capture.valid := false;

  strobe_valid := false;
  undefine strobe_symbol;
  pending := false;
  sweep_active := false;
  undefine sweep_symbol;
  undefine sweep_word;
  sweep_waiting := false;
  undefine request;
  request.valid := false;
  undefine event;
  event.valid := false;

  view_valid := false;
  view_active := false;
  undefine view_symbol;
  for s : slot_t do
    undefine slots[s];
    slots[s].valid := false;
  endfor;

  for d : tracked_t do
    for c : section_t do
      sent[d][c] := false;
    endfor;
    recorded[d] := false;
  endfor;
  for d : written_t do
    for w : word_t do
      for h : half_t do
        expected[d][w][h] := false;
      endfor;
    endfor;
  endfor;
end;

-- ============================================================================
-- U-plane source
-- ============================================================================

-- Distance -1 is a symbol already swept, or one before the first strobe
-- after reset: its beats are all late and are not tracked.
ruleset symbol : -1..2; section : section_t; short : boolean; eop : boolean do
rule "section starts"
  !source.valid
  & (symbol >= 0 -> !sent[symbol][section])
  & (short -> (SHORT_SECTIONS & section = 0))
  & (!short -> !eop)
==>
begin
  source.valid := true;
  source.symbol := symbol;
  source.section := section;
  source.index := 0;
  if short then
    source.length := 0;
    source.eop := eop;
  elsif section = 0 then
    source.length := 2;
    source.eop := true;
  else
    source.length := 0;
    source.eop := true;
  endif;
  if symbol >= 0 then
    sent[symbol][section] := true;
  endif;
end;
end;

rule "ingress sends a beat"
  source.valid & !beat.valid
==>
begin
  beat.valid := true;
  beat.symbol := source.symbol;
  beat.section := source.section;
  beat.index := source.index;
  beat.last := source.index = source.length & source.eop;
  if source.index = source.length then
    undefine source;
    source.valid := false;
  else
    source.index := source.index + 1;
  endif;
end;

-- ============================================================================
-- Scatter
-- ============================================================================

-- A new section's first beat closes an open pair: the waiting low half is
-- written alone.
rule "scatter flushes a pair"
  beat.valid & beat.index = 0 & pair.valid & !access.valid
==>
begin
  access.valid := true;
  access.kind := LONE;
  access.symbol := pair.symbol;
  access.word := pair.word;
  access.half := 0;
  undefine pair;
  pair.valid := false;
end;

rule "scatter takes a beat"
  beat.valid & !access.valid & !(beat.index = 0 & pair.valid)
  & (found(beat.symbol, beat.section) | !missing_held(beat.symbol))
==>
var
  word : word_t;
  half : half_t;
begin
  if found(beat.symbol, beat.section) then
    assert !SECTION_TABLE | beat.symbol < 0 | recorded[beat.symbol] "lookup found an entry of an earlier symbol";
    word := beat_word(beat.section, beat.index);
    half := beat_half(beat.section, beat.index);
    if half = 0 & !table_last(beat.section, beat.index) & !beat.last then
      assert !pair.valid "pair register overwritten";
      pair.valid := true;
      pair.symbol := beat.symbol;
      pair.word := word;
    elsif half = 1 & pair.valid then
      assert pair.symbol = beat.symbol & pair.word = word "beat does not complete the waiting pair";
      access.valid := true;
        access.kind := FULL;
      access.symbol := beat.symbol;
      access.word := word;
      undefine pair;
      pair.valid := false;
    else
      access.valid := true;
        access.kind := LONE;
      access.symbol := beat.symbol;
      access.word := word;
      access.half := half;
    endif;
  endif;
  undefine beat;
  beat.valid := false;
end;

rule "scatter takes an answer"
  answer.valid
==>
begin
  assert access.valid "answer without an access";
  if answer.kind = MERGE then
    assert access.kind = LONE "merge answer to a full word";
    assert scatter_merges.count < MERGES "merge list overflow";
    push_merge(scatter_merges, access.symbol, access.word, access.half);
  endif;
  undefine access;
  access.valid := false;
  undefine answer;
  answer.valid := false;
end;

-- The write-back is taken by the arbiter as it is sent.
rule "scatter writes a merge back"
  scatter_merges.count > 0
==>
var
  back : merge_entry_t;
begin
  back := scatter_merges.entry[0];
  pop_merge(scatter_merges);

  assert arbiter_merges.count > 0 "write-back without a merge";
  assert arbiter_merges.entry[0].symbol = back.symbol
       & arbiter_merges.entry[0].word = back.word
       & arbiter_merges.entry[0].half = back.half "write-back out of order";
  for h : half_t do
    if h = back.half then
      grid[back.word][h] := back.symbol;
    endif;
    assert owns(grid[back.word][h], back.word) "merge writes into a word its symbol does not own";
  endfor;
  pop_merge(arbiter_merges);
end;

-- ============================================================================
-- Port arbiter
-- ============================================================================

rule "arbiter grants the scatter"
  access.valid & !answer.valid
  & !held(access.symbol, access.word)
  & arbiter_merges.count < MERGES
==>
var
  kind : answer_kind_t;
begin
  kind := verdict(access.symbol, access.word);
  if kind = WRITTEN & access.kind = LONE then
    kind := MERGE;
  endif;
  if kind = WRITTEN then
    assert !merge_on(access.word) "full write overtakes a merge on its word";
    for h : half_t do
      assert owns(access.symbol, access.word) "full write into a word its symbol does not own";
      grid[access.word][h] := access.symbol;
      expected[access.symbol][access.word][h] := true;
    endfor;
  elsif kind = MERGE then
    push_merge(arbiter_merges, access.symbol, access.word, access.half);
    expected[access.symbol][access.word][access.half] := true;
  endif;
  answer.valid := true;
  answer.kind := kind;
end;

-- Read and clear hold the port for two consecutive cycles, so they are one
-- step here.
rule "arbiter grants the sweep"
  request.valid & !capture.valid & !merge_on(request.word)
==>
begin
  if request.word = 0 & swept_valid then
    assert request.symbol = 1 "sweep skipped a symbol";
    next_symbol();
  else
    assert request.symbol = 0 "sweep read of another symbol";
    assert request.word = 0 | request.word = pointer "sweep read out of order";
  endif;

  for h : half_t do
    if expected[0][request.word][h] then
      assert grid[request.word][h] = 0 "sweep lost a beat that was decided written";
    else
      assert grid[request.word][h] = EMPTY "sweep read a half that its symbol did not write";
    endif;
    expected[0][request.word][h] := false;
    grid[request.word][h] := EMPTY;
  endfor;

  swept_valid := true;
  pointer := request.word + 1;
  capture.valid := true;
  capture.word := request.word;
  undefine request;
  request.valid := false;
end;

-- ============================================================================
-- Sweep
-- ============================================================================

-- A strobe during a sweep is remembered. A second one while one is
-- remembered would be dropped and is not sent here. Without the remembered
-- strobe, a strobe comes only while the sweep is idle.
rule "strobe"
  !pending & (REMEMBERED_STROBE | (!sweep_active & !event.valid))
==>
var
  symbol : relative_t;
begin
  if strobe_valid then
    symbol := strobe_symbol + 1;
  else
    symbol := 0;
  endif;
  strobe_valid := true;
  strobe_symbol := symbol;
  if sweep_active | event.valid then
    pending := true;
  else
    sweep_active := true;
    sweep_symbol := symbol;
    sweep_word := 0;
    event.valid := true;
    event.kind := SWEEP_START;
    event.symbol := symbol;
  endif;
end;

rule "sweep requests a word"
  sweep_active & !sweep_waiting & !request.valid
==>
begin
  request.valid := true;
  request.symbol := sweep_symbol;
  request.word := sweep_word;
  sweep_waiting := true;
end;

rule "sweep takes a capture"
  capture.valid & !event.valid
==>
begin
  assert sweep_active & sweep_waiting & capture.word = sweep_word "capture without a request";
  sweep_waiting := false;
  if sweep_word = WORDS - 1 then
    event.valid := true;
    event.kind := SWEEP_END;
    event.symbol := sweep_symbol;
    sweep_active := false;
    undefine sweep_symbol;
    undefine sweep_word;
  else
    sweep_word := sweep_word + 1;
  endif;
  undefine capture;
  capture.valid := false;
end;

rule "sweep starts a remembered strobe"
  pending & !sweep_active & !event.valid
==>
begin
  pending := false;
  sweep_active := true;
  sweep_symbol := strobe_symbol;
  sweep_word := 0;
  event.valid := true;
  event.kind := SWEEP_START;
  event.symbol := strobe_symbol;
end;

-- ============================================================================
-- Section table
-- ============================================================================

rule "table sees a sweep event"
  event.valid
==>
begin
  if event.kind = SWEEP_START then
    assert !view_active "sweep start while a sweep is active";
    view_valid := true;
    view_active := true;
    view_symbol := event.symbol;

    -- Entries of symbols behind the new sweep came before the first
    -- strobe after reset and would stay until their number comes round.
    for s : slot_t do
      if slots[s].valid then
        if slots[s].symbol < event.symbol then
          undefine slots[s];
          slots[s].valid := false;
        endif;
      endif;
    endfor;
  else
    assert view_active & view_symbol = event.symbol "sweep end without its start";
    view_active := false;
    for s : slot_t do
      if slots[s].valid then
        if slots[s].symbol = event.symbol then
          undefine slots[s];
          slots[s].valid := false;
        endif;
      endif;
    endfor;
  endif;
  undefine event;
  event.valid := false;
end;

-- The records of one symbol come together, for section A, B or both. They
-- go into the slot holding their symbol or into a free one, and wait while
-- there is none. Before the first strobe after reset the table cannot tell
-- an old symbol from a new one and takes every record.
ruleset symbol : -1..2; sections : 1..3 do
rule "section records"
  SECTION_TABLE
  & (symbol >= 0 -> !recorded[symbol])
  & (record_late(symbol) | record_fits(symbol))
==>
var
  target : slot_t;
  placed : boolean;
begin
  placed := false;
  if !record_late(symbol) then
    for s : slot_t do
      if !placed & slots[s].valid then
        if slots[s].symbol = symbol then
          target := s;
          placed := true;
        endif;
      endif;
    endfor;
    for s : slot_t do
      if !placed & !slots[s].valid then
        target := s;
        placed := true;
        slots[s].valid := true;
        slots[s].symbol := symbol;
        slots[s].has[0] := false;
        slots[s].has[1] := false;
      endif;
    endfor;
    if sections != 2 then
      slots[target].has[0] := true;
    endif;
    if sections != 1 then
      slots[target].has[1] := true;
    endif;
  endif;
  if symbol >= 0 then
    recorded[symbol] := true;
  endif;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every half belongs to the owner of its word"
  forall w : word_t do
    forall h : half_t do
      owns(grid[w][h], w)
    endforall
  endforall;

invariant "arbiter and scatter agree on the merges in flight"
  arbiter_merges.count = scatter_merges.count
    + ((answer.valid & answer.kind = MERGE) ? 1 : 0);

invariant "no table slot holds a symbol already swept"
  forall s : slot_t do
    slots[s].valid -> (!view_valid | slots[s].symbol > view_symbol
                       | (slots[s].symbol = view_symbol & view_active))
  endforall;

liveness "scatter and sweep drain"
  !source.valid & !beat.valid & !pair.valid & !access.valid
  & arbiter_merges.count = 0
  & !sweep_active & !pending & !request.valid & !capture.valid & !event.valid;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "sweep waits for a merge on its word"
  request.valid & !capture.valid & merge_on(request.word);

cover "two merges in flight"
  arbiter_merges.count = MERGES;

cover "beat without a table entry waits"
  !SECTION_TABLE
  | (beat.valid & swept_valid & !found(beat.symbol, beat.section) & missing_held(beat.symbol));

cover "beat without a table entry dropped"
  !SECTION_TABLE
  | (beat.valid & !found(beat.symbol, beat.section) & !missing_held(beat.symbol));

cover "record dropped for a symbol being swept"
  !SECTION_TABLE | (view_active & !recorded[0] & record_late(0));

cover "pair closed by the next section"
  !SHORT_SECTIONS | (beat.valid & beat.index = 0 & pair.valid);

cover "strobe remembered during a sweep"
  !REMEMBERED_STROBE | (pending & sweep_active);

cover "next symbol held at the sweep front"
  access.valid & swept_valid & class(access.symbol) = NEXT & access.word >= pointer;

cover "stale beat"
  access.valid & access.symbol = STALE;
