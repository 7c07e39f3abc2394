-- ============================================================================
-- atc_bank_pipe.m : one bank pipeline, cycle by cycle, with its tables
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and review rules
-- ----------------------------------------------------------------------------

const
  NUM_KEYS      : 3;
  NUM_WAYS      : 2;
  COMPARE_DEPTH : 2;
  MISS_DEPTH    : 2;
  NUM_ENTRIES   : 1;
  NUM_LOOKUPS   : 5;
  NUM_LINGERS   : 1;

  -- Linger count, loaded when a walk ends and again when the bank takes its
  -- fill. The design counts 16 cycles. Two still outlast the fill's write at
  -- F2 and keep the run within its time limit.
  LINGER : 2;

  -- key 0 is the only key of context 0, the context that is shot down
  SD_KEY : 0;
  NO_KEY : NUM_KEYS;

  -- each rule is set false in one run that must fail
  DR3_HOLD        : true;
  DR3_STALE_HIT   : true;
  DR4_TAG_REREAD  : true;
  DR5_FILL_PATH   : true;
  DR6_FORCED_MISS : true;
  DR6_SWEEP_ORDER : true;

  -- walker of the derivative atc4p, with linger registers
  ATC4P_WALKER : false;

  -- rules of the linger registers, each set false in one run of atc4p
  D4_MOVE_PARK_EDGE : true;
  D4_FREE_PARK_EDGE : true;
  D4_HOLD_TO_WRITE  : true;

type
  key_t     : 0..NUM_KEYS-1;
  tag_t     : 0..NUM_KEYS;
  way_t     : 0..NUM_WAYS-1;
  version_t : 0..1;
  entry_t   : 0..NUM_ENTRIES-1;
  linger_t  : 0..NUM_LINGERS-1;
  linger_count_t : 0..LINGER;
  compare_t : 0..COMPARE_DEPTH-1;
  miss_t    : 0..MISS_DEPTH-1;
  count_t   : 0..NUM_LOOKUPS;

  desc_t : record
    key     : key_t;
    version : version_t;
  end;

  tag_word_t : array [way_t] of tag_t;

  -- age: accepted before or after the shootdown command
  age_t : enum { A_OLD, A_NEW };

  lookup_t : record
    key : key_t;
    age : age_t;
  end;

  -- ------------------------------------------------------------------------
  -- Pipeline registers
  -- ------------------------------------------------------------------------

  input_t : record
    valid  : boolean;
    lookup : lookup_t;
  end;

  -- tag read issued, word on the macro output in this cycle
  tag_read_t : record
    valid  : boolean;
    lookup : lookup_t;
    match  : array [way_t] of boolean;
    copy   : tag_word_t;
  end;

  compare_entry_t : record
    lookup : lookup_t;
    hit    : boolean;
    way    : way_t;
    copy   : tag_word_t;
  end;

  -- descriptor read and record register
  desc_stage_t : record
    valid  : boolean;
    lookup : lookup_t;
    way    : way_t;
    data   : desc_t;
    copy   : tag_word_t;
  end;

  way_rec_t : record
    tag   : tag_t;
    valid : boolean;
    desc  : desc_t;
  end;

  -- F0 is the cycle that takes the fill, so the register holds F1 or F2
  fill_state_t : enum { F_IDLE, F_CHOOSE, F_WRITE };

  fill_t : record
    state : fill_state_t;
    desc  : desc_t;
    copy  : tag_word_t;
    way   : way_t;
  end;

  sweep_state_t : enum { SW_IDLE, SW_WAIT, SW_READ, SW_DONE };

  -- ------------------------------------------------------------------------
  -- Walker and shootdown
  -- ------------------------------------------------------------------------

  -- E_PARKED waits on the walk, E_LINGER on a linger register
  entry_state_t : enum { E_FREE, E_WAITING, E_PARKED, E_LINGER };

  entry_rec_t : record
    state  : entry_state_t;
    lookup : lookup_t;
    linger : linger_t;
  end;

  walk_state_t : enum { W_FREE, W_BUSY, W_DONE };

  walk_t : record
    state    : walk_state_t;
    key      : key_t;
    no_fill  : boolean;
    version  : version_t;
    fill_due : boolean;
    linger   : linger_count_t;
  end;

  -- marked: its context was shot down, so it takes no new entry
  linger_rec_t : record
    busy   : boolean;
    desc   : desc_t;
    count  : linger_count_t;
    marked : boolean;
  end;

  phase_t : enum { P_BEFORE, P_ACTIVE, P_DONE };

var
  input         : input_t;
  tag_read      : tag_read_t;
  compare_count : 0..COMPARE_DEPTH;
  compare       : array [compare_t] of compare_entry_t;
  desc_read     : desc_stage_t;
  record_reg    : desc_stage_t;
  miss_count    : 0..MISS_DEPTH;
  miss_queue    : array [miss_t] of lookup_t;

  ways          : array [way_t] of way_rec_t;
  victim        : way_t;
  fill          : fill_t;
  sweep         : sweep_state_t;
  sweep_match   : array [way_t] of boolean;

  entries       : array [entry_t] of entry_rec_t;
  walk          : walk_t;
  lingers       : array [linger_t] of linger_rec_t;

  table_version : version_t;
  phase         : phase_t;
  sd_active     : boolean;
  parity_left   : boolean;
  draining      : boolean;
  idle_toggle   : boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function is_sd_key(k : key_t) : boolean;
begin
  return k = SD_KEY;
end;

function b2i(b : boolean) : 0..1;
begin
  if b then
    return 1;
  else
    return 0;
  endif;
end;

function outstanding() : count_t;
var
  n : count_t;
begin
  n := b2i(input.valid) + b2i(tag_read.valid) + compare_count
       + b2i(desc_read.valid) + b2i(record_reg.valid) + miss_count;
  for e : entry_t do
    if entries[e].state != E_FREE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function old_outstanding() : boolean;
begin
  return (input.valid & input.lookup.age = A_OLD)
    | (tag_read.valid & tag_read.lookup.age = A_OLD)
    | (exists i : compare_t do i < compare_count & compare[i].lookup.age = A_OLD endexists)
    | (desc_read.valid & desc_read.lookup.age = A_OLD)
    | (record_reg.valid & record_reg.lookup.age = A_OLD)
    | (exists i : miss_t do i < miss_count & miss_queue[i].age = A_OLD endexists)
    | (exists e : entry_t do entries[e].state != E_FREE & entries[e].lookup.age = A_OLD endexists);
end;

function fill_offered() : boolean;
begin
  return walk.state = W_DONE & walk.fill_due & !(sd_active & is_sd_key(walk.key));
end;

-- a read is issued only when the compare buffer has room for it and for
-- the read already in flight
function compare_room() : boolean;
begin
  return compare_count + b2i(tag_read.valid) < COMPARE_DEPTH;
end;

-- without its own path the fill queues at the bank input behind lookups
function fill_starts() : boolean;
begin
  return fill.state = F_IDLE & fill_offered()
    & (DR5_FILL_PATH | (compare_room() & !input.valid));
end;

function free_entry() : boolean;
begin
  return exists e : entry_t do entries[e].state = E_FREE endexists;
end;

function miss_pop() : boolean;
begin
  return miss_count > 0 & free_entry();
end;

-- Tag macro port, in order: F0 re-read, F2 write, then a lookup or the
-- sweep. The sweep uses cycles that lookups leave free and at least one in
-- four, so either may win when both are ready (sweep_first).
function sweep_ready() : boolean;
begin
  return sweep = SW_WAIT & !fill_starts() & fill.state != F_WRITE
    & (!DR6_SWEEP_ORDER | fill.state = F_IDLE);
end;

function port_open() : boolean;
begin
  return compare_room()
    & !fill_starts() & fill.state != F_WRITE
    & !(DR3_HOLD & fill.state = F_CHOOSE)
    & !(!DR4_TAG_REREAD & record_reg.valid);
end;

function lookup_ready() : boolean;
begin
  return input.valid & port_open();
end;

function sweep_reads(sweep_first : boolean) : boolean;
begin
  return sweep_ready() & (sweep_first | !lookup_ready());
end;

function tag_read_issues(sweep_first : boolean) : boolean;
begin
  return lookup_ready() & !(sweep_first & sweep_ready());
end;

-- parity misses of the descriptor stages have their places in the miss
-- queue reserved, so a parity miss never waits
function miss_room() : boolean;
begin
  return miss_count - b2i(miss_pop())
         + b2i(record_reg.valid) + b2i(desc_read.valid) + 1 <= MISS_DEPTH;
end;

function hit_request() : boolean;
begin
  return compare_count > 0 & compare[0].hit & fill.state != F_WRITE & miss_room();
end;

function walk_desc() : desc_t;
var
  d : desc_t;
begin
  d.key := walk.key;
  d.version := walk.version;
  return d;
end;

procedure check_result(l : lookup_t; d : desc_t);
begin
  if d.key != l.key then
    error "data returned for another key";
  endif;
  if l.age = A_NEW & is_sd_key(l.key) & d.version = 0 then
    error "stale translation for a lookup accepted after the shootdown command";
  endif;
end;

-- the half of the word that is not being changed must still hold what the
-- macro holds
procedure write_tag_word(w : way_t; t : tag_t; copy : tag_word_t);
begin
  for v : way_t do
    if v != w & copy[v] != ways[v].tag then
      error "tag word rewritten from a stale read";
    endif;
  endfor;
  ways[w].tag := t;
end;

function choose_way(k : key_t; copy : tag_word_t) : way_t;
begin
  for w : way_t do
    if ways[w].valid & copy[w] = k then
      return w;
    endif;
  endfor;
  for w : way_t do
    if !ways[w].valid then
      return w;
    endif;
  endfor;
  return victim;
end;

-- With the tag word written only from the fill's own re-read, an invalid
-- way's tag is never used, so it is dropped from the word and the copy.
procedure tidy();
begin
  for w : way_t do
    if !ways[w].valid & DR4_TAG_REREAD then
      ways[w].tag := NO_KEY;
      if fill.state != F_IDLE then
        fill.copy[w] := NO_KEY;
      endif;
    endif;
  endfor;
  if !(ways[0].valid & ways[1].valid) then
    victim := 0;
  endif;
  for i : compare_t do
    if i >= compare_count then
      undefine compare[i];
    endif;
  endfor;
  for i : miss_t do
    if i >= miss_count then
      undefine miss_queue[i];
    endif;
  endfor;
  if !input.valid then
    undefine input.lookup;
  endif;
  if !tag_read.valid then
    undefine tag_read;
    tag_read.valid := false;
  endif;
  if !desc_read.valid then
    undefine desc_read;
    desc_read.valid := false;
  endif;
  if !record_reg.valid then
    undefine record_reg;
    record_reg.valid := false;
  endif;
  if fill.state = F_IDLE then
    undefine fill;
    fill.state := F_IDLE;
  endif;
  if sweep != SW_READ then
    undefine sweep_match;
  endif;
  if walk.state = W_FREE then
    undefine walk;
    walk.state := W_FREE;
  elsif walk.state = W_BUSY then
    undefine walk.linger;
  endif;
  for l : linger_t do
    if !lingers[l].busy then
      undefine lingers[l];
      lingers[l].busy := false;
    endif;
  endfor;
  for e : entry_t do
    if entries[e].state = E_FREE then
      undefine entries[e].lookup;
    endif;
    if entries[e].state != E_LINGER then
      undefine entries[e].linger;
    endif;
  endfor;
  for w : way_t do
    if !ways[w].valid
       & !(exists i : compare_t do i < compare_count & compare[i].hit & compare[i].way = w endexists) then
      undefine ways[w].desc;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  undefine input;
  input.valid := false;
  undefine tag_read;
  tag_read.valid := false;
  compare_count := 0;
  undefine compare;
  undefine desc_read;
  desc_read.valid := false;
  undefine record_reg;
  record_reg.valid := false;
  miss_count := 0;
  undefine miss_queue;
  for w : way_t do
    undefine ways[w];
    ways[w].tag := NO_KEY;
    ways[w].valid := false;
  endfor;
  victim := 0;
  undefine fill;
  fill.state := F_IDLE;
  sweep := SW_IDLE;
  undefine sweep_match;
  for e : entry_t do
    undefine entries[e];
    entries[e].state := E_FREE;
  endfor;
  undefine walk;
  walk.state := W_FREE;
  for l : linger_t do
    undefine lingers[l];
    lingers[l].busy := false;
  endfor;
  table_version := 0;
  phase := P_BEFORE;
  sd_active := false;
  parity_left := true;
  draining := false;
  idle_toggle := false;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------

ruleset arrive : 0..NUM_KEYS; grant : boolean; parity : boolean; sweep_first : boolean do
  rule "clock"
    (arrive = NO_KEY | (!draining & outstanding() < NUM_LOOKUPS
                        & (!input.valid | tag_read_issues(sweep_first))))
    & (!grant | hit_request())
    & (!sweep_first | (sweep_ready() & lookup_ready()))
    & (!parity | (record_reg.valid & parity_left))
    & !(draining & outstanding() = 0)
  ==>
  var
    -- decisions from the registers at the start of the cycle
    fill_start   : boolean;
    fill_write   : boolean;
    sweep_read   : boolean;
    sweep_clear  : boolean;
    read_issues  : boolean;
    pop          : boolean;
    desc_issue   : boolean;
    head_miss    : boolean;
    parity_miss  : boolean;
    write_way    : way_t;
    clear_way    : way_t;
    clear_valid  : boolean;

    -- values carried into the next cycle
    compared     : compare_entry_t;
    have_compare : boolean;
    next_desc    : desc_stage_t;
    old_record   : desc_stage_t;
    popped       : lookup_t;
    head         : compare_entry_t;
    delivered    : boolean;

    -- walker state at the start of the cycle
    walk_taken   : boolean;
    walk_count   : linger_count_t;
    fill_pending : boolean;
    pending_key  : key_t;
    free_linger  : boolean;
    move_to      : linger_t;

    -- walker decisions
    walk_held    : boolean;
    linger_held  : array [linger_t] of boolean;
    park_walk    : boolean;
    park_linger  : boolean;
    park_to      : linger_t;
    walk_release : boolean;
    walk_move    : boolean;
    release      : array [linger_t] of boolean;
  begin
    walk_taken := walk.state = W_DONE & !walk.fill_due;
    if walk_taken & ATC4P_WALKER then
      walk_count := walk.linger;
    else
      undefine walk_count;
    endif;
    fill_pending := fill.state != F_IDLE;
    if fill_pending then
      pending_key := fill.desc.key;
    else
      undefine pending_key;
    endif;
    free_linger := false;
    undefine move_to;
    for l : linger_t do
      if !free_linger & !lingers[l].busy then
        free_linger := true;
        move_to := l;
      endif;
    endfor;

    fill_start := fill_starts();
    fill_write := fill.state = F_WRITE;
    sweep_read := sweep_reads(sweep_first);
    sweep_clear := sweep = SW_READ;
    read_issues := tag_read_issues(sweep_first);
    pop := miss_pop();
    desc_issue := grant;
    head_miss := compare_count > 0 & !compare[0].hit & miss_room();
    parity_miss := parity;
    if fill_write then
      write_way := fill.way;
    else
      undefine write_way;
    endif;
    old_record := record_reg;
    clear_valid := false;
    undefine clear_way;

    -- compare of the word read in the last cycle
    have_compare := tag_read.valid;
    undefine compared;
    if have_compare then
      compared.lookup := tag_read.lookup;
      compared.hit := false;
      for w : way_t do
        if tag_read.match[w] & ways[w].valid
           & !(DR6_FORCED_MISS & sd_active & is_sd_key(tag_read.lookup.key)) then
          compared.hit := true;
          compared.way := w;
        endif;
      endfor;
      if !DR4_TAG_REREAD then
        compared.copy := tag_read.copy;
      endif;
    endif;

    -- descriptor read of the head of the compare buffer
    undefine head;
    if compare_count > 0 then
      head := compare[0];
    endif;
    undefine next_desc;
    next_desc.valid := desc_issue;
    if desc_issue then
      next_desc.lookup := head.lookup;
      next_desc.way := head.way;
      next_desc.data := ways[head.way].desc;
      if !DR4_TAG_REREAD then
        next_desc.copy := head.copy;
      endif;
    endif;

    -- record register: result to the pool, or a parity miss
    if old_record.valid then
      if parity_miss then
        parity_left := false;
        clear_valid := true;
        clear_way := old_record.way;
        if !DR4_TAG_REREAD then
          write_tag_word(old_record.way, NO_KEY, old_record.copy);
        endif;
      else
        check_result(old_record.lookup, old_record.data);
      endif;
    endif;

    -- fill path
    if fill_write then
      write_tag_word(fill.way, fill.desc.key, fill.copy);
      ways[fill.way].desc := fill.desc;
      if ways[1 - fill.way].valid then
        victim := 1 - fill.way;
      endif;
    endif;
    if fill.state = F_CHOOSE then
      fill.way := choose_way(fill.desc.key, fill.copy);
      fill.state := F_WRITE;
    elsif fill_write then
      fill.state := F_IDLE;
    endif;
    if fill_start then
      fill.state := F_CHOOSE;
      fill.desc.key := walk.key;
      fill.desc.version := walk.version;
      for w : way_t do
        fill.copy[w] := ways[w].tag;
      endfor;
      walk.fill_due := false;
    endif;

    -- valid flops: a write of the same way in this cycle wins
    if sweep_clear then
      for w : way_t do
        if sweep_match[w] & !(fill_write & write_way = w) then
          ways[w].valid := false;
        endif;
      endfor;
      sweep := SW_DONE;
    endif;
    if clear_valid & !(fill_write & write_way = clear_way) then
      ways[clear_way].valid := false;
    endif;
    if fill_write then
      ways[write_way].valid := true;
    endif;
    if sweep_read then
      for w : way_t do
        sweep_match[w] := ways[w].tag = SD_KEY;
      endfor;
      sweep := SW_READ;
    endif;

    -- pseudo-LRU, kept only while both ways are valid
    if have_compare & compared.hit & ways[0].valid & ways[1].valid then
      victim := 1 - compared.way;
    endif;

    -- compare buffer
    if desc_issue | head_miss then
      for i : compare_t do
        if i + 1 < compare_count then
          compare[i] := compare[i + 1];
        endif;
      endfor;
      compare_count := compare_count - 1;
    endif;
    if have_compare then
      compare[compare_count] := compared;
      compare_count := compare_count + 1;
    endif;
    if DR3_STALE_HIT & fill_write then
      for i : compare_t do
        if i < compare_count - b2i(have_compare) then
          if compare[i].hit & compare[i].way = write_way then
            compare[i].hit := false;
            undefine compare[i].way;
          endif;
        endif;
      endfor;
    endif;

    -- miss queue
    undefine popped;
    if pop then
      popped := miss_queue[0];
      for i : miss_t do
        if i + 1 < miss_count then
          miss_queue[i] := miss_queue[i + 1];
        endif;
      endfor;
      miss_count := miss_count - 1;
    endif;
    if old_record.valid & parity_miss then
      if miss_count = MISS_DEPTH then
        error "parity miss finds the miss queue full";
      endif;
      miss_queue[miss_count] := old_record.lookup;
      miss_count := miss_count + 1;
    endif;
    if head_miss then
      miss_queue[miss_count] := head.lookup;
      miss_count := miss_count + 1;
    endif;

    -- descriptor stages
    record_reg := desc_read;
    desc_read := next_desc;

    -- tag read and bank input
    if read_issues then
      tag_read.valid := true;
      tag_read.lookup := input.lookup;
      input.valid := false;
      for w : way_t do
        tag_read.match[w] := ways[w].tag = tag_read.lookup.key;
      endfor;
      if !DR4_TAG_REREAD then
        for w : way_t do
          tag_read.copy[w] := ways[w].tag;
        endfor;
      endif;
    else
      tag_read.valid := false;
    endif;
    if arrive != NO_KEY then
      input.valid := true;
      input.lookup.key := arrive;
      if phase = P_BEFORE then
        input.lookup.age := A_OLD;
      else
        input.lookup.age := A_NEW;
      endif;
    endif;

    -- walker: one parked lookup answered
    delivered := false;
    for e : entry_t do
      if !delivered & entries[e].state = E_PARKED & walk.state = W_DONE then
        check_result(entries[e].lookup, walk_desc());
        entries[e].state := E_FREE;
        delivered := true;
      endif;
      if !delivered & entries[e].state = E_LINGER then
        check_result(entries[e].lookup, lingers[entries[e].linger].desc);
        entries[e].state := E_FREE;
        delivered := true;
      endif;
    endfor;
    walk_held := exists e : entry_t do entries[e].state = E_PARKED endexists;
    for l : linger_t do
      linger_held[l] := exists e : entry_t do
        entries[e].state = E_LINGER & entries[e].linger = l
      endexists;
    endfor;

    -- one miss taken, a walk of the key before a linger register
    park_walk := false;
    park_linger := false;
    undefine park_to;
    if pop then
      if walk.state != W_FREE & walk.key = popped.key & !walk.no_fill then
        park_walk := true;
      elsif ATC4P_WALKER then
        for l : linger_t do
          if !park_linger & lingers[l].busy & !lingers[l].marked
             & lingers[l].desc.key = popped.key then
            park_linger := true;
            park_to := l;
          endif;
        endfor;
      endif;
    endif;

    -- walk and linger registers let go
    walk_move := false;
    for l : linger_t do
      release[l] := false;
    endfor;
    if ATC4P_WALKER then
      walk_release := walk_taken & walk_count = 0 & !walk_held & !park_walk;
      walk_move := walk_taken & !walk_release & free_linger
                   & !walk.no_fill
                   & !walk_held & !(D4_MOVE_PARK_EDGE & park_walk);
      for l : linger_t do
        release[l] := lingers[l].busy & !linger_held[l]
                      & !(D4_FREE_PARK_EDGE & park_linger & park_to = l)
                      & (lingers[l].marked | lingers[l].count = 0);
      endfor;
    else
      walk_release := walk.state = W_DONE & !walk.fill_due & !walk_held & !park_walk;
    endif;

    -- linger counts
    for l : linger_t do
      if lingers[l].busy & lingers[l].count > 0 then
        lingers[l].count := lingers[l].count - 1;
      endif;
      if release[l] then
        lingers[l].busy := false;
      endif;
    endfor;
    if ATC4P_WALKER & walk.state = W_DONE then
      if fill_start & D4_HOLD_TO_WRITE then
        walk.linger := LINGER;
      elsif walk.linger > 0 then
        walk.linger := walk.linger - 1;
      endif;
    endif;

    if walk_move then
      lingers[move_to].busy := true;
      lingers[move_to].desc := walk_desc();
      lingers[move_to].count := walk.linger;
      lingers[move_to].marked := sd_active & is_sd_key(walk.key);
    endif;
    if walk_release | walk_move then
      undefine walk;
      walk.state := W_FREE;
    endif;

    if pop then
      for e : entry_t do
        if pop & entries[e].state = E_FREE then
          entries[e].lookup := popped;
          if park_walk then
            entries[e].state := E_PARKED;
          elsif park_linger then
            entries[e].state := E_LINGER;
            entries[e].linger := park_to;
          else
            entries[e].state := E_WAITING;
          endif;
          pop := false;
        endif;
      endfor;
    endif;

    -- one walk started
    if walk.state = W_FREE then
      for e : entry_t do
        if walk.state = W_FREE & entries[e].state = E_WAITING then
          walk.state := W_BUSY;
          walk.key := entries[e].lookup.key;
          walk.no_fill := sd_active & is_sd_key(walk.key);
          walk.fill_due := false;
          entries[e].state := E_PARKED;
          if ATC4P_WALKER & !walk.no_fill & fill_pending & pending_key = walk.key then
            error "key walked again before its own fill is written";
          endif;
        endif;
      endfor;
    endif;

    tidy();
  end;
end;

-- ----------------------------------------------------------------------------
-- Memory and shootdown, between clock edges
-- ----------------------------------------------------------------------------

rule "walk reads the tables"
  walk.state = W_BUSY
==>
begin
  walk.state := W_DONE;
  if is_sd_key(walk.key) then
    walk.version := table_version;
  else
    walk.version := 0;
  endif;
  walk.fill_due := !walk.no_fill;
  if ATC4P_WALKER then
    walk.linger := LINGER;
  endif;
end;

-- Software changes the tables of the context before the command. Here the
-- change is made in the same step, so that every earlier read saw the old
-- tables.
rule "shootdown command"
  phase = P_BEFORE & !draining
==>
begin
  table_version := 1;
  phase := P_ACTIVE;
  sd_active := true;
  sweep := SW_WAIT;
  parity_left := false;
  if walk.state != W_FREE & is_sd_key(walk.key) then
    walk.no_fill := true;
    walk.fill_due := false;
  endif;

  -- the mark stays until the register is freed
  for l : linger_t do
    if lingers[l].busy & is_sd_key(lingers[l].desc.key) then
      lingers[l].marked := true;
    endif;
  endfor;
end;

rule "shootdown complete"
  phase = P_ACTIVE & sweep = SW_DONE & !old_outstanding()
==>
begin
  phase := P_DONE;
  sd_active := false;
  sweep := SW_IDLE;
  draining := true;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "no stale translation cached after the shootdown completes"
  phase = P_DONE ->
    (forall w : way_t do
       (ways[w].valid & ways[w].tag = SD_KEY & ways[w].desc.key = SD_KEY)
         -> ways[w].desc.version = 1
     endforall)
    & (fill.state != F_IDLE & fill.desc.key = SD_KEY -> fill.desc.version = 1)
    & (forall l : linger_t do
         (lingers[l].busy & is_sd_key(lingers[l].desc.key) & !lingers[l].marked)
           -> lingers[l].desc.version = 1
       endforall);

invariant "no walk freed with lookups parked on it"
  forall e : entry_t do
    entries[e].state = E_PARKED -> walk.state != W_FREE
  endforall;

invariant "no linger register freed with lookups parked on it"
  forall e : entry_t do
    entries[e].state = E_LINGER -> lingers[entries[e].linger].busy
  endforall;

invariant "no key cached twice in a set"
  forall v : way_t do forall w : way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].tag != ways[w].tag
  endforall endforall;

-- Deadlock: the ports may stop at any point, and from then on the clock
-- must bring every lookup home. A state whose every step leads back to
-- itself is an error, so the drained state alternates between two states.
rule "ports stop"
  !draining
==>
begin
  draining := true;
end;

rule "all lookups answered"
  draining & outstanding() = 0
==>
begin
  idle_toggle := !idle_toggle;
end;
