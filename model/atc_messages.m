-- ============================================================================
-- atc_messages.m : lookup, fill, merge and shootdown messages
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes and review rules
-- ----------------------------------------------------------------------------

const
  NUM_PORTS   : 3;
  NUM_SLOTS   : 1;
  NUM_KEYS    : 3;
  NUM_WAYS    : 2;
  NUM_WALKS   : 2;
  NUM_ENTRIES : 1;
  NUM_LINGERS : 1;

  -- key 0 is the only key of context 0, the context that is shot down
  SD_KEY : 0;
  NO_KEY : NUM_KEYS;

  -- each rule is set false in one run that must fail
  DR3_FILL_ORDER  : true;
  DR4_TAG_REREAD  : true;
  DR5_FILL_PATH   : true;
  DR5_NO_REPLAY   : true;
  DR5_WALK_FREE   : true;
  DR6_FORCED_MISS : true;
  DR6_NO_FILL     : true;
  DR6_ROOT_CLEAR  : true;
  DR6_SWEEP_ORDER : true;

  -- walker of the derivative atc4p, with linger registers
  ATC4P_WALKER : false;

  -- rules of the linger registers, each set false in one run of atc4p
  D4_MOVE_AFTER_TAKE : true;
  D4_HOLD_TO_WRITE   : true;
  D4_NO_FILL_STAYS   : true;
  D4_LINGER_MARK     : true;

type
  port_t    : scalarset(NUM_PORTS);
  slot_t    : scalarset(NUM_SLOTS);
  walk_t    : scalarset(NUM_WALKS);
  entry_t   : scalarset(NUM_ENTRIES);
  linger_t  : scalarset(NUM_LINGERS);
  key_t     : 0..NUM_KEYS-1;
  tag_t     : 0..NUM_KEYS;
  way_t     : 0..NUM_WAYS-1;
  version_t : 0..1;

  desc_t : record
    key     : key_t;
    version : version_t;
  end;

  ref_t : record
    port : port_t;
    slot : slot_t;
  end;

  -- ------------------------------------------------------------------------
  -- Ports
  -- ------------------------------------------------------------------------

  slot_state_t : enum { S_FREE, S_QUEUED, S_COMPARE, S_MISS_QUEUE, S_WALKER };

  -- age: accepted before or after the shootdown command
  -- filled: its key was filled after its tag read (replay variant only)
  age_t : enum { A_OLD, A_NEW };

  slot_rec_t : record
    state  : slot_state_t;
    key    : key_t;
    age    : age_t;
    filled : boolean;
  end;

  -- ------------------------------------------------------------------------
  -- Bank
  -- ------------------------------------------------------------------------

  way_rec_t : record
    tag   : tag_t;
    valid : boolean;
    desc  : desc_t;
  end;

  tag_word_t : array [way_t] of tag_t;

  compare_t : record
    busy : boolean;
    ref  : ref_t;
    hit  : boolean;
    way  : way_t;
    copy : tag_word_t;
  end;

  miss_queue_t : record
    busy : boolean;
    ref  : ref_t;
  end;

  fill_msg_t : record
    busy : boolean;
    walk : walk_t;
    desc : desc_t;
  end;

  fill_state_t : enum { F_IDLE, F_WRITE };

  fill_t : record
    state : fill_state_t;
    way   : way_t;
    desc  : desc_t;
  end;

  -- ------------------------------------------------------------------------
  -- Walker and memory
  -- ------------------------------------------------------------------------

  -- E_PARKED waits on a walk, E_LINGER on a linger register
  entry_state_t : enum { E_FREE, E_WAITING, E_PARKED, E_LINGER };

  entry_rec_t : record
    state  : entry_state_t;
    ref    : ref_t;
    walk   : walk_t;
    linger : linger_t;
  end;

  walk_state_t : enum { W_FREE, W_CONTEXT, W_TREE, W_DONE };
  walk_fill_t  : enum { FILL_NONE, FILL_DUE, FILL_SENT };

  walk_rec_t : record
    state   : walk_state_t;
    key     : key_t;
    no_fill : boolean;
    version : version_t;
    fill    : walk_fill_t;
  end;

  -- marked: its context was shot down, so it takes no new entry
  linger_rec_t : record
    busy   : boolean;
    desc   : desc_t;
    marked : boolean;
  end;

  memory_state_t : enum { M_IDLE, M_RESPONSE };

  memory_rec_t : record
    state   : memory_state_t;
    version : version_t;
  end;

  root_t : record
    valid   : boolean;
    version : version_t;
  end;

  phase_t : enum { P_BEFORE, P_ACTIVE, P_DONE };

var
  slots         : array [port_t] of array [slot_t] of slot_rec_t;
  ways          : array [way_t] of way_rec_t;
  victim        : way_t;
  compare       : compare_t;
  miss_queue    : miss_queue_t;
  fill_msg      : fill_msg_t;
  fill          : fill_t;
  entries       : array [entry_t] of entry_rec_t;
  walks         : array [walk_t] of walk_rec_t;
  lingers       : array [linger_t] of linger_rec_t;
  memory        : array [walk_t] of memory_rec_t;
  root          : root_t;
  table_version : version_t;
  phase         : phase_t;
  sd_active     : boolean;
  sweep_done    : boolean;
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

function forced_miss(k : key_t) : boolean;
begin
  return DR6_FORCED_MISS & sd_active & is_sd_key(k);
end;

function tag_reads_open() : boolean;
begin
  return !DR3_FILL_ORDER | fill.state = F_IDLE;
end;

-- an invalid way's tag and descriptor are dropped once nothing can read
-- them, to keep the state space small
procedure tidy_way(w : way_t);
begin
  if !ways[w].valid & !(compare.busy & compare.hit & compare.way = w) then
    undefine ways[w].desc;
  endif;
end;

procedure invalidate(w : way_t);
begin
  ways[w].valid := false;
  if DR4_TAG_REREAD then
    ways[w].tag := NO_KEY;
  endif;
  victim := 0;
  tidy_way(w);
end;

procedure clear_compare();
begin
  undefine compare;
  compare.busy := false;
end;

procedure clear_miss_queue();
begin
  undefine miss_queue;
  miss_queue.busy := false;
end;

procedure clear_fill_msg();
begin
  undefine fill_msg;
  fill_msg.busy := false;
end;

procedure clear_entry(e : entry_t);
begin
  undefine entries[e];
  entries[e].state := E_FREE;
end;

procedure clear_linger(l : linger_t);
begin
  undefine lingers[l];
  lingers[l].busy := false;
end;

function walk_parked(w : walk_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state = E_PARKED & entries[e].walk = w
  endexists;
end;

function linger_parked(l : linger_t) : boolean;
begin
  return exists e : entry_t do
    entries[e].state = E_LINGER & entries[e].linger = l
  endexists;
end;

-- a fill of the key on its way to the bank or between F0 and F2
function fill_pending(k : key_t) : boolean;
begin
  return (fill_msg.busy & fill_msg.desc.key = k)
    | (fill.state = F_WRITE & fill.desc.key = k);
end;

-- result through the pool to the port, which frees the slot at its handshake
procedure deliver(r : ref_t; d : desc_t);
begin
  alias l : slots[r.port][r.slot] do
    if l.state != S_COMPARE & l.state != S_WALKER then
      error "result for a slot with no lookup waiting";
    endif;
    if d.key != l.key then
      error "lookup returned another key's descriptor";
    endif;
    if l.age = A_NEW & is_sd_key(l.key) & d.version = 0 then
      error "stale translation for a lookup accepted after the shootdown command";
    endif;
    undefine l;
    l.state := S_FREE;
  end;
end;

-- tag read and compare of one lookup
procedure load_compare(r : ref_t);
var
  k : key_t;
begin
  k := slots[r.port][r.slot].key;
  compare.busy := true;
  compare.ref := r;
  compare.hit := false;
  for w : way_t do
    if ways[w].valid & ways[w].tag = k & !forced_miss(k) then
      compare.hit := true;
      compare.way := w;
    endif;
  endfor;
  if compare.hit & ways[0].valid & ways[1].valid then
    victim := NUM_WAYS - 1 - compare.way;
  endif;
  if !compare.hit then
    undefine compare.way;
  endif;
  if !DR4_TAG_REREAD then
    for w : way_t do
      compare.copy[w] := ways[w].tag;
    endfor;
  endif;
  slots[r.port][r.slot].state := S_COMPARE;
end;

-- way holding the key, else the lowest invalid way, else the victim
function choose_way(k : key_t) : way_t;
begin
  for w : way_t do
    if ways[w].valid & ways[w].tag = k then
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

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

startstate
begin
  for p : port_t do
    for s : slot_t do
      undefine slots[p][s];
      slots[p][s].state := S_FREE;
    endfor;
  endfor;
  for w : way_t do
    undefine ways[w];
    ways[w].tag := NO_KEY;
    ways[w].valid := false;
  endfor;
  victim := 0;
  clear_compare();
  clear_miss_queue();
  clear_fill_msg();
  undefine fill;
  fill.state := F_IDLE;
  for e : entry_t do
    clear_entry(e);
  endfor;
  for w : walk_t do
    undefine walks[w];
    walks[w].state := W_FREE;
    undefine memory[w];
    memory[w].state := M_IDLE;
  endfor;
  for l : linger_t do
    clear_linger(l);
  endfor;
  undefine root;
  root.valid := false;
  table_version := 0;
  phase := P_BEFORE;
  sd_active := false;
  sweep_done := false;
  parity_left := true;
  draining := false;
  idle_toggle := false;
end;

-- ----------------------------------------------------------------------------
-- Ports
-- ----------------------------------------------------------------------------

-- After completion the lookups only drain, because the checks at completion
-- cover every later use of the shot-down context.
ruleset p : port_t; s : slot_t; k : key_t do
  rule "lookup accepted"
    slots[p][s].state = S_FREE & !draining
  ==>
  begin
    slots[p][s].state := S_QUEUED;
    slots[p][s].key := k;
    if phase = P_BEFORE then
      slots[p][s].age := A_OLD;
    else
      slots[p][s].age := A_NEW;
    endif;
    slots[p][s].filled := false;
  end;
end;

-- ----------------------------------------------------------------------------
-- Bank lookups
-- ----------------------------------------------------------------------------

ruleset p : port_t; s : slot_t do
  rule "tag read"
    slots[p][s].state = S_QUEUED & !compare.busy & tag_reads_open()
  ==>
  var
    r : ref_t;
  begin
    r.port := p;
    r.slot := s;
    load_compare(r);
  end;
end;

rule "descriptor read"
  compare.busy & compare.hit
==>
var
  w : way_t;
begin
  w := compare.way;
  deliver(compare.ref, ways[w].desc);
  clear_compare();
  tidy_way(w);
end;

-- The way is invalidated and the lookup goes on as a miss. One error is
-- injected, before the shootdown command.
rule "descriptor parity error"
  compare.busy & compare.hit & parity_left
==>
var
  w : way_t;
begin
  parity_left := false;
  w := compare.way;
  compare.hit := false;
  undefine compare.way;
  if !DR4_TAG_REREAD then
    for v : way_t do
      ways[v].tag := compare.copy[v];
    endfor;
    ways[w].tag := NO_KEY;
  endif;
  invalidate(w);
end;

rule "miss to walker queue"
  compare.busy & !compare.hit & !miss_queue.busy
==>
begin
  miss_queue.busy := true;
  miss_queue.ref := compare.ref;
  slots[compare.ref.port][compare.ref.slot].state := S_MISS_QUEUE;
  clear_compare();
end;

-- ----------------------------------------------------------------------------
-- Bank fill path
-- ----------------------------------------------------------------------------

-- re-read of the tag word and way choice (F0, F1)
-- The message carries the key. The bank takes the descriptor from the
-- walk's own registers, so the walk must still hold them.
rule "fill re-read"
  fill_msg.busy & (DR5_FILL_PATH | !compare.busy)
==>
begin
  if fill.state != F_IDLE then
    error "fill arrived while a fill is in progress";
  endif;
  if walks[fill_msg.walk].state != W_FREE then
    if walks[fill_msg.walk].key != fill_msg.desc.key then
      error "fill takes the descriptor of a walk started since";
    endif;
    walks[fill_msg.walk].fill := FILL_NONE;
  endif;
  fill.state := F_WRITE;
  fill.desc := fill_msg.desc;
  fill.way := choose_way(fill_msg.desc.key);
  clear_fill_msg();
end;

-- tag word, valid bit and descriptor written together (F2)
-- The other half of the word is written from the re-read, and with
-- DR4_TAG_REREAD no other writer can change it in between, so only the
-- chosen half is modelled.
rule "fill write"
  fill.state = F_WRITE
==>
begin
  ways[fill.way].tag := fill.desc.key;
  ways[fill.way].valid := true;
  ways[fill.way].desc := fill.desc;
  if ways[0].valid & ways[1].valid then
    victim := NUM_WAYS - 1 - fill.way;
  else
    victim := 0;
  endif;

  if DR3_FILL_ORDER & compare.busy & compare.hit then
    if compare.way = fill.way then
      compare.hit := false;
      undefine compare.way;
    endif;
  endif;

  if !DR5_NO_REPLAY then
    for p : port_t do
      for s : slot_t do
        if (slots[p][s].state = S_COMPARE | slots[p][s].state = S_MISS_QUEUE)
           & slots[p][s].key = fill.desc.key then
          slots[p][s].filled := true;
        endif;
      endfor;
    endfor;
  endif;

  undefine fill;
  fill.state := F_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Walker
-- ----------------------------------------------------------------------------

ruleset e : entry_t do
  rule "miss to walker"
    miss_queue.busy & entries[e].state = E_FREE
    & (DR5_NO_REPLAY | !slots[miss_queue.ref.port][miss_queue.ref.slot].filled)
  ==>
  var
    k : key_t;
  begin
    k := slots[miss_queue.ref.port][miss_queue.ref.slot].key;
    entries[e].ref := miss_queue.ref;
    entries[e].state := E_WAITING;
    for w : walk_t do
      if walks[w].state != W_FREE & walks[w].key = k & !walks[w].no_fill then
        entries[e].state := E_PARKED;
        entries[e].walk := w;
      endif;
    endfor;
    if entries[e].state = E_WAITING then
      for l : linger_t do
        if lingers[l].busy & !lingers[l].marked & lingers[l].desc.key = k then
          entries[e].state := E_LINGER;
          entries[e].linger := l;
        endif;
      endfor;
    endif;
    slots[miss_queue.ref.port][miss_queue.ref.slot].state := S_WALKER;
    clear_miss_queue();
  end;
end;

-- the replay competes with queued lookups for the tag-read stage
rule "miss replayed through the bank"
  !DR5_NO_REPLAY & miss_queue.busy
  & slots[miss_queue.ref.port][miss_queue.ref.slot].filled
  & !compare.busy & tag_reads_open()
==>
begin
  slots[miss_queue.ref.port][miss_queue.ref.slot].filled := false;
  load_compare(miss_queue.ref);
  clear_miss_queue();
end;

ruleset e : entry_t; w : walk_t do
  rule "walk start"
    entries[e].state = E_WAITING & walks[w].state = W_FREE
  ==>
  var
    k : key_t;
  begin
    k := slots[entries[e].ref.port][entries[e].ref.slot].key;
    walks[w].key := k;
    walks[w].no_fill := sd_active & is_sd_key(k);
    if ATC4P_WALKER & !walks[w].no_fill & fill_pending(k) then
      error "key walked again before its own fill is written";
    endif;
    walks[w].fill := FILL_NONE;
    walks[w].state := W_TREE;
    walks[w].version := 0;
    if is_sd_key(k) then
      if root.valid then
        walks[w].version := root.version;
      else
        walks[w].state := W_CONTEXT;
        memory[w].state := M_RESPONSE;
        memory[w].version := table_version;
      endif;
    endif;
    entries[e].state := E_PARKED;
    entries[e].walk := w;
    if !walks[w].no_fill then
      for f : entry_t do
        if entries[f].state = E_WAITING
           & slots[entries[f].ref.port][entries[f].ref.slot].key = k then
          entries[f].state := E_PARKED;
          entries[f].walk := w;
        endif;
      endfor;
    endif;
  end;
end;

-- the memory reads the context table when the request is sent
ruleset w : walk_t do
  rule "context table response"
    memory[w].state = M_RESPONSE
  ==>
  begin
    if walks[w].state != W_CONTEXT then
      error "memory response with no read outstanding";
    endif;
    walks[w].version := memory[w].version;
    if !walks[w].no_fill then
      root.valid := true;
      root.version := memory[w].version;
    endif;
    walks[w].state := W_TREE;
    undefine memory[w];
    memory[w].state := M_IDLE;
  end;

  -- both table levels, read from the tree that the root pointer names
  rule "table read"
    walks[w].state = W_TREE
  ==>
  begin
    walks[w].state := W_DONE;
    if walks[w].no_fill then
      walks[w].fill := FILL_NONE;
    else
      walks[w].fill := FILL_DUE;
    endif;
  end;

  rule "fill sent"
    walks[w].state = W_DONE & walks[w].fill = FILL_DUE & !fill_msg.busy
    & fill.state = F_IDLE
  ==>
  begin
    fill_msg.busy := true;
    fill_msg.walk := w;
    fill_msg.desc.key := walks[w].key;
    fill_msg.desc.version := walks[w].version;
    walks[w].fill := FILL_SENT;
  end;

  -- a finished walk lingers for any number of steps
  rule "walk freed"
    walks[w].state = W_DONE
    & walks[w].fill = FILL_NONE
    & (!DR5_WALK_FREE | !walk_parked(w))
    & !(ATC4P_WALKER & D4_HOLD_TO_WRITE & fill_pending(walks[w].key))
  ==>
  begin
    undefine walks[w];
    walks[w].state := W_FREE;
  end;
end;

-- The register copies the key and descriptor and the walk is freed in the
-- same step. The count is not modelled, so a walk whose registers are all
-- busy may instead be freed at any later step.
ruleset w : walk_t; l : linger_t do
  rule "walk moved to a linger register"
    ATC4P_WALKER
    & walks[w].state = W_DONE & !lingers[l].busy
    & (!D4_MOVE_AFTER_TAKE | walks[w].fill = FILL_NONE)
    & (!D4_NO_FILL_STAYS | !walks[w].no_fill)
    & !walk_parked(w)
  ==>
  begin
    lingers[l].busy := true;
    lingers[l].desc.key := walks[w].key;
    lingers[l].desc.version := walks[w].version;
    lingers[l].marked := D4_LINGER_MARK & sd_active & is_sd_key(walks[w].key);
    undefine walks[w];
    walks[w].state := W_FREE;
  end;
end;

ruleset l : linger_t do
  rule "linger register freed"
    lingers[l].busy & !linger_parked(l)
    & !(D4_HOLD_TO_WRITE & fill_pending(lingers[l].desc.key))
  ==>
  begin
    clear_linger(l);
  end;
end;

ruleset e : entry_t do
  rule "parked lookup answered"
    entries[e].state = E_PARKED & walks[entries[e].walk].state = W_DONE
  ==>
  var
    d : desc_t;
  begin
    d.key := walks[entries[e].walk].key;
    d.version := walks[entries[e].walk].version;
    deliver(entries[e].ref, d);
    clear_entry(e);
  end;

  rule "lookup answered from a linger register"
    entries[e].state = E_LINGER
  ==>
  begin
    deliver(entries[e].ref, lingers[entries[e].linger].desc);
    clear_entry(e);
  end;
end;

-- ----------------------------------------------------------------------------
-- Shootdown
-- ----------------------------------------------------------------------------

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
  parity_left := false;
  sweep_done := false;
  if DR6_ROOT_CLEAR then
    undefine root;
    root.valid := false;
  endif;
  if DR6_NO_FILL then
    for w : walk_t do
      if walks[w].state != W_FREE & is_sd_key(walks[w].key) then
        walks[w].no_fill := true;
        if walks[w].fill = FILL_DUE | walks[w].fill = FILL_SENT then
          walks[w].fill := FILL_NONE;
        endif;
      endif;
    endfor;
    if fill_msg.busy & is_sd_key(fill_msg.desc.key) then
      clear_fill_msg();
    endif;
  endif;

  -- the mark stays until the register is freed
  if D4_LINGER_MARK then
    for l : linger_t do
      if lingers[l].busy & is_sd_key(lingers[l].desc.key) then
        lingers[l].marked := true;
      endif;
    endfor;
  endif;
end;

rule "bank sweep"
  sd_active & !sweep_done & (!DR6_SWEEP_ORDER | fill.state = F_IDLE)
==>
begin
  for w : way_t do
    if ways[w].valid & ways[w].tag = SD_KEY then
      invalidate(w);
    endif;
  endfor;
  sweep_done := true;
end;

rule "shootdown complete"
  phase = P_ACTIVE & sweep_done
  & forall p : port_t do forall s : slot_t do
      slots[p][s].state = S_FREE | slots[p][s].age != A_OLD
    endforall endforall
==>
begin
  phase := P_DONE;
  sd_active := false;
  sweep_done := false;
  draining := true;
end;

-- ----------------------------------------------------------------------------
-- Checks
-- ----------------------------------------------------------------------------

invariant "no walk freed with lookups parked on it"
  forall e : entry_t do
    entries[e].state = E_PARKED -> walks[entries[e].walk].state != W_FREE
  endforall;

invariant "no linger register freed with lookups parked on it"
  forall e : entry_t do
    entries[e].state = E_LINGER -> lingers[entries[e].linger].busy
  endforall;

invariant "no key cached twice in a set"
  forall v : way_t do forall w : way_t do
    (v != w & ways[v].valid & ways[w].valid) -> ways[v].tag != ways[w].tag
  endforall endforall;

invariant "no stale translation cached after the shootdown completes"
  phase = P_DONE ->
    (forall w : way_t do
       (ways[w].valid & ways[w].tag = SD_KEY & ways[w].desc.key = SD_KEY)
         -> ways[w].desc.version = 1
     endforall)
    & (root.valid -> root.version = 1)
    & (fill.state = F_WRITE & fill.desc.key = SD_KEY -> fill.desc.version = 1)
    & (fill_msg.busy & fill_msg.desc.key = SD_KEY -> fill_msg.desc.version = 1)
    & (forall w : walk_t do
         (walks[w].state != W_FREE & is_sd_key(walks[w].key) & !walks[w].no_fill)
           -> (walks[w].state = W_CONTEXT & memory[w].version = 1
               | walks[w].state != W_CONTEXT & walks[w].version = 1)
       endforall)
    & (forall l : linger_t do
         (lingers[l].busy & is_sd_key(lingers[l].desc.key) & !lingers[l].marked)
           -> lingers[l].desc.version = 1
       endforall);

-- Deadlock: the ports may stop at any point, and from then on every path
-- must end with all lookups answered. A state whose every step leads back to
-- itself is an error, so the drained state alternates between two states.
rule "ports stop"
  !draining
==>
begin
  draining := true;
end;

rule "all lookups answered"
  draining
  & forall p : port_t do forall s : slot_t do
      slots[p][s].state = S_FREE
    endforall endforall
==>
begin
  idle_toggle := !idle_toggle;
end;

