-- ============================================================================
-- pipeline.m    Decode, slot grant and tag match, cycle by cycle
-- ============================================================================

const
  TAG_COUNT     : 2;
  SLOT_COUNT    : 4;
  PROGRAM_SLOTS : 2;

type
  Tag    : 0..TAG_COUNT - 1;
  Slot   : 0..SLOT_COUNT - 1;
  Credit : 0..PROGRAM_SLOTS;
  Kind   : enum { READ, PROGRAM };
  Owner  : enum { FREE, PROGRAM_DATA, READ_PAGE };

  Vector : array [Slot] of boolean;

  Row : record
    busy  : boolean;
    kind  : Kind;
    valid : boolean;
    slot  : Slot;
  end;

  PoolEntry : record
    owner : Owner;
    tag   : Tag;
  end;

  -- one decode stage
  Stage : record
    valid     : boolean;
    tag       : Tag;
    kind      : Kind;
    busy_seen : boolean;
    credit_ok : boolean;
    slot_ok   : boolean;
    slot      : Slot;
  end;

  -- one command seen from its tag after decode
  Phase : enum { NONE, READ_WAIT, READ_GRANTED, READ_FILL, PAGE_QUEUED,
                 PAGE_MATCHED, PAGE_SENDING, PROGRAM_HELD, PROGRAM_RUN };

  Command : record
    phase     : Phase;
    slot      : Slot;
  end;

var
  row           : array [Tag] of Row;
  pool          : array [Slot] of PoolEntry;
  credit_mirror : Credit;

  d1, d2, d3    : Stage;
  command       : array [Tag] of Command;

  host_busy     : array [Tag] of boolean;
  host_repeat   : array [Tag] of boolean;
  host_read     : array [Tag] of boolean;
  host_credits  : Credit;
  tx_busy       : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function free_vector(): Vector;
var v: Vector;
begin
  for s: Slot do
    v[s] := pool[s].owner = FREE;
  end;
  return v;
end;

function any_set(v: Vector): boolean;
begin
  return exists s: Slot do v[s] end;
end;

function lowest_set(v: Vector): Slot;
begin
  for s: Slot do
    if v[s] then return s; end;
  end;
  error "empty vector";
end;

function program_slots_held(): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: Slot do
    if pool[s].owner = PROGRAM_DATA then n := n + 1; end;
  end;
  return n;
end;

function header_legal(header: 0..6): boolean;
var t: Tag;
begin
  if header = 0 then return true; end;
  if header > 4 then
    t := header - 5;
    return host_busy[t] & !host_repeat[t] & host_read[t]
           & (command[t].phase = NONE | command[t].phase = READ_WAIT
              | command[t].phase = READ_GRANTED | command[t].phase = READ_FILL);
  end;
  t := (header - 1) / 2;
  return !host_busy[t] & ((header - 1) % 2 = 0 | host_credits > 0);
end;

function event_legal(event: 0..10): boolean;
var t: Tag;
begin
  if event = 0 then return true; end;
  t := (event - 1) % 2;
  switch (event + 1) / 2
    case 1: return command[t].phase = PROGRAM_HELD;
    case 2: return command[t].phase = READ_FILL;
    case 3: return command[t].phase = PAGE_QUEUED & !tx_busy;
    case 4: return command[t].phase = PAGE_SENDING;
    case 5: return command[t].phase = PROGRAM_RUN;
  end;
  return false;
end;

function programs_in_decode(): 0..3;
var n: 0..3;
begin
  n := 0;
  if d1.valid & d1.kind = PROGRAM & !d1.slot_ok then n := n + 1; end;
  if d2.valid & d2.kind = PROGRAM & !d2.slot_ok then n := n + 1; end;
  if d3.valid & d3.kind = PROGRAM & !d3.slot_ok then n := n + 1; end;
  return n;
end;

function accepted(x: Stage; t: Tag): boolean;
begin
  return x.valid & x.tag = t & !x.busy_seen & (x.kind = READ | x.credit_ok);
end;

function program_ahead(x: Stage): 0..1;
begin
  return (x.valid & x.kind = PROGRAM & !x.busy_seen & x.credit_ok) ? 1 : 0;
end;

procedure clear_stage(var x: Stage);
begin
  undefine x;
  x.valid := false;
end;

procedure claim(s: Slot; owner: Owner; t: Tag; var claimed: Vector);
begin
  assert pool[s].owner = FREE "slot granted while it has an owner";
  assert !claimed[s] "slot granted twice in one cycle";
  claimed[s] := true;
  pool[s].owner := owner;
  pool[s].tag := t;
end;

-- ============================================================================
-- One core clock edge
-- ============================================================================
-- Inputs of one cycle. Header 1 to 4 is a new read or program on tag
-- (header - 1) / 2, and 5 or 6 repeats the read of tag header - 5. Events
-- come in pairs by tag (event - 1) % 2: data-in done, data-out done, page
-- frame start, page frame end and program completion frame start. A read
-- of tag t runs on channel t.

ruleset header: 0..6; event: 0..10; request0: boolean; request1: boolean do
  rule "clock"
    header_legal(header) & event_legal(event)
  ==>
  var
    claimed   : Vector;
    t         : Tag;
    s         : Slot;
    matches   : 0..TAG_COUNT;
    found     : Tag;
    next_d1   : Stage;
    next_d2   : Stage;
    request   : boolean;
    granted   : boolean;
  begin
    granted := false;
    for i: Slot do claimed[i] := false; end;

    -- D1 reads the tables
    undefine next_d1;
    next_d1.valid := false;
    if header > 4 then
      t := header - 5;
      next_d1.valid := true;
      next_d1.tag := t;
      next_d1.kind := READ;
      next_d1.busy_seen := row[t].busy | accepted(d1, t) | accepted(d2, t) | accepted(d3, t);
      next_d1.credit_ok := credit_mirror > program_ahead(d1) + program_ahead(d2) + program_ahead(d3);
      next_d1.slot_ok := false;
      host_repeat[t] := true;
    elsif header > 0 then
      t := (header - 1) / 2;
      next_d1.valid := true;
      next_d1.tag := t;
      next_d1.kind := ((header - 1) % 2 = 0) ? READ : PROGRAM;
      next_d1.busy_seen := row[t].busy | accepted(d1, t) | accepted(d2, t) | accepted(d3, t);
      next_d1.credit_ok := credit_mirror > program_ahead(d1) + program_ahead(d2) + program_ahead(d3);
      next_d1.slot_ok := false;
      host_busy[t] := true;
      host_read[t] := next_d1.kind = READ;
      if next_d1.kind = PROGRAM then
        host_credits := host_credits - 1;
      end;
    end;

    -- slot pool grants one request per edge from its own vector
    next_d2 := d1;
    if d1.valid & d1.kind = PROGRAM & !d1.busy_seen & d1.credit_ok then
      granted := true;
      if any_set(free_vector()) then
        assert program_slots_held() < PROGRAM_SLOTS "program slots over-subscribed";
        s := lowest_set(free_vector());
        claim(s, PROGRAM_DATA, d1.tag, claimed);
        next_d2.slot_ok := true;
        next_d2.slot := s;
      end;
    end;
    for e: Tag do
      request := (e = 0) ? request0 : request1;
      if command[e].phase = READ_WAIT & request & !granted & any_set(free_vector()) then
        granted := true;
        s := lowest_set(free_vector());
        claim(s, READ_PAGE, e, claimed);
        command[e].slot := s;
        command[e].phase := READ_GRANTED;
      end;
    end;

    -- D3 writes the tables
    if d3.valid then
      t := d3.tag;
      if d3.busy_seen then
        host_repeat[t] := false;
      elsif d3.kind = PROGRAM & !d3.credit_ok then
        host_busy[t] := false;
      else
        assert !row[t].busy "tag row written for a second command";
        host_repeat[t] := false;
        host_busy[t] := true;
        row[t].busy := true;
        row[t].kind := d3.kind;
        if d3.kind = PROGRAM then
          assert d3.slot_ok "credited program finds no slot";
          assert pool[d3.slot].owner = PROGRAM_DATA & pool[d3.slot].tag = t
            "program slot lost between grant and row write";
          credit_mirror := credit_mirror - 1;
          row[t].valid := true;
          row[t].slot := d3.slot;
          command[t].phase := PROGRAM_HELD;
          command[t].slot := d3.slot;
        else
          command[t].phase := READ_WAIT;
        end;
      end;
    end;

    -- granted read writes its row a cycle later
    for e: Tag do
      if command[e].phase = READ_GRANTED & !claimed[command[e].slot] then
        row[e].valid := true;
        row[e].slot := command[e].slot;
        command[e].phase := READ_FILL;
      end;
    end;

    -- matched page frees its row one cycle after the compare
    for u: Tag do
      if command[u].phase = PAGE_MATCHED then
        row[u].busy := false;
        row[u].valid := false;
        undefine row[u].kind;
        undefine row[u].slot;
        command[u].phase := PAGE_SENDING;
      end;
    end;

    -- events
    if event > 0 then
      t := (event - 1) % 2;
      switch (event + 1) / 2
        case 1:
          s := command[t].slot;
          pool[s].owner := FREE;
          undefine pool[s].tag;
          row[t].valid := false;
          undefine row[t].slot;
          credit_mirror := credit_mirror + 1;
          host_credits := host_credits + 1;
          command[t].phase := PROGRAM_RUN;
          undefine command[t].slot;
        case 2:
          command[t].phase := PAGE_QUEUED;
        case 3:
          s := command[t].slot;
          matches := 0;
          for u: Tag do
            if row[u].valid then
              if row[u].slot = s then
                matches := matches + 1;
                found := u;
              end;
            end;
          end;
          assert matches = 1 "tag match does not find exactly one row";
          assert found = pool[s].tag "page leaves with the wrong tag";
          command[t].phase := PAGE_MATCHED;
          tx_busy := true;
        case 4:
          s := command[t].slot;
          pool[s].owner := FREE;
          undefine pool[s].tag;
          command[t].phase := NONE;
          undefine command[t].slot;
          host_busy[t] := false;
          host_read[t] := false;
          tx_busy := false;
        case 5:
          row[t].busy := false;
          undefine row[t].kind;
          command[t].phase := NONE;
          host_busy[t] := false;
      end;
    end;

    -- advance the decode stages
    d3 := d2;
    d2 := next_d2;
    d1 := next_d1;
  end;
endruleset;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "reset"
begin
  for t: Tag do
    row[t].busy := false;
    row[t].valid := false;
    undefine row[t].kind;
    undefine row[t].slot;
    command[t].phase := NONE;
    undefine command[t].slot;
    host_busy[t] := false;
    host_repeat[t] := false;
    host_read[t] := false;
  end;
  for s: Slot do
    pool[s].owner := FREE;
    undefine pool[s].tag;
  end;
  credit_mirror := PROGRAM_SLOTS;
  host_credits := PROGRAM_SLOTS;
  tx_busy := false;
  clear_stage(d1);
  clear_stage(d2);
  clear_stage(d3);
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "valid row owns its slot"
  forall t: Tag do
    row[t].valid -> (pool[row[t].slot].owner != FREE & pool[row[t].slot].tag = t)
  end;

invariant "at most one valid row per slot"
  forall t: Tag do forall u: Tag do
    (t != u & row[t].valid & row[u].valid) -> row[t].slot != row[u].slot
  end end;

invariant "credits conserved in the core"
  credit_mirror + program_slots_held()
  = PROGRAM_SLOTS + (d2.valid & d2.slot_ok ? 1 : 0) + (d3.valid & d3.slot_ok ? 1 : 0);

invariant "credits conserved end to end"
  host_credits + programs_in_decode() + program_slots_held() = PROGRAM_SLOTS;
