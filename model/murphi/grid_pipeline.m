-- ============================================================================
-- grid_pipeline.m  Scatter read-modify-write pipeline, cycle by cycle
-- ============================================================================

-- One layer and its port, one rule per clk_half cycle. Word 0 is written
-- whole by section A (PRB 0). Word 1 is the shared word: its low half is the
-- last beat of section A, its high half the first beat of section B (PRB 1,
-- cut after that beat because the rest of PRB 1 is a whole word like word
-- 0). A merge reads in cycle t, captures in t+1 and writes in t+2. The sweep
-- reads and clears in two cycles and may read again one cycle after the
-- clear, far more often than the RTL's sweep does.
--
-- Symbols are counted modulo 4, so distance 2 stands for 2..7 and distance
-- 3 for 8..15. A beat still waiting at distance 3 when the next sweep starts
-- is marked stale, as the RTL's distance then stays within 8..15.

-- ============================================================================
-- Sizes
-- ============================================================================

const
  WORDS      : 2;
  SYMBOLS    : 4;
  EMPTY      : 4;
  STALE      : 4;
  WAIT_LIMIT : 3;

type
  word_t        : 0..WORDS - 1;
  pointer_t     : 0..WORDS;
  symbol_t      : 0..SYMBOLS - 1;
  tag_t         : 0..SYMBOLS;
  beat_symbol_t : 0..SYMBOLS;
  half_t        : 0..1;
  section_t     : 0..1;
  index_t       : 0..2;
  gap_t         : 0..2;
  wait_t        : 0..WAIT_LIMIT;
  kind_t        : enum { FULL, LONE };
  verdict_t     : enum { HELD, LATE, WRITTEN };
  word_data_t   : array [half_t] of tag_t;

  source_t : record
    valid   : boolean;
    symbol  : beat_symbol_t;
    section : section_t;
    index   : index_t;
  end;

  pair_t : record
    valid  : boolean;
    symbol : beat_symbol_t;
    word   : word_t;
  end;

  access_t : record
    valid  : boolean;
    kind   : kind_t;
    symbol : beat_symbol_t;
    word   : word_t;
    half   : half_t;
  end;

  read_stage_t : record
    valid  : boolean;
    symbol : symbol_t;
    word   : word_t;
    half   : half_t;
  end;

  merge_stage_t : record
    valid  : boolean;
    symbol : symbol_t;
    word   : word_t;
    half   : half_t;
    data   : word_data_t;
  end;

  forward_t : record
    valid : boolean;
    word  : word_t;
    data  : word_data_t;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  grid          : array [word_t] of word_data_t;

  -- port arbiter
  swept_valid   : boolean;
  swept         : symbol_t;
  pointer       : pointer_t;

  -- sweep side
  request_valid : boolean;
  request_wait  : wait_t;
  clear_valid   : boolean;
  clear_word    : word_t;
  sweep_gap     : gap_t;

  -- scatter
  source        : source_t;
  pair          : pair_t;
  head          : access_t;
  read_stage    : read_stage_t;
  merge_stage   : merge_stage_t;
  forward       : forward_t;

  -- scoreboard
  sent          : array [symbol_t] of array [section_t] of boolean;
  expected      : array [symbol_t] of array [word_t] of array [half_t] of boolean;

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
function beat_last(section : section_t; index : index_t) : boolean;
begin
  return section = 1 | index = 2;
end;

-- ============================================================================
-- Grid ordering table
-- ============================================================================

function distance(symbol : symbol_t) : symbol_t;
begin
  return (symbol + SYMBOLS - swept) % SYMBOLS;
end;

function verdict(symbol : beat_symbol_t; word : word_t) : verdict_t;
var
  d : symbol_t;
begin
  if !swept_valid then
    return HELD;
  endif;
  if symbol = STALE then
    return LATE;
  endif;
  d := distance(symbol);
  if d = 0 then
    if word >= pointer then
      return WRITTEN;
    endif;
    return LATE;
  elsif d = 1 then
    if word < pointer then
      return WRITTEN;
    endif;
    return HELD;
  elsif d = 2 then
    return HELD;
  endif;
  return LATE;
end;

-- A word below the pointer belongs to the next symbol, the rest to the
-- swept one.
function owns(tag : tag_t; word : word_t) : boolean;
begin
  if tag = EMPTY then
    return true;
  endif;
  if !swept_valid then
    return false;
  endif;
  if tag = swept then
    return word >= pointer;
  endif;
  if tag = (swept + 1) % SYMBOLS then
    return word < pointer;
  endif;
  return false;
end;

function merge_on(word : word_t) : boolean;
begin
  return (read_stage.valid & read_stage.word = word)
       | (merge_stage.valid & merge_stage.word = word);
end;

function window_base() : symbol_t;
begin
  if swept_valid then
    return swept;
  endif;
  return 0;
end;

-- Distance 3 is a symbol already swept: its beats may be sent at any time
-- and are all late, so they are not tracked.
function may_start(delta : symbol_t; section : section_t) : boolean;
begin
  return delta = 3 | !sent[(window_base() + delta) % SYMBOLS][section];
end;

function aged(symbol : beat_symbol_t) : beat_symbol_t;
begin
  if symbol != STALE & distance(symbol) = 3 then
    return STALE;
  endif;
  return symbol;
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

  swept_valid := false;
  undefine swept;
  undefine pointer;

  request_valid := false;
  undefine request_wait;
  clear_valid := false;
  undefine clear_word;
  sweep_gap := 0;

  undefine source;
  source.valid := false;
  undefine pair;
  pair.valid := false;
  undefine head;
  head.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine merge_stage;
  merge_stage.valid := false;
  undefine forward;
  forward.valid := false;

  for s : symbol_t do
    for c : section_t do
      sent[s][c] := false;
    endfor;
    for w : word_t do
      for h : half_t do
        expected[s][w][h] := false;
      endfor;
    endfor;
  endfor;
end;

-- ============================================================================
-- One clk_half cycle
-- ============================================================================

-- offer: the ingress presents a beat (starting a section of symbol
-- base + delta if none is open). raise: the sweep's read request reaches
-- the half side.
ruleset offer : boolean; delta : symbol_t; section : section_t; raise : boolean do
rule "half cycle"
  (offer | (delta = 0 & section = 0))
  & (source.valid -> (delta = 0 & section = 0))
  & ((offer & !source.valid) -> may_start(delta, section))
  & (raise -> (!request_valid & sweep_gap = 0))
==>
var
  port_busy      : boolean;
  request_word   : word_t;
  request_symbol : symbol_t;
  sweep_grant    : boolean;
  action         : verdict_t;
  head_leaves    : boolean;
  new_read       : read_stage_t;
  captured       : word_data_t;
  merged         : word_data_t;
  symbol         : beat_symbol_t;
  word           : word_t;
  half           : half_t;
begin
  port_busy := clear_valid | merge_stage.valid;
  undefine new_read;
  new_read.valid := false;
  undefine captured;

  -- New section, before a sweep start can age its symbol
  if offer & !source.valid then
    source.valid := true;
    source.symbol := (window_base() + delta) % SYMBOLS;
    source.section := section;
    source.index := 0;
    if delta != 3 then
      sent[source.symbol][section] := true;
    endif;
  endif;

  -- Next sweep read
  if swept_valid & pointer < WORDS then
    request_word := pointer;
    request_symbol := swept;
  else
    request_word := 0;
    if swept_valid then
      request_symbol := (swept + 1) % SYMBOLS;
    else
      request_symbol := 0;
    endif;
  endif;

  -- The read and the clear need the port in this cycle and the next, so a
  -- merge read last cycle (its write comes next cycle) also blocks it.
  sweep_grant := (request_valid | raise)
               & !port_busy
               & !read_stage.valid
               & sweep_gap = 0
               & !merge_on(request_word);

  -- Scatter access, decided at the grant. The sweep read goes first.
  head_leaves := false;
  undefine action;
  if head.valid & !sweep_grant & !port_busy then
    action := verdict(head.symbol, head.word);
    head_leaves := action != HELD;
  endif;

  -- Capture of last cycle's merge read
  if read_stage.valid then
    captured := grid[read_stage.word];
  endif;

  -- Merge and write
  if merge_stage.valid then
    word := merge_stage.word;
    half := merge_stage.half;
    merged := merge_stage.data;
    if forward.valid & forward.word = word then
      merged := forward.data;
    endif;
    merged[half] := merge_stage.symbol;
    for h : half_t do
      assert owns(merged[h], word) "merge writes data of a symbol that does not own the word";
    endfor;
    grid[word] := merged;
    forward.valid := true;
    forward.word := word;
    forward.data := merged;
  endif;

  -- Sweep clear, second cycle of the read
  if clear_valid then
    for h : half_t do
      grid[clear_word][h] := EMPTY;
    endfor;
    if forward.valid & forward.word = clear_word then
      undefine forward;
      forward.valid := false;
    endif;
    clear_valid := false;
    undefine clear_word;
  endif;

  -- Sweep read: check against the scoreboard, move the pointer
  if sweep_grant then
    for h : half_t do
      if expected[request_symbol][request_word][h] then
        assert grid[request_word][h] = request_symbol "sweep lost a beat that was decided written";
      else
        assert grid[request_word][h] = EMPTY "sweep read a half that its symbol did not write";
      endif;
      expected[request_symbol][request_word][h] := false;
    endfor;

    if request_word = 0 & swept_valid then
      for w : word_t do
        for h : half_t do
          assert !expected[swept][w][h] "written beat not read by its sweep";
          assert !expected[(request_symbol + 2) % SYMBOLS][w][h] "stale scoreboard entry";
        endfor;
      endfor;
      for c : section_t do
        sent[(request_symbol + 2) % SYMBOLS][c] := false;
      endfor;
      if source.valid then
        source.symbol := aged(source.symbol);
      endif;
      if pair.valid then
        pair.symbol := aged(pair.symbol);
      endif;
      if head.valid then
        head.symbol := aged(head.symbol);
      endif;
    endif;

    swept_valid := true;
    swept := request_symbol;
    pointer := request_word + 1;
    clear_valid := true;
    clear_word := request_word;
    request_valid := false;
    undefine request_wait;
    sweep_gap := 2;
  else
    if request_valid then
      assert request_wait < WAIT_LIMIT "sweep read waited too long";
      request_wait := request_wait + 1;
    elsif raise then
      request_valid := true;
      request_wait := 1;
    endif;
    if sweep_gap > 0 then
      sweep_gap := sweep_gap - 1;
    endif;
  endif;

  -- Scatter grant
  if head_leaves then
    if action = WRITTEN then
      symbol := head.symbol;
      word := head.word;
      if head.kind = FULL then
        assert !merge_on(word) "full write overtakes a merge on its word";
        for h : half_t do
          assert owns(symbol, word) "full write into a word its symbol does not own";
          grid[word][h] := symbol;
          expected[symbol][word][h] := true;
        endfor;
        forward.valid := true;
        forward.word := word;
        forward.data := grid[word];
      else
        new_read.valid := true;
        new_read.symbol := symbol;
        new_read.word := word;
        new_read.half := head.half;
        expected[symbol][word][head.half] := true;
      endif;
    endif;
    undefine head;
    head.valid := false;
  endif;

  -- Merge pipeline advances
  if read_stage.valid then
    merge_stage.valid := true;
    merge_stage.symbol := read_stage.symbol;
    merge_stage.word := read_stage.word;
    merge_stage.half := read_stage.half;
    merge_stage.data := captured;
  else
    undefine merge_stage;
    merge_stage.valid := false;
  endif;
  read_stage := new_read;

  -- Ingress beat
  if offer then
    if !head.valid then
      symbol := source.symbol;
      word := beat_word(source.section, source.index);
      half := beat_half(source.section, source.index);
      if half = 0 & !beat_last(source.section, source.index) then
        assert !pair.valid "pair register overwritten";
        pair.valid := true;
        pair.symbol := symbol;
        pair.word := word;
      elsif half = 1 & pair.valid then
        assert pair.symbol = symbol & pair.word = word "beat does not complete the waiting pair";
        head.valid := true;
        head.kind := FULL;
        head.symbol := symbol;
        head.word := word;
        undefine pair;
        pair.valid := false;
      else
        head.valid := true;
        head.kind := LONE;
        head.symbol := symbol;
        head.word := word;
        head.half := half;
      endif;

      if beat_last(source.section, source.index) then
        undefine source;
        source.valid := false;
      else
        source.index := source.index + 1;
      endif;
    endif;
  endif;
end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "every half belongs to the owner of its word"
  forall w : word_t do
    forall h : half_t do
      owns(grid[w][h], w) | (clear_valid & clear_word = w & grid[w][h] = swept)
    endforall
  endforall;

invariant "one port user a cycle"
  !(clear_valid & merge_stage.valid);

liveness "scatter drains"
  !source.valid & !pair.valid & !head.valid & !read_stage.valid & !merge_stage.valid;

liveness "sweep finishes a symbol"
  swept_valid & pointer = WORDS & !clear_valid;

-- ============================================================================
-- Coverage
-- ============================================================================

cover "merge takes the other half from the forward register"
  merge_stage.valid & forward.valid & forward.word = merge_stage.word
  & forward.data[1 - merge_stage.half] != merge_stage.data[1 - merge_stage.half];

cover "clear drops a forward entry"
  clear_valid & forward.valid & forward.word = clear_word;

cover "merge of the next symbol"
  merge_stage.valid & swept_valid & merge_stage.symbol != swept;

cover "next symbol held at the sweep front"
  head.valid & swept_valid & head.symbol != STALE
  & distance(head.symbol) = 1 & head.word >= pointer;

cover "symbol two ahead held"
  head.valid & swept_valid & head.symbol != STALE & distance(head.symbol) = 2;

cover "late beat of the swept symbol"
  head.valid & swept_valid & head.symbol != STALE
  & distance(head.symbol) = 0 & head.word < pointer;

cover "stale beat"
  head.valid & head.symbol = STALE;

cover "sweep read waits the longest"
  request_valid & request_wait = WAIT_LIMIT;

cover "shared word holds both sections"
  grid[1][0] != EMPTY & grid[1][0] = grid[1][1];
