-- Fretwork-ROE message model

const
  WINDOW: 3;
  PSN_SPACE: 16;
  HALF_SPACE: 8;
  START_PSN: 14;
  PACKETS: 5;
  SOURCES: 1;
  PARK_ENTRIES: 2;
  REENTRY_SLOTS: 2;
  COPIES: 2;
  GAP_LIMIT: 2;

  -- Faulty rules, all false in the committed model
  FAULT_PSN_INDEX: false;
  FAULT_REATTACH_GAP: false;
  FAULT_REENTER_ALL: false;
  FAULT_CHAIN_REQUEST: false;

type
  source_t: scalarset(SOURCES);
  seq_t: 0..PACKETS - 1;
  count_t: 0..PACKETS;
  psn_t: 0..PSN_SPACE - 1;
  index_t: 0..WINDOW - 1;
  gap_t: 0..GAP_LIMIT;
  entry_t: 0..PARK_ENTRIES - 1;
  link_t: 0..PARK_ENTRIES;
  copies_t: 0..COPIES;
  slot_t: 0..REENTRY_SLOTS - 1;
  fill_t: 0..REENTRY_SLOTS;

  park_entry_t: record
    used: boolean;
    source: source_t;
    seq: seq_t;
    next: link_t;
  end;

  context_t: record
    base: psn_t;
    base_index: index_t;
    bitmap: array [index_t] of boolean;
    head: link_t;
    gap: gap_t;
    armed: boolean;
    armed_base: psn_t;
  end;

  detached_t: record
    valid: boolean;
    source: source_t;
    head: link_t;
    base: psn_t;
  end;

  walker_t: record
    busy: boolean;
    source: source_t;
    next: link_t;
    base: psn_t;
    remainder_head: link_t;
    remainder_tail: link_t;
    remainder_low: psn_t;
    reattach: boolean;
  end;

  reentry_t: record
    source: source_t;
    seq: seq_t;
  end;

  request_t: record
    valid: boolean;
    psn: psn_t;
  end;

var
  sent: array [source_t] of count_t;
  network: array [source_t] of array [seq_t] of copies_t;
  request: array [source_t] of request_t;
  context: array [source_t] of context_t;
  park: array [entry_t] of park_entry_t;
  detached: detached_t;
  walker: walker_t;
  reentry: array [slot_t] of reentry_t;
  reentry_fill: fill_t;
  accepted: array [source_t] of array [seq_t] of 0..2;
  delivered: array [source_t] of count_t;

-- PSN arithmetic
function psn_of(q: seq_t): psn_t;
begin
  return (START_PSN + q) % PSN_SPACE;
end;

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

-- Bit of a PSN and of the base
function bit_of(s: source_t; psn: psn_t): index_t;
begin
  if FAULT_PSN_INDEX then
    return psn % WINDOW;
  end;
  return (context[s].base_index + distance(psn, context[s].base)) % WINDOW;
end;

function base_bit(s: source_t): index_t;
begin
  if FAULT_PSN_INDEX then
    return context[s].base % WINDOW;
  end;
  return context[s].base_index;
end;

function has_hole(s: source_t): boolean;
begin
  return context[s].head != PARK_ENTRIES | exists i: index_t do context[s].bitmap[i] end;
end;

function requests_resend(s: source_t): boolean;
begin
  if exists i: index_t do context[s].bitmap[i] end then
    return true;
  end;
  return context[s].head != PARK_ENTRIES & context[s].gap > 0;
end;

-- Park entry allocation
function free_entry(): link_t;
begin
  for e: entry_t do
    if !park[e].used then
      return e;
    end;
  end;
  return PARK_ENTRIES;
end;

procedure release(e: entry_t);
begin
  park[e].used := false;
  undefine park[e].source;
  undefine park[e].seq;
  undefine park[e].next;
end;

-- Chain handling
procedure try_detach(s: source_t);
begin
  if context[s].head != PARK_ENTRIES & context[s].gap = 0 & !detached.valid then
    detached.valid := true;
    detached.source := s;
    detached.head := context[s].head;
    detached.base := context[s].base;
    context[s].head := PARK_ENTRIES;
    undefine context[s].gap;
  end;
end;

procedure lower_gap(s: source_t; g: gap_t);
begin
  if context[s].head = PARK_ENTRIES | g < context[s].gap then
    context[s].gap := g;
  end;
end;

procedure arm_if_hole(s: source_t);
begin
  if !context[s].armed & has_hole(s) then
    context[s].armed := true;
    context[s].armed_base := context[s].base;
  end;
end;

-- Classify one descriptor
procedure classify(s: source_t; q: seq_t; reentered: boolean);
var
  psn: psn_t;
  d: psn_t;
  i: index_t;
  advance: count_t;
  through: psn_t;
  e: link_t;
  g: gap_t;
begin
  psn := psn_of(q);
  d := distance(psn, context[s].base);

  if d >= HALF_SPACE then
    assert accepted[s][q] > 0 "duplicate of a PSN never accepted";
  elsif d < WINDOW then
    i := bit_of(s, psn);
    if context[s].bitmap[i] then
      assert accepted[s][q] > 0 "duplicate of a PSN never accepted";
    else
      assert accepted[s][q] = 0 "PSN accepted twice";
      accepted[s][q] := accepted[s][q] + 1;
      context[s].bitmap[i] := true;

      -- Advance over received PSNs
      advance := 0;
      while context[s].bitmap[base_bit(s)] do
        context[s].bitmap[base_bit(s)] := false;
        context[s].base := (context[s].base + 1) % PSN_SPACE;
        context[s].base_index := (context[s].base_index + 1) % WINDOW;
        advance := advance + 1;
      end;

      -- Check the delivered-through PSN
      through := distance(context[s].base, START_PSN);
      assert through >= delivered[s] & through <= PACKETS "delivered-through PSN moved back";
      delivered[s] := through;

      -- Lower the gap and detach
      if context[s].head != PARK_ENTRIES then
        if context[s].gap <= advance then
          context[s].gap := 0;
        else
          context[s].gap := context[s].gap - advance;
        end;
        try_detach(s);
      end;
    end;
  else
    assert !reentered "re-entered descriptor beyond the window";
    e := free_entry();
    if e != PARK_ENTRIES then
      g := gap_needed(d);
      lower_gap(s, g);
      park[e].used := true;
      park[e].source := s;
      park[e].seq := q;
      park[e].next := context[s].head;
      context[s].head := e;
    end;
  end;

  arm_if_hole(s);
end;

-- Ownership of park entries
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

function owners(e: entry_t): 0..SOURCES + 3;
var
  n: 0..SOURCES + 3;
begin
  n := 0;
  for s: source_t do
    if chain_has(context[s].head, e) then
      n := n + 1;
    end;
  end;
  if detached.valid then
    if chain_has(detached.head, e) then
      n := n + 1;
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
  return n;
end;

function chain_length(head: link_t): 0..PARK_ENTRIES + 2;
var
  p: link_t;
  n: 0..PARK_ENTRIES + 2;
begin
  p := head;
  n := 0;
  while p != PARK_ENTRIES & n <= PARK_ENTRIES do
    p := park[p].next;
    n := n + 1;
  end;
  return n;
end;

startstate
begin
  for s: source_t do
    sent[s] := 0;
    for q: seq_t do
      network[s][q] := 0;
      accepted[s][q] := 0;
    end;
    request[s].valid := false;
    undefine request[s].psn;
    context[s].base := START_PSN;
    context[s].base_index := 0;
    for i: index_t do
      context[s].bitmap[i] := false;
    end;
    context[s].head := PARK_ENTRIES;
    undefine context[s].gap;
    context[s].armed := false;
    undefine context[s].armed_base;
    delivered[s] := 0;
  end;
  for e: entry_t do
    park[e].used := false;
    undefine park[e].source;
    undefine park[e].seq;
    undefine park[e].next;
  end;
  undefine detached;
  detached.valid := false;
  undefine walker;
  walker.busy := false;
  undefine reentry;
  reentry_fill := 0;
end;

-- Sender
ruleset s: source_t do
  rule "send new PSN"
    sent[s] < PACKETS & network[s][sent[s]] < COPIES
  ==>
  begin
    network[s][sent[s]] := network[s][sent[s]] + 1;
    sent[s] := sent[s] + 1;
  end;

  rule "take resend request"
    request[s].valid
  ==>
  var
    q: psn_t;
  begin
    q := distance(request[s].psn, START_PSN);
    if q >= sent[s] then
      error "resend request for a PSN never sent";
    end;
    if network[s][q] < COPIES then
      network[s][q] := network[s][q] + 1;
    end;
    request[s].valid := false;
    undefine request[s].psn;
  end;

  -- Probe the tail once the network holds nothing of the source
  rule "probe tail"
    sent[s] > 0 & delivered[s] < sent[s] & !request[s].valid
    & forall q: seq_t do network[s][q] = 0 end
  ==>
  begin
    network[s][sent[s] - 1] := 1;
  end;
end;

-- Network
ruleset s: source_t; q: seq_t do
  rule "lose descriptor"
    network[s][q] > 0
  ==>
  begin
    network[s][q] := network[s][q] - 1;
  end;

  -- Re-entries go ahead of new arrivals
  rule "receive descriptor"
    network[s][q] > 0 & reentry_fill = 0
  ==>
  begin
    network[s][q] := network[s][q] - 1;
    classify(s, q, false);
  end;
end;

ruleset s: source_t do
  rule "lose resend request"
    request[s].valid
  ==>
  begin
    request[s].valid := false;
    undefine request[s].psn;
  end;
end;

-- Timer check, issued only with room for the request
ruleset s: source_t do
  rule "timer due"
    context[s].armed & !request[s].valid
  ==>
  begin
    if !has_hole(s) then
      context[s].armed := false;
      undefine context[s].armed_base;
    else
      -- A chain at gap 0 may hold only PSNs behind the base, so it asks for nothing
      if context[s].base = context[s].armed_base & (FAULT_CHAIN_REQUEST | requests_resend(s)) then
        request[s].valid := true;
        request[s].psn := context[s].base;
      end;
      context[s].armed_base := context[s].base;
      if context[s].head != PARK_ENTRIES then
        try_detach(s);
      end;
    end;
  end;
end;

-- Walker
rule "start walk"
  detached.valid & !walker.busy
==>
begin
  walker.busy := true;
  walker.source := detached.source;
  walker.next := detached.head;
  walker.base := detached.base;
  walker.remainder_head := PARK_ENTRIES;
  walker.remainder_tail := PARK_ENTRIES;
  undefine walker.remainder_low;
  walker.reattach := false;
  undefine detached;
  detached.valid := false;
end;

rule "walk one entry"
  walker.busy & !walker.reattach & walker.next != PARK_ENTRIES
==>
var
  e: entry_t;
  psn: psn_t;
  d: psn_t;
begin
  e := walker.next;
  psn := psn_of(park[e].seq);
  d := distance(psn, walker.base);

  if FAULT_REENTER_ALL | d < WINDOW | d >= HALF_SPACE then
    -- Wait for room in the re-entry queue
    if reentry_fill < REENTRY_SLOTS then
      reentry[reentry_fill].source := park[e].source;
      reentry[reentry_fill].seq := park[e].seq;
      reentry_fill := reentry_fill + 1;
      walker.next := park[e].next;
      release(e);
    end;
  else
    walker.next := park[e].next;
    park[e].next := walker.remainder_head;
    walker.remainder_head := e;
    if walker.remainder_tail = PARK_ENTRIES then
      walker.remainder_tail := e;
      walker.remainder_low := psn;
    elsif d < distance(walker.remainder_low, walker.base) then
      walker.remainder_low := psn;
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

rule "reattach remainder"
  walker.busy & walker.reattach
==>
var
  s: source_t;
  g: gap_t;
begin
  s := walker.source;
  if FAULT_REATTACH_GAP then
    g := gap_needed(distance(walker.remainder_low, walker.base));
  else
    g := gap_needed(distance(walker.remainder_low, context[s].base));
  end;
  lower_gap(s, g);
  park[walker.remainder_tail].next := context[s].head;
  context[s].head := walker.remainder_head;
  undefine walker;
  walker.busy := false;
  try_detach(s);
  arm_if_hole(s);
end;

rule "issue re-entry"
  reentry_fill > 0
==>
var
  s: source_t;
  q: seq_t;
begin
  s := reentry[0].source;
  q := reentry[0].seq;
  for i: slot_t do
    if i + 1 < reentry_fill then
      reentry[i] := reentry[i + 1];
    end;
  end;
  reentry_fill := reentry_fill - 1;
  undefine reentry[reentry_fill];
  classify(s, q, true);
end;

rule "idle when finished"
  forall s: source_t do delivered[s] = PACKETS end
==>
begin
end;

-- Ownership and timing of parked entries
invariant "every park entry has exactly one owner"
  forall e: entry_t do
    (park[e].used -> owners(e) = 1) & (!park[e].used -> owners(e) = 0)
  end;

invariant "no chain longer than the park buffer"
  forall s: source_t do chain_length(context[s].head) <= PARK_ENTRIES end;

invariant "gap never later than the lowest parked PSN"
  forall s: source_t do
    forall e: entry_t do
      chain_has(context[s].head, e)
      -> context[s].gap <= gap_needed(distance(psn_of(park[e].seq), context[s].base))
    end
  end;

invariant "a source with a hole is armed"
  forall s: source_t do has_hole(s) -> context[s].armed end;

liveness "every PSN delivered"
  forall s: source_t do delivered[s] = PACKETS end;
