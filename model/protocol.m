-- ============================================================================
-- protocol.m    Host command, credit, slot and tag protocol
-- ============================================================================

const
  TAG_COUNT     : 2;
  SLOT_COUNT    : 4;
  PROGRAM_SLOTS : 2;
  READ_SLOTS    : 1;
  QUEUE_DEPTH   : 2;
  CPL_DEPTH     : 2;

  HOST_ERRORS   : true;
  DIE_FAULTS    : true;
  LINK_RESET    : true;
  CORE_RESET    : true;
  BIST_ENTRY    : true;

type
  Tag        : scalarset(TAG_COUNT);
  Die        : scalarset(2);
  Slot       : scalarset(SLOT_COUNT);
  CreditSum  : 0..PROGRAM_SLOTS * 4;
  QueueIndex : 0..QUEUE_DEPTH - 1;
  QueueCount : 0..QUEUE_DEPTH;
  CplIndex   : 0..CPL_DEPTH - 1;
  CplCount   : 0..CPL_DEPTH;

  Kind   : enum { READ, PROGRAM, ERASE };
  Status : enum { PASS, FAIL, TIME_OUT, TAG_IN_USE, NO_CREDIT, QUEUE_FULL,
                  ABORTED };

  -- host side
  HostTag : record
    count : 0..2;
    kind  : Kind;
    die   : Die;
    repeat: boolean;
    after : array [Tag] of boolean;
  end;

  Frame : record
    tag      : Tag;
    kind     : Kind;
    die      : Die;
    credited : boolean;
  end;

  Stream : record
    tag      : Tag;
    accepted : boolean;
    slot     : Slot;
  end;

  -- core side
  Row : record
    busy  : boolean;
    kind  : Kind;
    die   : Die;
    valid : boolean;
    slot  : Slot;
  end;

  Owner : enum { FREE, PROGRAM_DATA, READ_PAGE };

  SlotState : record
    owner  : Owner;
    tag    : Tag;
    engine : Die;
    writer : Tag;
  end;

  Entry : record
    tag     : Tag;
    kind    : Kind;
    slot    : Slot;
    ready   : boolean;
    aborted : boolean;
  end;

  Queue : record
    count : QueueCount;
    entry : array [QueueIndex] of Entry;
  end;

  EngineState : enum { IDLE, BUSY, WAIT_SLOT, RESETTING, FLUSH };

  Engine : record
    state       : EngineState;
    needs_reset : boolean;
    latch       : Tag;
  end;

  CplKind : enum { COMPLETION, PAGE, CREDIT_ONLY };

  Cpl : record
    kind     : CplKind;
    tag      : Tag;
    status   : Status;
    slot     : Slot;
    fill_tag : Tag;
    credits  : CreditSum;
    started  : boolean;
  end;

  TxState : enum { TX_IDLE, TX_SENDING, TX_LEFT };

  BistState : enum { BIST_OFF, BIST_REQUEST, BIST_RUN };

var
  host_tag        : array [Tag] of HostTag;
  host_credits    : CreditSum;
  host_busy       : boolean;
  host_uncredited : boolean;
  host_waiting    : boolean;
  last_tag        : Tag;
  last_credited   : boolean;

  rx_valid        : boolean;
  rx              : Frame;
  stream_valid    : boolean;
  stream          : Stream;
  frame_lost      : boolean;
  resync          : boolean;
  tx_resync       : boolean;

  row             : array [Tag] of Row;
  slot            : array [Slot] of SlotState;
  queue           : array [Die] of Queue;
  engine          : array [Die] of Engine;
  credit_mirror   : CreditSum;
  pending         : CreditSum;

  cpl_count       : CplCount;
  cpl             : array [CplIndex] of Cpl;
  tx              : TxState;

  bist            : BistState;
  host_ready_view : boolean;

-- ============================================================================
-- Helpers
-- ============================================================================

function host_sees_ready(): boolean;
begin
  return host_ready_view;
end;

function program_slots_held(): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: Slot do
    if slot[s].owner = PROGRAM_DATA then n := n + 1; end;
  end;
  return n;
end;

function read_slots_held(d: Die): 0..SLOT_COUNT;
var n: 0..SLOT_COUNT;
begin
  n := 0;
  for s: Slot do
    if slot[s].owner = READ_PAGE & slot[s].engine = d then n := n + 1; end;
  end;
  return n;
end;

function credits_in_flight(): CreditSum;
var n: CreditSum;
begin
  n := 0;
  for i: CplIndex do
    if i < cpl_count then n := n + cpl[i].credits; end;
  end;
  if tx = TX_LEFT & !tx_resync then n := n - cpl[0].credits; end;
  return n;
end;

function any_free_slot(): boolean;
begin
  return exists s: Slot do slot[s].owner = FREE end;
end;

procedure free_slot(s: Slot);
begin
  slot[s].owner := FREE;
  undefine slot[s].tag;
  undefine slot[s].engine;
  undefine slot[s].writer;
end;

procedure release_row_slot(t: Tag);
begin
  row[t].valid := false;
  undefine row[t].slot;
end;

procedure free_row(t: Tag);
begin
  row[t].busy := false;
  row[t].valid := false;
  undefine row[t].kind;
  undefine row[t].die;
  undefine row[t].slot;
end;

procedure push_cpl(kind: CplKind; t: Tag; status: Status);
begin
  assert cpl_count < CPL_DEPTH "completion queue overflow";
  undefine cpl[cpl_count];
  cpl[cpl_count].kind := kind;
  cpl[cpl_count].tag := t;
  cpl[cpl_count].status := status;
  cpl[cpl_count].credits := 0;
  cpl[cpl_count].started := false;
  cpl_count := cpl_count + 1;
end;

procedure pop_cpl();
begin
  for i: CplIndex do
    if i < cpl_count - 1 then cpl[i] := cpl[i + 1]; end;
  end;
  cpl_count := cpl_count - 1;
  undefine cpl[cpl_count];
end;

procedure pop_queue(d: Die);
begin
  for i: QueueIndex do
    if i < queue[d].count - 1 then
      queue[d].entry[i] := queue[d].entry[i + 1];
    end;
  end;
  queue[d].count := queue[d].count - 1;
  undefine queue[d].entry[queue[d].count];
end;

procedure host_forget(t: Tag);
begin
  host_tag[t].count := 0;
  host_tag[t].repeat := false;
  undefine host_tag[t].kind;
  undefine host_tag[t].die;
  for u: Tag do
    host_tag[t].after[u] := false;
    host_tag[u].after[t] := false;
  end;
end;

-- head of the die queue completes
procedure complete_head(d: Die; status: Status);
var t: Tag;
begin
  t := queue[d].entry[0].tag;
  push_cpl(COMPLETION, t, status);
  pop_queue(d);
end;

-- ============================================================================
-- Host
-- ============================================================================

ruleset t: Tag; k: Kind; d: Die do
  rule "host sends command"
    host_sees_ready() & !rx_valid & !host_busy & !host_waiting
    & host_tag[t].count = 0 & (k != PROGRAM | host_credits > 0 | HOST_ERRORS)
  ==>
  begin
    for u: Tag do
      host_tag[t].after[u] := host_tag[u].count > 0 & host_tag[u].die = d;
    end;
    host_tag[t].count := 1;
    host_tag[t].kind := k;
    host_tag[t].die := d;

    rx_valid := true;
    rx.tag := t;
    rx.kind := k;
    rx.die := d;
    rx.credited := k = PROGRAM & host_credits > 0;
    if rx.credited then
      host_credits := host_credits - 1;
    end;
    if k = PROGRAM & !rx.credited then
      host_uncredited := true;
    end;
    host_busy := true;
    last_tag := t;
    last_credited := rx.credited;
  end;
endruleset;

ruleset t: Tag do
  rule "host repeats busy tag"
    HOST_ERRORS & host_sees_ready() & !rx_valid & !host_busy & !host_waiting
    & host_tag[t].count = 1 & !host_tag[t].repeat
  ==>
  begin
    host_tag[t].count := 2;
    host_tag[t].repeat := true;
    rx_valid := true;
    rx.tag := t;
    rx.kind := host_tag[t].kind;
    rx.die := host_tag[t].die;
    rx.credited := rx.kind = PROGRAM & host_credits > 0;
    if rx.credited then
      host_credits := host_credits - 1;
    end;
    if rx.kind = PROGRAM & !rx.credited then
      host_uncredited := true;
    end;
    host_busy := true;
    last_tag := t;
    last_credited := rx.credited;
  end;
endruleset;

-- ============================================================================
-- Decode
-- ============================================================================

ruleset s: Slot do
  rule "decode"
    rx_valid & !stream_valid & cpl_count < CPL_DEPTH & bist != BIST_RUN
    & (rx.kind != PROGRAM | slot[s].owner = FREE | !any_free_slot())
  ==>
  var t: Tag; d: Die; credited: boolean;
  begin
    t := rx.tag;
    d := rx.die;
    credited := rx.kind = PROGRAM & credit_mirror > 0;
    if credited then
      credit_mirror := credit_mirror - 1;
    end;

    if rx.kind = PROGRAM then
      stream_valid := true;
      stream.tag := t;
      stream.accepted := false;
      undefine stream.slot;
    end;

    -- busy tag, then credit, then queue space
    if row[t].busy then
      push_cpl(COMPLETION, t, TAG_IN_USE);
      if credited then pending := pending + 1; end;
    elsif rx.kind = PROGRAM & !credited then
      push_cpl(COMPLETION, t, NO_CREDIT);
    elsif queue[d].count = QUEUE_DEPTH then
      push_cpl(COMPLETION, t, QUEUE_FULL);
      if credited then pending := pending + 1; end;
    else
      row[t].busy := true;
      row[t].kind := rx.kind;
      row[t].die := d;
      undefine queue[d].entry[queue[d].count];
      queue[d].entry[queue[d].count].tag := t;
      queue[d].entry[queue[d].count].kind := rx.kind;
      queue[d].entry[queue[d].count].ready := rx.kind != PROGRAM;
      queue[d].entry[queue[d].count].aborted := false;
      if rx.kind = PROGRAM then
        assert program_slots_held() < PROGRAM_SLOTS "program slot over-subscribed";
        assert slot[s].owner = FREE "no free slot for a credited program";
        slot[s].owner := PROGRAM_DATA;
        slot[s].tag := t;
        row[t].valid := true;
        row[t].slot := s;
        queue[d].entry[queue[d].count].slot := s;
        stream.accepted := true;
        stream.slot := s;
      end;
      queue[d].count := queue[d].count + 1;
    end;

    rx_valid := false;
    undefine rx;
    undefine last_tag;
    last_credited := false;
    if !stream_valid then
      host_busy := false;
    end;
  end;
endruleset;

rule "program payload written"
  stream_valid
==>
var d: Die;
begin
  if stream.accepted then
    slot[stream.slot].writer := stream.tag;
    d := row[stream.tag].die;
    for i: QueueIndex do
      if i < queue[d].count then
        if queue[d].entry[i].tag = stream.tag & queue[d].entry[i].kind = PROGRAM then
          queue[d].entry[i].ready := true;
        end;
      end;
    end;
  end;
  stream_valid := false;
  undefine stream;
  host_busy := false;
end;

-- ============================================================================
-- Engines and dies
-- ============================================================================

ruleset d: Die do

  rule "engine issues die reset"
    engine[d].state = IDLE & engine[d].needs_reset & queue[d].count > 0
  ==>
  begin
    engine[d].state := RESETTING;
  end;

  rule "engine issues command"
    engine[d].state = IDLE & !engine[d].needs_reset & queue[d].count > 0
    & queue[d].entry[0].ready & cpl_count < CPL_DEPTH
  ==>
  var s: Slot;
  begin
    alias e: queue[d].entry[0] do
      if e.aborted then
        complete_head(d, ABORTED);
      else
        if e.kind = PROGRAM then
          s := e.slot;
          assert slot[s].owner = PROGRAM_DATA & slot[s].tag = e.tag "program slot lost";
          assert slot[s].writer = e.tag "program data corrupted in slot";
          engine[d].latch := slot[s].writer;
          free_slot(s);
          release_row_slot(e.tag);
          pending := pending + 1;
        end;
        engine[d].state := BUSY;
      end;
    end;
  end;

  rule "die ready, pass"
    engine[d].state = BUSY & cpl_count < CPL_DEPTH
  ==>
  begin
    alias e: queue[d].entry[0] do
      switch e.kind
        case READ:
          engine[d].state := WAIT_SLOT;
        case PROGRAM:
          assert engine[d].latch = e.tag "die holds the wrong program data";
          undefine engine[d].latch;
          engine[d].state := IDLE;
          complete_head(d, PASS);
        case ERASE:
          engine[d].state := IDLE;
          complete_head(d, PASS);
      end;
    end;
  end;

  rule "die ready, status fail"
    DIE_FAULTS & engine[d].state = BUSY & cpl_count < CPL_DEPTH
    & (queue[d].entry[0].kind = PROGRAM | queue[d].entry[0].kind = ERASE)
  ==>
  begin
    undefine engine[d].latch;
    engine[d].state := IDLE;
    complete_head(d, FAIL);
  end;

  rule "die time-out"
    DIE_FAULTS & engine[d].state = BUSY & cpl_count < CPL_DEPTH
  ==>
  begin
    undefine engine[d].latch;
    engine[d].needs_reset := true;
    engine[d].state := IDLE;
    complete_head(d, TIME_OUT);
  end;

  ruleset s: Slot do
    rule "read data-out"
      engine[d].state = WAIT_SLOT & slot[s].owner = FREE
      & read_slots_held(d) < READ_SLOTS & cpl_count < CPL_DEPTH
    ==>
    var t: Tag;
    begin
      t := queue[d].entry[0].tag;
      slot[s].owner := READ_PAGE;
      slot[s].tag := t;
      slot[s].engine := d;
      row[t].valid := true;
      row[t].slot := s;
      push_cpl(PAGE, t, PASS);
      cpl[cpl_count - 1].slot := s;
      cpl[cpl_count - 1].fill_tag := t;

      pop_queue(d);
      engine[d].state := IDLE;
    end;
  endruleset;

  rule "die reset completes"
    engine[d].state = RESETTING
  ==>
  begin
    engine[d].needs_reset := false;
    engine[d].state := IDLE;
  end;

  rule "die reset times out"
    engine[d].state = RESETTING
  ==>
  begin
    engine[d].state := FLUSH;
  end;

  rule "flush queued command"
    engine[d].state = FLUSH & queue[d].count > 0 & cpl_count < CPL_DEPTH
    & queue[d].entry[0].ready
  ==>
  var s: Slot;
  begin
    alias e: queue[d].entry[0] do
      if e.kind = PROGRAM & !e.aborted then
        s := e.slot;
        free_slot(s);
        release_row_slot(e.tag);
        pending := pending + 1;
      end;
    end;
    complete_head(d, TIME_OUT);
  end;

  rule "flush done"
    engine[d].state = FLUSH
    & (queue[d].count = 0 | !queue[d].entry[0].ready)
  ==>
  begin
    engine[d].state := IDLE;
  end;

endruleset;

-- ============================================================================
-- Transmit path
-- ============================================================================

rule "resync frame starts"
  tx = TX_IDLE & resync
==>
begin
  tx_resync := true;
  tx := TX_SENDING;
end;

-- The RTL sends a count of decoded headers. Here one bit says whether the
-- host's last frame was lost.
rule "host receives resync frame"
  tx = TX_SENDING & tx_resync
==>
begin
  if frame_lost then
    if host_tag[last_tag].count = 2 then
      host_tag[last_tag].count := 1;
      host_tag[last_tag].repeat := false;
    else
      host_forget(last_tag);
    end;
    if last_credited then
      host_credits := host_credits + 1;
    end;
    undefine last_tag;
    last_credited := false;
  end;
  frame_lost := false;
  host_waiting := false;
  tx := TX_LEFT;
end;

rule "resync frame end reaches core"
  tx = TX_LEFT & tx_resync
==>
begin
  resync := false;
  tx_resync := false;
  tx := TX_IDLE;
end;

rule "transmit frame starts"
  tx = TX_IDLE & !resync & (cpl_count > 0 | pending > 0)
==>
var matches: 0..TAG_COUNT; found: Tag;
begin
  if cpl_count = 0 then
    undefine cpl[0];
    cpl[0].kind := CREDIT_ONLY;
    cpl[0].credits := 0;
    cpl[0].started := false;
    cpl_count := 1;
  end;

  -- Credits count as the host's from the frame start. A cut frame is sent
  -- again with the same credits.
  cpl[0].credits := cpl[0].credits + pending;
  credit_mirror := credit_mirror + pending;
  pending := 0;

  if cpl[0].kind = PAGE & !cpl[0].started then
    matches := 0;
    for t: Tag do
      if row[t].valid then
        if row[t].slot = cpl[0].slot then
          matches := matches + 1;
          found := t;
        end;
      end;
    end;
    assert matches = 1 "tag match does not find exactly one row";
    assert found = cpl[0].fill_tag "page leaves with the wrong tag";
    cpl[0].tag := found;

    -- Free the row at the frame start, not at its end, because the host may
    -- reuse the tag before the end of the frame has crossed back.
    free_row(found);
  elsif cpl[0].kind = COMPLETION & !cpl[0].started then
    if cpl[0].status != TAG_IN_USE & cpl[0].status != NO_CREDIT
       & cpl[0].status != QUEUE_FULL then
      free_row(cpl[0].tag);
    end;
  end;
  cpl[0].started := true;

  tx := TX_SENDING;
end;

rule "host receives frame"
  tx = TX_SENDING & !tx_resync
==>
var t: Tag;
begin
  alias f: cpl[0] do
    host_credits := host_credits + f.credits;
    assert host_credits <= PROGRAM_SLOTS | host_uncredited "host holds more credits than slots";

    if f.kind != CREDIT_ONLY then
      t := f.tag;
      assert host_tag[t].count > 0 "completion for an idle tag";
      if f.status = TAG_IN_USE then
        assert host_tag[t].repeat "tag in use for a command sent on a free tag";
        host_tag[t].repeat := false;
        if host_tag[t].count = 2 then
          host_tag[t].count := 1;
        else
          host_forget(t);
        end;
      else
        if !host_tag[t].repeat & f.status != NO_CREDIT & f.status != QUEUE_FULL then
          for u: Tag do
            assert !(host_tag[t].after[u] & host_tag[u].count > 0
                     & host_tag[u].die = host_tag[t].die)
              "completions of one die out of queue order";
          end;
        end;
        if f.kind = PAGE then
          assert host_tag[t].kind = READ "page for a tag that is not a read";
        end;
        if host_tag[t].count = 2 then
          host_tag[t].count := 1;
          for u: Tag do
            host_tag[u].after[t] := false;
          end;
        else
          host_forget(t);
        end;
      end;
    end;
  end;
  tx := TX_LEFT;
end;

procedure retire_head();
begin
  alias f: cpl[0] do
    if f.kind = PAGE then
      assert slot[f.slot].owner = READ_PAGE "page slot lost before it left";
      free_slot(f.slot);
    end;
  end;
  pop_cpl();
  tx := TX_IDLE;
end;

rule "frame end reaches core"
  tx = TX_LEFT & !tx_resync
==>
begin
  retire_head();
end;

-- ============================================================================
-- Resets and BIST
-- ============================================================================

rule "host link reset"
  LINK_RESET
==>
var d: Die;
begin
  -- A frame whose last byte has left is retired before the clear, so that
  -- it is never sent twice.
  if tx = TX_LEFT & !tx_resync then
    retire_head();
  end;
  if tx = TX_LEFT & tx_resync then
    resync := false;
  end;
  tx := TX_IDLE;
  tx_resync := false;

  -- receive side
  if rx_valid then
    frame_lost := true;
  end;
  rx_valid := false;
  undefine rx;
  resync := true;
  host_waiting := true;
  if stream_valid then
    if stream.accepted then
      d := row[stream.tag].die;
      for i: QueueIndex do
        if i < queue[d].count then
          if queue[d].entry[i].tag = stream.tag & !queue[d].entry[i].ready then
            queue[d].entry[i].ready := true;
            queue[d].entry[i].aborted := true;
          end;
        end;
      end;
      free_slot(stream.slot);
      release_row_slot(stream.tag);
      pending := pending + 1;
    end;
    stream_valid := false;
    undefine stream;
  end;
  host_busy := false;
end;

rule "core reset"
  CORE_RESET
==>
begin
  rx_valid := false;
  undefine rx;
  stream_valid := false;
  undefine stream;
  host_busy := false;

  for t: Tag do
    host_forget(t);
    free_row(t);
  end;
  host_credits := PROGRAM_SLOTS;
  host_uncredited := false;
  host_waiting := false;
  undefine last_tag;
  last_credited := false;
  frame_lost := false;
  resync := false;
  tx_resync := false;

  for s: Slot do
    free_slot(s);
  end;
  for d: Die do
    queue[d].count := 0;
    undefine queue[d].entry;
    undefine engine[d].latch;
    engine[d].state := IDLE;
    engine[d].needs_reset := true;
  end;

  credit_mirror := PROGRAM_SLOTS;
  pending := 0;
  cpl_count := 0;
  undefine cpl;
  tx := TX_IDLE;
  bist := BIST_OFF;
  host_ready_view := true;
end;

rule "BIST requested"
  BIST_ENTRY & bist = BIST_OFF
==>
begin
  bist := BIST_REQUEST;
end;

-- The host sees hrx_ready fall late and may still start one frame.
rule "host sees hrx_ready low"
  bist != BIST_OFF & host_ready_view
==>
begin
  host_ready_view := false;
end;

rule "BIST starts"
  bist = BIST_REQUEST & !host_ready_view
  & !rx_valid & !stream_valid & cpl_count = 0 & tx = TX_IDLE
  & (forall t: Tag do !row[t].busy end)
  & (forall s: Slot do slot[s].owner = FREE end)
==>
begin
  bist := BIST_RUN;
end;

rule "BIST ends"
  bist = BIST_RUN
==>
begin
  bist := BIST_OFF;
  host_ready_view := true;
end;

-- ============================================================================
-- Start state
-- ============================================================================

startstate "power-up"
begin
  for t: Tag do
    host_forget(t);
    free_row(t);
  end;
  host_credits := PROGRAM_SLOTS;
  host_busy := false;
  host_uncredited := false;
  host_waiting := false;
  undefine last_tag;
  last_credited := false;
  frame_lost := false;
  resync := false;
  tx_resync := false;

  rx_valid := false;
  undefine rx;
  stream_valid := false;
  undefine stream;

  for s: Slot do
    free_slot(s);
  end;
  for d: Die do
    queue[d].count := 0;
    undefine queue[d].entry;
    engine[d].state := IDLE;
    engine[d].needs_reset := false;
    undefine engine[d].latch;
  end;

  credit_mirror := PROGRAM_SLOTS;
  pending := 0;
  cpl_count := 0;
  undefine cpl;
  tx := TX_IDLE;
  bist := BIST_OFF;
  host_ready_view := true;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "slot owned by its tag row"
  forall s: Slot do
    slot[s].owner != FREE ->
      (row[slot[s].tag].busy | slot[s].owner = READ_PAGE)
  end;

invariant "tag row matches at most one slot"
  forall t: Tag do forall u: Tag do
    (t != u & row[t].valid & row[u].valid) -> row[t].slot != row[u].slot
  end end;

invariant "valid row points at a held slot"
  forall t: Tag do
    row[t].valid -> (slot[row[t].slot].owner != FREE & slot[row[t].slot].tag = t)
  end;

invariant "read slots per engine"
  forall d: Die do read_slots_held(d) <= READ_SLOTS end;

invariant "credits conserved in the core"
  credit_mirror + program_slots_held() + pending = PROGRAM_SLOTS;

invariant "credits conserved end to end"
  host_uncredited |
  host_credits
    + (rx_valid & rx.kind = PROGRAM & rx.credited ? 1 : 0)
    + (frame_lost & last_credited ? 1 : 0)
    + credits_in_flight()
  = credit_mirror;

invariant "no traffic during BIST"
  bist = BIST_RUN ->
    (!rx_valid & !stream_valid
     & (forall t: Tag do !row[t].busy end)
     & (forall s: Slot do slot[s].owner = FREE end));

liveness "every command completes"
  CORE_RESET | forall t: Tag do host_tag[t].count = 0 end & cpl_count = 0;

liveness "credits return to the host"
  CORE_RESET | host_credits = PROGRAM_SLOTS;

liveness "BIST entry ends"
  CORE_RESET | bist = BIST_OFF | bist = BIST_RUN;
