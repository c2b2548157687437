-- Copy pipeline, history bypass and dictionary

-- The sizes are the image's scaled down with the word. A word is 2 bytes
-- (8 in the image), and the bypass window and the history read threshold
-- are 16 bytes, 8 words as in the image. The block base and the largest
-- dictionary are 18 bytes (4,096), so the shadow has 9 rows (512), one more
-- than the bypass load of 8 (rows 504 to 511). The history holds 24 bytes
-- (65,536), so a block longer than 6 bytes (61,440) writes below the base,
-- a block of 24 bytes overwrites the whole dictionary region, and no offset
-- exceeds 23. DICTIONARY = 0 runs the first release's two blocks at the new
-- base. DICTIONARY = 1 runs a block of literals of each length class, then
-- a 4-byte dictionary block, for every dictionary length from 1 to 18.
const
  WIDTH: 2;
  WINDOW: 16;
  LIMIT: 20;

  -- shortest and longest first block of the run without a dictionary
  FIRST_SHORTEST: 1;
  FIRST_LIMIT: 2;

  BASE: 18;
  THRESHOLD: 6;
  DICT_LIMIT: 4;
  DICTIONARY: 0;
  RELOADS: 1;
  REGION_CHECK: 1;

  -- 0 none, 1 bypass window one word short, 2 assembly takes the RAM data
  -- of the word one stage behind, 3 lane registers loaded in C5, 4 history
  -- flag cleared by block writes below the base instead of at the header
  -- of a long block, 5 shadow filled from address 0 and loaded in that order
  MUTATION: 0;

  HISTORY: BASE + THRESHOLD;
  ROWS: BASE / WIDTH;
  BYPASS_ROWS: WINDOW / WIDTH;

  -- owners of a byte: the two blocks, then the dictionaries of the loads
  FIRST_DICTIONARY: 2;

type
  block_t: 0..1;
  pos_t: 0..HISTORY;
  address_t: 0..HISTORY-1;
  lane_t: 0..WIDTH-1;
  bytes_t: 0..WIDTH;
  offset_t: 0..HISTORY-1;
  stage_t: 0..5;
  generation_t: 0..1;
  length_t: 0..BASE;
  owner_t: 0..FIRST_DICTIONARY+1;

  -- a byte is represented by the position whose value it carries, or by
  -- its index in a dictionary
  byte_t: record
    owner: owner_t;
    pos: 0..HISTORY-1;
  end;

  word_t: record
    valid: boolean;
    shadow: boolean;
    block: block_t;
    pos: pos_t;
    address: address_t;
    lits: bytes_t;
    match: bytes_t;
    far: boolean;
    offset: offset_t;
    data: array [lane_t] of byte_t;
  end;

var
  stage: array [stage_t] of word_t;
  window: array [0..WINDOW-1] of byte_t;
  window_end: address_t;
  recent: array [lane_t] of byte_t;
  history: array [address_t] of byte_t;
  block: block_t;
  next_pos: pos_t;

  -- dictionary and sequencer state
  dict_length: length_t;
  generation: generation_t;
  block_generation: generation_t;
  reloads: 0..RELOADS;
  history_flag: boolean;
  first_length: pos_t;
  shadow_count: 0..ROWS;
  shadow_left: 0..ROWS;
  shadow_sets_flag: boolean;

function address_of(source: -BASE..HISTORY): address_t;
begin
  return (BASE + source) % HISTORY;
end;

-- bytes an offset can reach back from the first match byte of a word
function reach(var w: word_t): 0..2*HISTORY;
begin
  if DICTIONARY = 1 & w.block = 1 then
    return w.pos + w.lits + dict_length;
  endif;
  return w.pos + w.lits;
end;

-- offsets at the edges of the replication, lane register, window and history
-- ranges, and the first dictionary byte; the pipeline treats every offset
-- between two of them alike
function near_offset(choice: 0..5; var w: word_t): 0..2*HISTORY;
begin
  switch choice
  case 1: return 1;
  case 2: return WIDTH;
  case 3: return WIDTH + 1;
  case 4: return WINDOW - 1;
  case 5: return reach(w);
  else return 0;
  endswitch;
end;

function near_legal(choice: 0..5; var w: word_t): boolean;
begin
  if choice = 5 & !(DICTIONARY = 1 & w.block = 1 & reach(w) < WINDOW) then
    return false;
  endif;
  return near_offset(choice, w) >= 1 & near_offset(choice, w) <= reach(w);
end;

function far_offset(choice: 0..2; deepest: 0..2*HISTORY): 0..2*HISTORY;
begin
  if choice = 2 then
    if deepest > HISTORY - 1 then return HISTORY - 1; endif;
    return deepest;
  endif;
  return WINDOW;
end;

function window_size(): 0..WINDOW;
begin
  if MUTATION = 1 then return WINDOW - WIDTH; endif;
  return WINDOW;
end;

function block_limit(b: block_t): pos_t;
begin
  if DICTIONARY = 1 then
    if b = 0 then return first_length; endif;
    return DICT_LIMIT;
  endif;
  if b = 0 then return FIRST_LIMIT; endif;
  return LIMIT;
end;

-- what the sequencer may offer this cycle
function issue_legal(lits: bytes_t; match: bytes_t; far_choice: 0..2): boolean;
var deepest: 0..2*HISTORY;
    rest: 0..HISTORY;
begin
  if shadow_left > 0 then
    return lits = 0 & match = 0 & far_choice = 0;
  endif;
  if next_pos + lits + match > block_limit(block) then
    return false;
  endif;

  -- The first block of a dictionary run carries full literal words back to
  -- back. Its bytes are never read, and the shadow words that follow it
  -- replace the whole window and both lane registers.
  if DICTIONARY = 1 & block = 0 then
    rest := first_length - next_pos;
    if rest > WIDTH then rest := WIDTH; endif;
    return match = 0 & far_choice = 0 & lits = rest;
  endif;

  -- The dictionary block leaves bubbles only before its first word. A
  -- bubble later makes every source older and is covered by the run
  -- without a dictionary.
  if DICTIONARY = 1 & next_pos > 0 & next_pos < DICT_LIMIT & lits + match = 0 then
    return false;
  endif;

  deepest := next_pos + lits;
  if DICTIONARY = 1 & block = 1 then
    deepest := deepest + dict_length;
  endif;
  if far_choice = 1 then
    return WINDOW <= deepest;
  elsif far_choice = 2 then
    return DICTIONARY = 1 & WINDOW <= deepest;
  endif;
  return true;
end;

function near_copy(var w: word_t): boolean;
begin
  return w.valid & w.match > 0 & !w.far;
end;

-- The bytes of the first block of a dictionary run are left undefined
-- wherever they land. Every check fails on an undefined byte as it does on
-- a wrong one, and the block's lengths then differ only in the addresses
-- that they overwrite below the base.
function anonymous(var w: word_t): boolean;
begin
  return DICTIONARY = 1 & !w.shadow & w.block = 0;
end;

-- compare the dictionary region, writes in flight included, with the format
function region_holds_dictionary(): boolean;
var value: byte_t;
    address: address_t;
    index: 0..WIDTH;
begin
  for i: 0..BASE-1 do
    if i < dict_length then
      address := BASE - dict_length + i;
      value := history[address];

      -- apply the writes still in flight, oldest first
      for s := 5 to 0 by -1 do
        if stage[s].valid
           & (address + HISTORY - stage[s].address) % HISTORY < stage[s].lits + stage[s].match then
          index := (address + HISTORY - stage[s].address) % HISTORY;
          if stage[s].shadow then
            value := stage[s].data[index];
          elsif anonymous(stage[s]) then
            undefine value;
          else
            value.owner := stage[s].block;
            value.pos := stage[s].pos + index;
          endif;
        endif;
      endfor;

      if isundefined(value.owner) then return false; endif;
      if value.owner != FIRST_DICTIONARY + generation | value.pos != i then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- C0: issue the history read; the RAM takes the address at the end of C0
-- and misses the C5 write of the same edge
procedure read_history(var w: word_t);
var source: address_t;
begin
  if !(w.valid & w.shadow) then
    undefine w.data;
  endif;
  if w.valid & !w.shadow & w.match > 0 & w.far then
    source := (w.address + w.lits + HISTORY - w.offset) % HISTORY;
    for lane: lane_t do
      w.data[lane] := history[(source + lane) % HISTORY];
    endfor;
  endif;
end;

-- C3: read the window for sources more than a word back; the word in C4
-- is not in it yet
procedure read_window(var w: word_t);
var source: -BASE..HISTORY;
    slot: 0..HISTORY-1;
begin
  if w.valid & w.match > 0 & !w.far then
    undefine w.data;
    for j: 0..WIDTH-1 do
      source := w.pos + w.lits + j - w.offset;
      if j < w.match & w.offset >= WIDTH & w.pos - source > WIDTH then
        slot := (window_end + HISTORY - 1 - address_of(source)) % HISTORY;
        assert slot < window_size() "source byte not in the bypass window";
        w.data[j] := window[slot];
      endif;
    endfor;
  endif;
end;

-- C4: assemble literals and match bytes, check each against the block or
-- the dictionary
procedure assemble(var w: word_t; var ram: word_t);
var source: -2*HISTORY..HISTORY;
    expected: -2*HISTORY..HISTORY;
    slot: -WIDTH..HISTORY;
    got: byte_t;
    first_match: pos_t;
    q: pos_t;
    below: 0..BASE;
begin
  first_match := w.pos + w.lits;
  below := 0;
  if DICTIONARY = 1 & w.block = 1 then below := dict_length; endif;

  for j: 0..WIDTH-1 do
    if j < w.match then
      q := first_match + j;
      source := q - w.offset;
      assert source + below >= 0 "offset beyond the bytes written";
      undefine got;

      -- a match byte of this word carries the value offset positions behind it
      expected := source;
      while expected >= first_match do
        expected := expected - w.offset;
      endwhile;

      if w.offset >= WINDOW then
        if !isundefined(ram.data[j].pos) then
          got := ram.data[j];
        endif;
        if source >= 0 then
          assert !isundefined(got.pos) & got.owner = w.block & got.pos = source
            "history byte read before it was written";
        else
          assert !isundefined(got.pos) & got.owner = FIRST_DICTIONARY + block_generation
                 & got.pos = dict_length + source
            "dictionary byte missing from the history";
        endif;

      elsif w.offset >= WIDTH then
        if w.pos - source > WIDTH then
          got := w.data[j];
        else
          got := recent[address_of(source) % WIDTH];
        endif;

      else
        slot := w.lits - w.offset + (j % w.offset);
        if slot < 0 then
          got := recent[(w.address + WIDTH + slot) % WIDTH];
        else
          got.owner := w.block;
          got.pos := w.pos + slot;
        endif;
      endif;

      assert !isundefined(got.pos) "source byte never assembled";
      if expected >= 0 then
        assert got.owner = w.block & got.pos = expected "match byte differs from the block";
      else
        assert got.owner = FIRST_DICTIONARY + block_generation & got.pos = dict_length + expected
          "match byte differs from the dictionary";
      endif;
    endif;
  endfor;
end;

procedure shift_window(var w: word_t);
var count: bytes_t;
begin
  count := w.lits + w.match;
  for k := WINDOW-1 to 0 by -1 do
    if k >= window_size() then
      undefine window[k];
    elsif k >= count then
      window[k] := window[k - count];
    elsif w.shadow then
      window[k] := w.data[count - 1 - k];
    elsif anonymous(w) then
      undefine window[k];
    else
      window[k].owner := w.block;
      window[k].pos := w.pos + count - 1 - k;
    endif;
  endfor;
  window_end := (w.address + count) % HISTORY;
end;

-- the last byte written to each lane
procedure load_recent(var w: word_t);
var lane_of: lane_t;
begin
  for lane: lane_t do
    if lane < w.lits + w.match then
      lane_of := (w.address + lane) % WIDTH;
      if w.shadow then
        recent[lane_of] := w.data[lane];
      elsif anonymous(w) then
        undefine recent[lane_of];
      else
        recent[lane_of].owner := w.block;
        recent[lane_of].pos := w.pos + lane;
      endif;
    endif;
  endfor;
end;

-- C5: write the word at its unaligned position
procedure write_history(var w: word_t);
var address: address_t;
begin
  for lane: lane_t do
    if lane < w.lits + w.match then
      address := (w.address + lane) % HISTORY;
      if w.shadow then
        history[address] := w.data[lane];
      else
        if anonymous(w) then
          undefine history[address];
        else
          history[address].owner := w.block;
          history[address].pos := w.pos + lane;
        endif;
        if MUTATION = 4 & address < BASE then
          history_flag := false;
        endif;
      endif;
    endif;
  endfor;
end;

-- The sequencer takes the copy decision with the flag as it was, then
-- clears it for a block that can write below the base.
procedure accept_header(dictionary: boolean; length: pos_t);
var long: boolean;
    copy: boolean;
begin
  long := length > THRESHOLD;
  copy := !history_flag;
  if long & MUTATION != 4 then
    history_flag := false;
  endif;

  if dictionary then
    block_generation := generation;
    shadow_count := BYPASS_ROWS;
    if copy & (dict_length + WIDTH - 1) / WIDTH > BYPASS_ROWS then
      shadow_count := (dict_length + WIDTH - 1) / WIDTH;
    endif;
    shadow_left := shadow_count;
    shadow_sets_flag := copy & (!long | MUTATION = 4);
  endif;
end;

-- next shadow word, read at accept and carried down the pipeline
procedure issue_shadow(var w: word_t);
var step: 0..ROWS;
    row: -ROWS..ROWS;
    shadow_address: -BASE..BASE;
begin
  step := shadow_count - shadow_left;
  w.valid := true;
  w.shadow := true;
  w.address := WIDTH * (ROWS - shadow_count + step);
  w.lits := WIDTH;
  w.match := 0;
  w.far := false;

  if MUTATION = 5 then
    row := (dict_length + WIDTH - 1) / WIDTH - shadow_count + step;
  else
    row := ROWS - shadow_count + step;
  endif;
  for lane: lane_t do
    shadow_address := WIDTH * row + lane;
    if MUTATION = 5 then
      if shadow_address >= 0 & shadow_address < dict_length then
        w.data[lane].owner := FIRST_DICTIONARY + generation;
        w.data[lane].pos := shadow_address;
      endif;
    elsif shadow_address >= BASE - dict_length then
      w.data[lane].owner := FIRST_DICTIONARY + generation;
      w.data[lane].pos := shadow_address - (BASE - dict_length);
    endif;
  endfor;

  shadow_left := shadow_left - 1;
  if shadow_left = 0 & shadow_sets_flag then
    history_flag := true;
  endif;
end;

-- Start states of a dictionary run: every dictionary length, the flag set
-- over a history that holds the dictionary or clear over one that holds no
-- byte of the run (as after a decode reset), and a first block of each
-- length class, with or without the dictionary.
ruleset length: 1..BASE; flag_start: boolean; dictionary_first: boolean; length_class: 0..4 do
  startstate "block start"
  begin
    for s: stage_t do
      stage[s].valid := false;
      undefine stage[s].shadow;
      undefine stage[s].block;
      undefine stage[s].pos;
      undefine stage[s].address;
      undefine stage[s].lits;
      undefine stage[s].match;
      undefine stage[s].far;
      undefine stage[s].offset;
      undefine stage[s].data;
    endfor;
    undefine window;
    window_end := BASE;
    undefine recent;
    undefine history;
    block := 0;
    next_pos := 0;

    history_flag := false;
    generation := 0;
    undefine block_generation;
    reloads := 0;
    shadow_count := 0;
    shadow_left := 0;
    shadow_sets_flag := false;

    if DICTIONARY = 0 then
      dict_length := 0;
      first_length := FIRST_LIMIT;
    else
      dict_length := length;
      switch length_class
      case 0: first_length := WIDTH;
      case 1: first_length := THRESHOLD;
      case 2: first_length := THRESHOLD + 1;
      case 3: first_length := THRESHOLD + WIDTH;
      else first_length := HISTORY;
      endswitch;

      if flag_start then
        history_flag := true;
        for i: 0..BASE-1 do
          if i < length then
            history[BASE - length + i].owner := FIRST_DICTIONARY;
            history[BASE - length + i].pos := i;
          endif;
        endfor;
      endif;
      accept_header(dictionary_first, first_length);
    endif;
  end;
endruleset;

rule "sequencer starts the next block"
  DICTIONARY = 0 & block = 0 & next_pos > 0 & next_pos >= FIRST_SHORTEST
==>
begin
  block := 1;
  next_pos := 0;
end;

rule "sequencer accepts the dictionary block"
  DICTIONARY = 1 & block = 0 & next_pos = first_length & shadow_left = 0
==>
begin
  block := 1;
  next_pos := 0;
  accept_header(true, DICT_LIMIT);
end;

-- An open and its commit are served together between two shadow runs, so
-- the shadow takes the next dictionary of the same length.
rule "reload the dictionary"
  DICTIONARY = 1 & reloads < RELOADS & shadow_left = 0
==>
begin
  generation := 1 - generation;
  history_flag := false;
  reloads := reloads + 1;
end;

invariant "history flag set only over the dictionary"
  REGION_CHECK = 0 | !history_flag | region_holds_dictionary();

-- Each cycle the sequencer offers a word or a bubble. Only the history path
-- looks at the offset before C3, so a shorter offset is chosen when its word
-- reaches C3, which keeps the words in flight from multiplying the states.
-- Shadow words leave no bubble between them.
ruleset lits: bytes_t; match: bytes_t; far_choice: 0..1+DICTIONARY; near_choice: 0..4+DICTIONARY do
  rule "clock"
    lits + match <= WIDTH
    & (match = 0 -> far_choice = 0)
    & (near_copy(stage[3]) = (near_choice > 0))
    & issue_legal(lits, match, far_choice)
    & (near_choice > 0 -> near_legal(near_choice, stage[3]))
  ==>
  var incoming: word_t;
  begin
    -- C0 read before the C5 write of this edge
    read_history(stage[0]);

    -- C3 window read before the C4 word is shifted in
    if near_choice > 0 then
      stage[3].offset := near_offset(near_choice, stage[3]);
      read_window(stage[3]);
    endif;

    -- C4 assembly, bypass window and lane registers
    if stage[4].valid then
      if !stage[4].shadow then
        if MUTATION = 2 then
          assemble(stage[4], stage[3]);
        else
          assemble(stage[4], stage[4]);
        endif;
      endif;
      shift_window(stage[4]);
      if MUTATION != 3 then
        load_recent(stage[4]);
      endif;
    endif;

    -- C5 write
    if stage[5].valid then
      write_history(stage[5]);
      if MUTATION = 3 then
        load_recent(stage[5]);
      endif;
    endif;

    -- advance; C5 needs only the position, size and shadow data
    for s := 5 to 1 by -1 do
      stage[s] := stage[s-1];
    endfor;
    if stage[5].valid & !stage[5].shadow then
      stage[5].lits := stage[5].lits + stage[5].match;
      stage[5].match := 0;
      undefine stage[5].far;
      undefine stage[5].offset;
      undefine stage[5].data;
    endif;

    -- accept the next word
    undefine incoming;
    if shadow_left > 0 then
      issue_shadow(incoming);
    else
      incoming.valid := lits + match > 0;
      if incoming.valid then
        incoming.shadow := false;
        incoming.block := block;
        incoming.pos := next_pos;
        incoming.address := address_of(next_pos);
        incoming.lits := lits;
        incoming.match := match;
        incoming.far := far_choice > 0;
        if far_choice > 0 then
          incoming.offset := far_offset(far_choice, reach(incoming));
        endif;
        next_pos := next_pos + lits + match;
      endif;
    endif;
    stage[0] := incoming;
  end;
endruleset;
