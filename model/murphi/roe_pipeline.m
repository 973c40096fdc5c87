-- Fretwork-ROE pipeline model

const
  WINDOW: 4;
  PSN_SPACE: 16;
  HALF_SPACE: 8;
  SOURCES: 2;
  PARK_ENTRIES: 4;
  REENTRY_SLOTS: 5;
  DETACH_SLOTS: 1;
  GAP_LIMIT: 3;
  SCRIPT_LENGTH: 8;
  PASS_LIMIT: 2;
  WAIT_LIMIT: 6;
  INIT_PSN: 8;
  SCENARIO_FIRST: 1;
  SCENARIO_LAST: 8;

  -- Faulty rules, all false in the committed model
  FAULT_STALE_BASE: false;
  FAULT_RECIRC_ANYTIME: false;
  FAULT_COMMIT_MASK: false;
  FAULT_WB_FORWARD: false;
  FAULT_DRAIN: false;
  FAULT_STAGE_FREE: false;
  FAULT_STAGE_REWRITE: false;
  FAULT_NO_CREDIT: false;
  FAULT_REENTER_ALL: false;
  FAULT_INIT_ANYTIME: false;
  FAULT_INIT_WALKER: false;
  FAULT_INIT_CREDIT: false;
  FAULT_INIT_DISARM: false;
  FAULT_REATTACH_GAP: false;
  FAULT_ARRIVAL_PASSES: false;
  FAULT_WB_VERSION: false;
  FAULT_VERSION_DUPLICATE: false;

type
  scenario_t: SCENARIO_FIRST..SCENARIO_LAST;
  variant_t: 0..3;
  source_t: 0..SOURCES - 1;
  psn_t: 0..PSN_SPACE - 1;
  index_t: 0..WINDOW - 1;
  bitmap_t: array [index_t] of boolean;
  gap_t: 0..GAP_LIMIT;
  entry_t: 0..PARK_ENTRIES - 1;
  link_t: 0..PARK_ENTRIES;
  position_t: 0..SCRIPT_LENGTH;
  epoch_t: 0..1;
  pass_t: 0..PASS_LIMIT;
  wait_t: 0..WAIT_LIMIT;
  fill_t: 0..REENTRY_SLOTS;
  slot_t: 0..REENTRY_SLOTS - 1;
  detach_fill_t: 0..DETACH_SLOTS;
  detach_slot_t: 0..DETACH_SLOTS - 1;
  kind_t: enum { ARRIVAL, REENTRY, RECIRC, REATTACH, TIMER, INIT };
  outcome_t: enum { DUPLICATE, ACCEPTED, BEYOND };
  init_state_t: enum { INIT_NONE, INIT_REQUESTED, INIT_ISSUED, INIT_DONE };

  context_t: record
    bitmap: bitmap_t;
    base: psn_t;
    base_index: index_t;
    head: link_t;
    gap: gap_t;
    armed: boolean;
  end;

  buffer_entry_t: record
    valid: boolean;
    context: context_t;
  end;

  stage_t: record
    valid: boolean;
    source: source_t;
    context: context_t;
    current: boolean;
    held: boolean;
  end;

  commit_t: record
    valid: boolean;
    source: source_t;
    context: context_t;
  end;

  descriptor_t: record
    valid: boolean;
    kind: kind_t;
    source: source_t;
    psn: psn_t;
    tag: position_t;
    epoch: epoch_t;
    passes: pass_t;
  end;

  op_t: record
    valid: boolean;
    kind: kind_t;
    source: source_t;
    psn: psn_t;
    tag: position_t;
    epoch: epoch_t;
    passes: pass_t;
    credit: boolean;
    copied: boolean;
    copy: context_t;
    version: context_t;
    merged: bitmap_t;
    outcome: outcome_t;
    new_base: psn_t;
    new_index: index_t;
    commit_mask: bitmap_t;
    bypass_mask: bitmap_t;
    remainder_head: link_t;
    remainder_tail: link_t;
    walk_base: psn_t;
  end;

  park_entry_t: record
    used: boolean;
    source: source_t;
    psn: psn_t;
    tag: position_t;
    epoch: epoch_t;
    next: link_t;
  end;

  chain_t: record
    source: source_t;
    head: link_t;
    base: psn_t;
    drop: boolean;
  end;

  walker_t: record
    busy: boolean;
    source: source_t;
    next: link_t;
    base: psn_t;
    drop: boolean;
    remainder_head: link_t;
    remainder_tail: link_t;
    remainder_low: psn_t;
    reattach: boolean;
  end;

  golden_t: record
    bitmap: bitmap_t;
    base: psn_t;
    base_index: index_t;
    epoch: epoch_t;
    accepted: array [psn_t] of boolean;
    through: psn_t;
  end;

var
  scenario: scenario_t;
  variant: variant_t;
  presented: array [source_t] of position_t;
  recorded: array [source_t] of array [position_t] of boolean;
  init_state: array [source_t] of init_state_t;
  issue_epoch: array [source_t] of epoch_t;
  intake: descriptor_t;

  rd: op_t;
  ex: op_t;
  fz: op_t;
  wb: op_t;
  last1: commit_t;
  last2: commit_t;

  bank: array [source_t] of context_t;
  buffer: array [source_t] of buffer_entry_t;
  stage: stage_t;
  park: array [entry_t] of park_entry_t;
  detached: array [detach_slot_t] of chain_t;
  detached_fill: detach_fill_t;
  detach_credits: detach_fill_t;
  walker: walker_t;
  reentry: array [slot_t] of descriptor_t;
  reentry_fill: fill_t;
  reentry_credits: fill_t;
  head_wait: wait_t;

  wheel: array [source_t] of boolean;
  due: array [source_t] of boolean;
  golden: array [source_t] of golden_t;

-- Scenario 8 advances the base by 2 before PSN 8, or by 3 before PSN 8, 9 or 10 in variants 1 to 3
function ahead_advance(): psn_t;
begin
  if variant = 0 then return 2; else return 3; end;
end;

function boundary_psn(): psn_t;
begin
  if variant = 0 then return HALF_SPACE; else return HALF_SPACE + variant - 1; end;
end;

-- Scripts of descriptors, one list per source
function script_length(sc: scenario_t; s: source_t): position_t;
begin
  if sc = 1 then
    if s = 0 then return 5; else return 1; end;
  elsif sc = 2 then
    if s = 0 then return 8; else return 0; end;
  elsif sc = 3 then
    if s = 0 then return 7; else return 0; end;
  elsif sc = 4 then
    if s = 0 then return 8; else return 0; end;
  elsif sc = 5 then
    if s = 0 then return 3; else return 0; end;
  elsif sc = 6 then
    if s = 0 then return 7; else return 0; end;
  elsif sc = 7 then
    if s = 0 then return 2; else return 6; end;
  else
    if s = 0 then return boundary_psn() - WINDOW + 2; else return 0; end;
  end;
end;

function script_psn(sc: scenario_t; s: source_t; i: position_t): psn_t;
begin
  if sc = 1 then
    if s = 1 then return 0; end;
    if i = 0 then return 0; elsif i = 1 then return 1; elsif i = 2 then return 4;
    elsif i = 3 then return 2; else return 3; end;
  elsif sc = 2 then
    return i;
  elsif sc = 3 then
    if i = 0 then return 4; elsif i = 1 then return 5; elsif i = 2 then return 6;
    else return i - 3; end;
  elsif sc = 4 then
    if i < 3 then return i + 1; elsif i = 3 then return 0; else return i; end;
  elsif sc = 5 then
    if i = 0 then return 4; elsif i = 1 then return 0; else return INIT_PSN; end;
  elsif sc = 7 then
    if s = 0 then
      if i = 0 then return 4; else return INIT_PSN; end;
    end;
    if i = 0 then return 4; elsif i = 1 then return 5; elsif i = 2 then return 1;
    elsif i = 3 then return 0; elsif i = 4 then return 6; else return 2; end;
  elsif sc = 8 then
    if i + 1 < ahead_advance() then return i + 1;
    elsif i + 1 = ahead_advance() then return 0;
    elsif i = ahead_advance() then return boundary_psn();
    else return i - 1; end;
  else
    if i = 0 then return 4; elsif i = 1 then return 5; elsif i = 2 then return 1;
    elsif i = 3 then return 3; elsif i = 4 then return 0; elsif i = 5 then return 2;
    else return 6; end;
  end;
end;

-- Descriptors after the init belong to the new window
function script_epoch(sc: scenario_t; s: source_t; i: position_t): epoch_t;
begin
  if (sc = 5 & s = 0 & i >= 2) | (sc = 7 & s = 0 & i >= 1) then
    return 1;
  end;
  return 0;
end;

function has_init(sc: scenario_t; s: source_t): boolean;
begin
  return (sc = 5 | sc = 7) & s = 0;
end;

function allows_stall(sc: scenario_t): boolean;
begin
  return sc = 3 | sc = 6;
end;

function in_order(sc: scenario_t): boolean;
begin
  return sc = 2;
end;

function allows_extra(sc: scenario_t): boolean;
begin
  return sc = 4;
end;

-- PSN arithmetic
function distance(psn: psn_t; base: psn_t): psn_t;
begin
  return (psn + PSN_SPACE - base) % PSN_SPACE;
end;

function gap_needed(d: psn_t): gap_t;
begin
  if d >= HALF_SPACE | d < WINDOW then
    return 0;
  elsif d - WINDOW + 1 > GAP_LIMIT then
    return GAP_LIMIT;
  else
    return d - WINDOW + 1;
  end;
end;

function is_empty(b: bitmap_t): boolean;
begin
  return forall i: index_t do !b[i] end;
end;

function is_descriptor(k: kind_t): boolean;
begin
  return k = ARRIVAL | k = REENTRY | k = RECIRC;
end;

-- Lookups in flight
function holds(o: op_t; s: source_t): boolean;
begin
  return o.valid & o.source = s;
end;

function in_flight(s: source_t): boolean;
begin
  return holds(rd, s) | holds(ex, s) | holds(fz, s) | holds(wb, s);
end;

-- Newest stored context: write-back buffer, then a staged write, then the bank
function newest(s: source_t): context_t;
begin
  if buffer[s].valid then
    return buffer[s].context;
  elsif stage.valid & stage.source = s then
    return stage.context;
  end;
  return bank[s];
end;

function newest_head(s: source_t): link_t;
var
  c: context_t;
begin
  c := newest(s);
  return c.head;
end;

function newest_gap(s: source_t): gap_t;
var
  c: context_t;
begin
  c := newest(s);
  return c.gap;
end;

function newest_base(s: source_t): psn_t;
var
  c: context_t;
begin
  c := newest(s);
  return c.base;
end;

-- Scenario 7 fires a timer only to retry a refused detach
function allows_timer(sc: scenario_t; s: source_t): boolean;
begin
  if sc = 7 then
    return newest_head(s) != PARK_ENTRIES & newest_gap(s) = 0;
  end;
  return sc = 3 | (sc = 5 & s = 0);
end;

function allows_drain(sc: scenario_t): boolean;
begin
  return sc != 7;
end;

-- A staged write may be held once where two sources or one stream share the staging register
function allows_hold(sc: scenario_t): boolean;
begin
  return sc = 1 | sc = 2;
end;

function matches_reference(s: source_t): boolean;
var
  c: context_t;
begin
  c := newest(s);
  return c.bitmap = golden[s].bitmap & c.base = golden[s].base & c.base_index = golden[s].base_index;
end;

function queued_for(s: source_t): boolean;
begin
  return (exists i: slot_t do i < reentry_fill & reentry[i].source = s end)
         | (exists j: detach_slot_t do j < detached_fill & detached[j].source = s end);
end;

function walker_holds(s: source_t): boolean;
begin
  return walker.busy & walker.source = s;
end;

function first_free(): link_t;
begin
  for e: entry_t do
    if !park[e].used then
      return e;
    end;
  end;
  return PARK_ENTRIES;
end;

-- Record checks
procedure note_record(s: source_t; tag: position_t);
begin
  if tag < SCRIPT_LENGTH then
    assert !recorded[s][tag] "two records for one descriptor";
    recorded[s][tag] := true;
  end;
end;

procedure record_through(s: source_t; through: psn_t);
begin
  assert distance(through, golden[s].through) < HALF_SPACE "delivered-through PSN moved back";
  golden[s].through := through;
end;

-- Reference window, applied in commit order
function golden_outcome(s: source_t; psn: psn_t): outcome_t;
var
  d: psn_t;
begin
  d := distance(psn, golden[s].base);
  if d >= HALF_SPACE then
    return DUPLICATE;
  elsif d < WINDOW then
    if golden[s].bitmap[(golden[s].base_index + d) % WINDOW] then
      return DUPLICATE;
    end;
    return ACCEPTED;
  end;
  return BEYOND;
end;

procedure golden_accept(s: source_t; psn: psn_t);
var
  d: psn_t;
begin
  d := distance(psn, golden[s].base);
  assert !golden[s].accepted[psn] "PSN accepted twice";
  golden[s].accepted[psn] := true;
  golden[s].bitmap[(golden[s].base_index + d) % WINDOW] := true;
  while golden[s].bitmap[golden[s].base_index] do
    golden[s].bitmap[golden[s].base_index] := false;
    golden[s].base := (golden[s].base + 1) % PSN_SPACE;
    golden[s].base_index := (golden[s].base_index + 1) % WINDOW;
  end;
end;

procedure golden_init(s: source_t);
begin
  for i: index_t do
    golden[s].bitmap[i] := false;
  end;
  golden[s].base := INIT_PSN;
  golden[s].base_index := 0;
  golden[s].epoch := 1;
  for p: psn_t do
    golden[s].accepted[p] := false;
  end;
  golden[s].through := (INIT_PSN + PSN_SPACE - 1) % PSN_SPACE;
end;

-- Park chains
function chain_has(head: link_t; e: entry_t): boolean;
var
  p: link_t;
  steps: 0..PARK_ENTRIES + 1;
begin
  p := head;
  steps := 0;
  while p != PARK_ENTRIES & steps <= PARK_ENTRIES do
    if p = e then
      return true;
    end;
    p := park[p].next;
    steps := steps + 1;
  end;
  return false;
end;

function owners(e: entry_t): 0..8;
var
  n: 0..8;
begin
  n := 0;
  for s: source_t do
    if chain_has(newest_head(s), e) then
      n := n + 1;
    end;
  end;
  for j: detach_slot_t do
    if j < detached_fill then
      if chain_has(detached[j].head, e) then
        n := n + 1;
      end;
    end;
  end;
  if walker.busy then
    if chain_has(walker.next, e) then
      n := n + 1;
    end;
    if chain_has(walker.remainder_head, e) then
      n := n + 1;
    end;
  end;
  if rd.valid & rd.kind = REATTACH then
    if chain_has(rd.remainder_head, e) then n := n + 1; end;
  end;
  if ex.valid & ex.kind = REATTACH then
    if chain_has(ex.remainder_head, e) then n := n + 1; end;
  end;
  if fz.valid & fz.kind = REATTACH then
    if chain_has(fz.remainder_head, e) then n := n + 1; end;
  end;
  if wb.valid & wb.kind = REATTACH then
    if chain_has(wb.remainder_head, e) then n := n + 1; end;
  end;
  return n;
end;

-- Wheel entries of a source, with its due check and checks in flight
function wheel_total(s: source_t): 0..6;
var
  n: 0..6;
begin
  n := 0;
  if wheel[s] then n := n + 1; end;
  if due[s] then n := n + 1; end;
  if holds(rd, s) & rd.kind = TIMER then n := n + 1; end;
  if holds(ex, s) & ex.kind = TIMER then n := n + 1; end;
  if holds(fz, s) & fz.kind = TIMER then n := n + 1; end;
  if holds(wb, s) & wb.kind = TIMER then n := n + 1; end;
  return n;
end;

-- Empty registers
procedure clear_op(var o: op_t);
begin
  undefine o;
  o.valid := false;
end;

procedure clear_context(var c: context_t);
begin
  for i: index_t do
    c.bitmap[i] := false;
  end;
  c.base := 0;
  c.base_index := 0;
  c.head := PARK_ENTRIES;
  undefine c.gap;
  c.armed := false;
end;

procedure release_entry(e: entry_t);
begin
  undefine park[e];
  park[e].used := false;
end;

procedure push_reentry(d: descriptor_t);
begin
  assert reentry_fill < REENTRY_SLOTS "re-entry queue full at recirculation";
  reentry[reentry_fill] := d;
  reentry_fill := reentry_fill + 1;
end;

procedure pop_reentry();
begin
  for i: slot_t do
    if i + 1 < reentry_fill then
      reentry[i] := reentry[i + 1];
    end;
  end;
  reentry_fill := reentry_fill - 1;
  undefine reentry[reentry_fill];
  reentry[reentry_fill].valid := false;
  head_wait := 0;
end;

procedure push_detached(s: source_t; head: link_t; base: psn_t; drop: boolean);
begin
  assert detached_fill < DETACH_SLOTS "detached-chain queue full";
  detached[detached_fill].source := s;
  detached[detached_fill].head := head;
  detached[detached_fill].base := base;
  detached[detached_fill].drop := drop;
  detached_fill := detached_fill + 1;
end;

-- Pick one operation at IS, take its credits and look the source up
procedure issue(stall: boolean; var bank_read: boolean; var issued: op_t);
var
  s: source_t;
  eligible: boolean;
  chosen: boolean;
  blocked: boolean;
  head_recirc: boolean;
begin
  clear_op(issued);
  bank_read := false;
  chosen := false;
  if stall then
    return;
  end;

  -- Re-entry queue head
  head_recirc := false;
  if reentry_fill > 0 then
    s := reentry[0].source;
    head_recirc := reentry[0].kind = RECIRC;
    eligible := true;
    if head_recirc & !FAULT_RECIRC_ANYTIME then
      eligible := !holds(ex, s) & !holds(fz, s);
    end;
    if eligible then
      issued.valid := true;
      issued.kind := reentry[0].kind;
      issued.source := s;
      issued.psn := reentry[0].psn;
      issued.tag := reentry[0].tag;
      issued.epoch := reentry[0].epoch;
      issued.passes := reentry[0].passes;
      pop_reentry();
      chosen := true;
    end;
  end;

  -- Chain reattach
  if !chosen & walker.busy & walker.reattach then
    s := walker.source;
    issued.valid := true;
    issued.kind := REATTACH;
    issued.source := s;
    issued.psn := walker.remainder_low;
    issued.remainder_head := walker.remainder_head;
    issued.remainder_tail := walker.remainder_tail;
    issued.walk_base := walker.base;
    undefine walker;
    walker.busy := false;
    chosen := true;
  end;

  -- Timer check
  if !chosen then
    for t: source_t do
      if !chosen & due[t] then
        issued.valid := true;
        issued.kind := TIMER;
        issued.source := t;
        due[t] := false;
        chosen := true;
      end;
    end;
  end;

  -- Source init
  if !chosen then
    for t: source_t do
      if !chosen & init_state[t] = INIT_REQUESTED then
        eligible := true;
        if !FAULT_INIT_ANYTIME then
          eligible := !in_flight(t) & !queued_for(t);
          if !FAULT_INIT_WALKER then
            eligible := eligible & !walker_holds(t);
          end;
        end;
        if !FAULT_INIT_CREDIT then
          eligible := eligible & detached_fill + detach_credits < DETACH_SLOTS;
        end;
        if eligible then
          issued.valid := true;
          issued.kind := INIT;
          issued.source := t;
          issued.psn := INIT_PSN;
          issued.epoch := 1;
          init_state[t] := INIT_ISSUED;
          issue_epoch[t] := 1;
          if !FAULT_INIT_CREDIT then
            detach_credits := detach_credits + 1;
          end;
          chosen := true;
        end;
      end;
    end;
  end;

  -- New arrival, held back while a recirculated op of its source heads the re-entry queue
  if !chosen & intake.valid then
    s := intake.source;
    blocked := false;
    if reentry_fill > 0 & !FAULT_ARRIVAL_PASSES then
      blocked := reentry[0].kind = RECIRC & reentry[0].source = s;
    end;
    if !FAULT_NO_CREDIT & (holds(rd, s) | holds(ex, s)) then
      blocked := blocked | reentry_fill + reentry_credits >= REENTRY_SLOTS;
    end;
    if !blocked then
      issued.valid := true;
      issued.kind := ARRIVAL;
      issued.source := s;
      issued.psn := intake.psn;
      issued.tag := intake.tag;
      issued.epoch := issue_epoch[s];
      issued.passes := 0;
      undefine intake;
      intake.valid := false;
      chosen := true;
    end;
  end;

  -- Count cycles in which a recirculated head is passed over
  if reentry_fill > 0 & head_recirc & chosen & !(issued.kind = RECIRC) then
    assert head_wait < WAIT_LIMIT "recirculated op starved at the head of the re-entry queue";
    head_wait := head_wait + 1;
  end;

  if !chosen then
    return;
  end;

  -- Re-entry credit for an op that can recirculate
  s := issued.source;
  issued.credit := false;
  if is_descriptor(issued.kind) & !FAULT_NO_CREDIT & (holds(rd, s) | holds(ex, s)) then
    issued.credit := true;
    reentry_credits := reentry_credits + 1;
  end;

  -- Source lookup, bank read only on a miss. A staged write is found through its write-back entry
  issued.copied := !(in_flight(s) | buffer[s].valid);
  if issued.copied then
    issued.copy := bank[s];
    bank_read := true;
  end;
end;

-- Select the version at EX, classify and set the bit
procedure execute(var o: op_t);
var
  s: source_t;
  v: context_t;
  d: psn_t;
  i: index_t;
begin
  s := o.source;

  -- Take the newest version
  if holds(fz, s) then
    v := fz.version;
    v.bitmap := fz.merged;
    if holds(wb, s) & !FAULT_STALE_BASE then
      for k: index_t do
        if (FAULT_COMMIT_MASK & wb.commit_mask[k]) | (!FAULT_COMMIT_MASK & wb.bypass_mask[k]) then
          v.bitmap[k] := false;
        end;
      end;
      v.base := wb.new_base;
      v.base_index := wb.new_index;
    end;
  elsif holds(wb, s) then
    -- Take the op two ahead as it will commit, so the version keeps no older base than its own
    v := wb.version;
    v.bitmap := wb.merged;
    if !FAULT_WB_VERSION then
      for k: index_t do
        if wb.commit_mask[k] then
          v.bitmap[k] := false;
        end;
      end;
      v.base := wb.new_base;
      v.base_index := wb.new_index;
    end;
  elsif o.copied then
    v := o.copy;
  else
    error "no context version at EX";
  end;
  undefine o.copy;

  -- Init starts the new window here so that ops behind it bypass the new one
  if o.kind = INIT then
    for k: index_t do
      v.bitmap[k] := false;
    end;
    v.base := INIT_PSN;
    v.base_index := 0;
  end;

  o.version := v;
  o.merged := v.bitmap;
  if is_descriptor(o.kind) then
    d := distance(o.psn, v.base);
    if d >= HALF_SPACE then
      o.outcome := DUPLICATE;
    elsif d < WINDOW then
      i := (v.base_index + d) % WINDOW;
      if v.bitmap[i] then
        o.outcome := DUPLICATE;
      else
        o.outcome := ACCEPTED;
        o.merged[i] := true;
      end;
    else
      o.outcome := BEYOND;
    end;
  end;
end;

-- Find the first zero at FZ and form the clear masks
procedure freeze(var o: op_t);
var
  advance: 0..WINDOW;
  start: index_t;
  count: psn_t;
begin
  advance := 0;
  while advance < WINDOW & o.merged[(o.version.base_index + advance) % WINDOW] do
    advance := advance + 1;
  end;
  o.new_base := (o.version.base + advance) % PSN_SPACE;
  o.new_index := (o.version.base_index + advance) % WINDOW;

  for k: index_t do
    o.commit_mask[k] := false;
    o.bypass_mask[k] := false;
  end;
  for k: index_t do
    if k < advance then
      o.commit_mask[(o.version.base_index + k) % WINDOW] := true;
    end;
  end;

  -- Bypass mask starts at the new base of the same-source op ahead
  if o.kind = INIT then
    start := o.version.base_index;
    count := 0;
  elsif holds(wb, o.source) then
    start := wb.new_index;
    count := distance(o.new_base, wb.new_base);
    assert count <= advance "op behind holds an older new base";
  else
    start := o.version.base_index;
    count := advance;
  end;
  for k: index_t do
    if k < count then
      o.bypass_mask[(start + k) % WINDOW] := true;
    end;
  end;
end;

-- Commit at WB, then record, park or recirculate, detach and arm
procedure commit(o: op_t);
var
  s: source_t;
  prior: context_t;
  c: context_t;
  advance: psn_t;
  d: psn_t;
  g: gap_t;
  e: link_t;
  expected: outcome_t;
  outcome: outcome_t;
  hole: boolean;
  r: descriptor_t;
begin
  s := o.source;

  -- Fields only WB writes come from its last two commits
  prior := o.version;
  if !FAULT_WB_FORWARD then
    if last1.valid & last1.source = s then
      prior := last1.context;
    elsif last2.valid & last2.source = s then
      prior := last2.context;
    end;
  end;

  c.bitmap := o.merged;
  for k: index_t do
    if o.commit_mask[k] then
      c.bitmap[k] := false;
    end;
  end;
  c.base := o.new_base;
  c.base_index := o.new_index;
  c.head := prior.head;
  if prior.head != PARK_ENTRIES then
    c.gap := prior.gap;
  else
    undefine c.gap;
  end;
  c.armed := prior.armed;

  -- Lower the gap by the advance since the last commit
  advance := distance(o.new_base, prior.base);
  if o.kind = INIT then
    advance := 0;
  end;
  assert advance < HALF_SPACE "base moved back at commit";
  if c.head != PARK_ENTRIES then
    if c.gap <= advance then
      c.gap := 0;
    else
      c.gap := c.gap - advance;
    end;
  end;

  if is_descriptor(o.kind) then
    assert o.epoch = golden[s].epoch "old descriptor classified against the new window";
    expected := golden_outcome(s, o.psn);

    -- The version's base lags the newest base by the advance of the op ahead, so a PSN behind the
    -- version's base is a duplicate only if it is also behind the newest base. Otherwise it is beyond
    outcome := o.outcome;
    if outcome = DUPLICATE & !FAULT_VERSION_DUPLICATE then
      if distance(o.psn, o.version.base) >= HALF_SPACE & distance(o.psn, o.new_base) < HALF_SPACE then
        outcome := BEYOND;
      end;
    end;

    if outcome = DUPLICATE then
      assert expected = DUPLICATE "duplicate differs from the reference";
      note_record(s, o.tag);
      record_through(s, (o.new_base + PSN_SPACE - 1) % PSN_SPACE);
    elsif outcome = ACCEPTED then
      assert expected = ACCEPTED "accept differs from the reference";
      golden_accept(s, o.psn);
      note_record(s, o.tag);
      record_through(s, (o.new_base + PSN_SPACE - 1) % PSN_SPACE);
    else
      d := distance(o.psn, o.new_base);
      if d < WINDOW | d >= HALF_SPACE then
        -- Recirculate when inside the newest window
        assert expected != BEYOND "recirculated op beyond the reference window";
        assert FAULT_NO_CREDIT | o.credit "recirculation without a re-entry credit";
        assert o.passes < PASS_LIMIT "op recirculated repeatedly";
        assert !in_order(scenario) "in-order stream recirculated";
        r.valid := true;
        r.kind := RECIRC;
        r.source := s;
        r.psn := o.psn;
        r.tag := o.tag;
        r.epoch := o.epoch;
        r.passes := o.passes + 1;
        push_reentry(r);
      else
        assert expected = BEYOND "parked op inside the reference window";
        assert o.kind != REENTRY "re-entered descriptor beyond the window";
        e := first_free();
        if e = PARK_ENTRIES then
          note_record(s, o.tag);
        else
          g := gap_needed(d);
          if c.head = PARK_ENTRIES | g < c.gap then
            c.gap := g;
          end;
          park[e].used := true;
          park[e].source := s;
          park[e].psn := o.psn;
          park[e].tag := o.tag;
          park[e].epoch := o.epoch;
          park[e].next := c.head;
          c.head := e;
        end;
      end;
    end;
  end;

  -- Reattach links the remainder's tail to the head and restores the gap from the newest base
  if o.kind = REATTACH then
    if FAULT_REATTACH_GAP then
      g := gap_needed(distance(o.psn, o.walk_base));
    else
      g := gap_needed(distance(o.psn, o.new_base));
    end;
    if c.head = PARK_ENTRIES | g < c.gap then
      c.gap := g;
    end;
    park[o.remainder_tail].next := c.head;
    c.head := o.remainder_head;
  end;

  -- Init hands the chain to the walker for dropped records
  if o.kind = INIT then
    if !FAULT_INIT_CREDIT then
      detach_credits := detach_credits - 1;
    end;
    if c.head != PARK_ENTRIES then
      push_detached(s, c.head, o.new_base, true);
    end;
    c.head := PARK_ENTRIES;
    undefine c.gap;
    if FAULT_INIT_DISARM then
      c.armed := false;
    end;
    golden_init(s);
    init_state[s] := INIT_DONE;
  end;

  -- Detach once the lowest parked PSN is inside the window
  if c.head != PARK_ENTRIES & c.gap = 0 & detached_fill + detach_credits < DETACH_SLOTS then
    push_detached(s, c.head, c.base, false);
    c.head := PARK_ENTRIES;
    undefine c.gap;
  end;

  -- Arm on a hole, or let the timer check re-arm or disarm
  hole := !is_empty(c.bitmap) | c.head != PARK_ENTRIES;
  if o.kind = TIMER then
    assert c.armed "timer check of a source that is not armed";
    if hole then
      assert wheel_total(s) = 1 "source armed twice";
      wheel[s] := true;
    else
      c.armed := false;
    end;
  elsif hole & !c.armed then
    assert wheel_total(s) = 0 "source armed twice";
    c.armed := true;
    wheel[s] := true;
  end;

  -- Data check against the reference
  assert c.bitmap = golden[s].bitmap & c.base = golden[s].base & c.base_index = golden[s].base_index
    "committed context differs from the reference";

  -- Return the credit
  if o.credit then
    reentry_credits := reentry_credits - 1;
  end;

  buffer[s].valid := true;
  buffer[s].context := c;
  if stage.valid & stage.source = s then
    stage.current := false;
  end;
  last2 := last1;
  last1.valid := true;
  last1.source := s;
  last1.context := c;
end;

-- Walk one park entry a cycle
procedure walk();
var
  e: entry_t;
  d: psn_t;
  r: descriptor_t;
  room: boolean;
begin
  if !walker.busy then
    if detached_fill > 0 then
      walker.busy := true;
      walker.source := detached[0].source;
      walker.next := detached[0].head;
      walker.base := detached[0].base;
      walker.drop := detached[0].drop;
      walker.remainder_head := PARK_ENTRIES;
      walker.remainder_tail := PARK_ENTRIES;
      undefine walker.remainder_low;
      walker.reattach := false;
      for j: detach_slot_t do
        if j + 1 < detached_fill then
          detached[j] := detached[j + 1];
        end;
      end;
      detached_fill := detached_fill - 1;
      undefine detached[detached_fill];
    end;
    return;
  end;
  if walker.reattach | walker.next = PARK_ENTRIES then
    return;
  end;

  e := walker.next;
  d := distance(park[e].psn, walker.base);
  if walker.drop then
    note_record(park[e].source, park[e].tag);
    walker.next := park[e].next;
    release_entry(e);
  elsif FAULT_REENTER_ALL | d < WINDOW | d >= HALF_SPACE then
    room := reentry_fill + reentry_credits < REENTRY_SLOTS;
    if FAULT_NO_CREDIT then
      room := reentry_fill < REENTRY_SLOTS;
    end;
    if room then
      r.valid := true;
      r.kind := REENTRY;
      r.source := park[e].source;
      r.psn := park[e].psn;
      r.tag := park[e].tag;
      r.epoch := park[e].epoch;
      r.passes := 0;
      push_reentry(r);
      walker.next := park[e].next;
      release_entry(e);
    end;
  else
    walker.next := park[e].next;
    park[e].next := walker.remainder_head;
    walker.remainder_head := e;
    if walker.remainder_tail = PARK_ENTRIES then
      walker.remainder_tail := e;
      walker.remainder_low := park[e].psn;
    elsif d < distance(walker.remainder_low, walker.base) then
      walker.remainder_low := park[e].psn;
    end;
  end;

  -- Finish the walk
  if walker.next = PARK_ENTRIES then
    if walker.remainder_head != PARK_ENTRIES then
      walker.reattach := true;
    else
      undefine walker;
      walker.busy := false;
    end;
  end;
end;

function finished(): boolean;
begin
  return (forall s: source_t do
            presented[s] = script_length(scenario, s)
            & (forall i: position_t do i < script_length(scenario, s) -> recorded[s][i] end)
            & (has_init(scenario, s) -> init_state[s] = INIT_DONE)
          end)
         & !intake.valid & !rd.valid & !ex.valid & !fz.valid & !wb.valid
         & reentry_fill = 0 & detached_fill = 0 & !walker.busy
         & (forall e: entry_t do !park[e].used end);
end;

ruleset sc: scenario_t; choice: variant_t do
  startstate
  begin
    scenario := sc;
    variant := 0;
    if sc = 8 then
      variant := choice;
    end;
    for s: source_t do
      presented[s] := 0;
      for i: position_t do
        recorded[s][i] := false;
      end;
      init_state[s] := INIT_NONE;
      issue_epoch[s] := 0;
      clear_context(bank[s]);
      undefine buffer[s];
      buffer[s].valid := false;
      wheel[s] := false;
      due[s] := false;
      for i: index_t do
        golden[s].bitmap[i] := false;
      end;
      golden[s].base := 0;
      golden[s].base_index := 0;
      golden[s].epoch := 0;
      for p: psn_t do
        golden[s].accepted[p] := false;
      end;
      golden[s].through := PSN_SPACE - 1;
    end;
    undefine stage;
    stage.valid := false;
    undefine intake;
    intake.valid := false;
    clear_op(rd);
    clear_op(ex);
    clear_op(fz);
    clear_op(wb);
    undefine last1;
    last1.valid := false;
    undefine last2;
    last2.valid := false;
    for e: entry_t do
      release_entry(e);
    end;
    undefine detached;
    detached_fill := 0;
    detach_credits := 0;
    undefine walker;
    walker.busy := false;
    for i: slot_t do
      undefine reentry[i];
      reentry[i].valid := false;
    end;
    reentry_fill := 0;
    reentry_credits := 0;
    head_wait := 0;
  end;
end;

-- Run one clock cycle, with the neighbours' choices as parameters
ruleset present: 0..SOURCES + 1; drain: 0..SOURCES; hold: boolean; stall: boolean; expire: 0..SOURCES;
        request: boolean do
  rule "cycle"
    (present = 0 | (present <= SOURCES
                    & presented[present - 1] < script_length(scenario, present - 1)
                    & (script_epoch(scenario, present - 1, presented[present - 1]) = 1
                       -> init_state[present - 1] != INIT_NONE & init_state[present - 1] != INIT_REQUESTED))
                 | (present = SOURCES + 1 & allows_extra(scenario) & presented[0] > 0))
    & (drain = 0 | (allows_drain(scenario) & buffer[drain - 1].valid
                    & !(stage.valid & stage.source = drain - 1)))
    & (!hold | (allows_hold(scenario) & stage.valid & !stage.held))
    & (!stall | allows_stall(scenario))
    & (expire = 0 | (allows_timer(scenario, expire - 1) & wheel[expire - 1]))
    & (!request | (has_init(scenario, 0) & init_state[0] = INIT_NONE
                   & script_epoch(scenario, 0, presented[0]) = 1))
  ==>
  var
    bank_read: boolean;
    issued: op_t;
    next_fz: op_t;
    next_wb: op_t;
    offered: context_t;
    committed: boolean;
    s: source_t;
  begin
    -- IS, EX and FZ read the registers as they stand
    issue(stall, bank_read, issued);
    if ex.valid then
      next_fz := ex;
      execute(next_fz);
    else
      clear_op(next_fz);
    end;
    if fz.valid then
      next_wb := fz;
      freeze(next_wb);
    else
      clear_op(next_wb);
    end;

    -- The offered entry is staged as it stands before this cycle's commit
    undefine offered;
    committed := false;
    if drain > 0 then
      offered := buffer[drain - 1].context;
      committed := holds(wb, drain - 1);
    end;

    -- Walker and WB
    walk();
    if wb.valid then
      commit(wb);
    else
      last2 := last1;
      undefine last1;
      last1.valid := false;
    end;

    -- RD takes its copy from the write-back buffer, which already holds this cycle's commit
    if rd.valid & !rd.copied & buffer[rd.source].valid then
      rd.copied := true;
      rd.copy := buffer[rd.source].context;
    end;

    -- Land the staged write when the bank is not read and no op of its source issues, or hold it
    -- once, as a waiting candidate of its bank would. The entry leaves the write-back buffer unless
    -- a commit has rewritten it since it was staged
    if hold & !bank_read then
      stage.held := true;
    elsif stage.valid & !bank_read & (FAULT_DRAIN | !holds(issued, stage.source)) then
      s := stage.source;
      bank[s] := stage.context;
      if stage.current | FAULT_STAGE_REWRITE then
        undefine buffer[s];
        buffer[s].valid := false;
      end;
      undefine stage;
      stage.valid := false;
    end;

    -- Stage the offered entry, in place of a write that did not land
    if drain > 0 then
      s := drain - 1;
      stage.valid := true;
      stage.source := s;
      stage.context := offered;
      stage.current := !committed;
      stage.held := false;
      if FAULT_STAGE_FREE & !committed then
        undefine buffer[s];
        buffer[s].valid := false;
      end;
    end;

    -- Advance the stages
    wb := next_wb;
    fz := next_fz;
    ex := rd;
    rd := issued;

    -- Slot comes due, init written, descriptor presented
    if expire > 0 then
      wheel[expire - 1] := false;
      due[expire - 1] := true;
    end;
    if request then
      init_state[0] := INIT_REQUESTED;
    end;
    if present > 0 & !intake.valid then
      intake.valid := true;
      if present <= SOURCES then
        s := present - 1;
        intake.source := s;
        intake.psn := script_psn(scenario, s, presented[s]);
        intake.tag := presented[s];
        presented[s] := presented[s] + 1;
      else
        intake.source := 0;
        intake.psn := script_psn(scenario, 0, 0);
        intake.tag := SCRIPT_LENGTH;
      end;
    end;
  end;
end;

invariant "every park entry has exactly one owner"
  forall e: entry_t do
    (park[e].used -> owners(e) = 1) & (!park[e].used -> owners(e) = 0)
  end;

invariant "gap never later than the lowest parked PSN"
  forall s: source_t do
    forall e: entry_t do
      chain_has(newest_head(s), e)
      -> newest_gap(s) <= gap_needed(distance(park[e].psn, newest_base(s)))
    end
  end;

invariant "at most one wheel entry a source"
  forall s: source_t do wheel_total(s) <= 1 end;

invariant "committed context equals the reference"
  forall s: source_t do matches_reference(s) end;

liveness "every descriptor recorded and every park entry free"
  finished();
