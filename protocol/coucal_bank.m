-- Coucal-HA directory bank pipeline

-- Model switches
-- A switch at 0 removes one rule, and the run of that variant must fail.
-- run_models.sh rewrites these lines to build the variants.
const
  FIX_MISSED_MARK : 1;
  FIX_ACCEPT_RULE : 1;
  FIX_ECC_EXEMPT : 1;

-- Model size
const
  LINE_COUNT : 5;
  WAY_COUNT : 2;
  ENTRY_COUNT : 2;
  LIST_DEPTH : 2;
  REQUEST_LIMIT : 3;

type
  Line : scalarset(LINE_COUNT);
  Way : 0..WAY_COUNT-1;
  EntryIndex : 0..ENTRY_COUNT-1;
  ListIndex : 0..LIST_DEPTH-1;
  ListCount : 0..LIST_DEPTH;
  RequestCount : 0..REQUEST_LIMIT+1;

  RequestKind : enum { READ, EVICT };
  Phase : enum { QUEUED, ARBITRATED, READING, DECIDING, WAITING };
  Event : enum { NO_EVENT, ENTRY_0_DONE, ENTRY_1_DONE, EVICTION_DRAINED };

  Request : record
    line : Line;
    kind : RequestKind;
  end;

  RequestList : record
    slot : array[ListIndex] of Request;
    count : ListCount;
  end;

  -- One directory way, the version toggles on every update
  WayEntry : record
    valid : boolean;
    line : Line;
    version : 0..1;
  end;

  -- Both ways of the set sit in one macro word
  SetWord : array[Way] of WayEntry;

  RequestEntry : record
    valid : boolean;
    request : Request;
    phase : Phase;
    way : Way;
    missed : boolean;
    list : RequestList;
  end;

  EvictionEntry : record
    valid : boolean;
    line : Line;
    drained : boolean;
    list : RequestList;
  end;

  RequestSlot : record
    valid : boolean;
    request : Request;
  end;

var
  odd_cycle : boolean;

  -- Directory macro word and its correctable-error flag
  macro : SetWord;
  macro_error : boolean;

  -- Read register, pending register
  read_data : SetWord;
  read_error : boolean;
  pending_valid : boolean;
  pending : SetWord;

  -- Registered busy-way mask and free eviction-entry flag
  busy_way : array[Way] of boolean;
  eviction_free : boolean;

  -- Accept and match stage registers
  ingress : RequestSlot;
  match : RequestSlot;

  entry : array[EntryIndex] of RequestEntry;
  eviction : EvictionEntry;

  -- Sum of every loop update so far
  reference : SetWord;


-- Functions

procedure clear_way(var w : WayEntry);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_slot(var s : RequestSlot);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_entry(var e : RequestEntry);
begin
  undefine e;
  e.valid := false;
end;

procedure clear_eviction();
begin
  undefine eviction;
  eviction.valid := false;
end;

procedure clear_list(var l : RequestList);
begin
  undefine l.slot;
  l.count := 0;
end;

procedure append_list(var l : RequestList; r : Request);
begin
  assert l.count < LIST_DEPTH "deferred list overflow";
  l.slot[l.count] := r;
  l.count := l.count + 1;
end;

procedure pop_list(var l : RequestList; var r : Request);
begin
  r := l.slot[0];
  for i : ListIndex do
    if i < LIST_DEPTH - 1 then
      if isundefined(l.slot[i + 1].kind) then
        undefine l.slot[i];
      else
        l.slot[i] := l.slot[i + 1];
      endif;
    endif;
  endfor;
  undefine l.slot[LIST_DEPTH - 1];
  l.count := l.count - 1;
end;

function same_word(a : SetWord; b : SetWord) : boolean;
begin
  for w : Way do
    if a[w].valid != b[w].valid then
      return false;
    endif;
    if a[w].valid then
      if a[w].line != b[w].line | a[w].version != b[w].version then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

function has_duplicate(s : SetWord) : boolean;
begin
  return s[0].valid & s[1].valid & s[0].line = s[1].line;
end;

function request_count() : RequestCount;
var n : RequestCount;
begin
  n := 0;
  if ingress.valid then n := n + 1; endif;
  if match.valid then n := n + 1; endif;
  for e : EntryIndex do
    if entry[e].valid then
      n := n + 1 + entry[e].list.count;
    endif;
  endfor;
  if eviction.valid then
    n := n + eviction.list.count;
  endif;
  return n;
end;

function free_entries() : 0..ENTRY_COUNT;
var n : 0..ENTRY_COUNT;
begin
  n := 0;
  for e : EntryIndex do
    if !entry[e].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function accept_allowed() : boolean;
var lists : 0..1;
begin
  if FIX_ACCEPT_RULE = 1 then
    lists := 0;
    if eviction.valid & eviction.list.count > 0 then
      lists := 1;
    endif;
    return free_entries() >= 2 + lists;
  else
    -- Plan rule before the fix, counting the request already in match
    if match.valid then
      return free_entries() >= 2;
    else
      return free_entries() >= 1;
    endif;
  endif;
end;

function tracker_empty() : boolean;
begin
  return !ingress.valid & !match.valid & !eviction.valid
         & forall e : EntryIndex do !entry[e].valid end;
end;

-- Retire a request entry, or hand it to the head of its deferred list
procedure retire_entry(var e : RequestEntry);
var
  head : Request;
  rest : RequestList;
begin
  if e.list.count > 0 then
    rest := e.list;
    pop_list(rest, head);
    e.request := head;
    e.list := rest;
    e.phase := QUEUED;
    undefine e.way;
    e.missed := false;
  else
    clear_entry(e);
  endif;
end;


-- One clock cycle

procedure clock(has_arrival : boolean; arrival : Request; event : Event;
                inject : boolean; pick : EntryIndex);
var
  before : array[EntryIndex] of RequestEntry;
  eviction_before : EvictionEntry;
  match_before : RequestSlot;
  free_before : 0..ENTRY_COUNT;
  accept : boolean;
  next_pending_valid : boolean;
  next_pending : SetWord;
  seen : SetWord;
  updated : SetWord;
  bypass : boolean;
  squash : boolean;
  hit : boolean;
  hit_way : Way;
  invalid_found : boolean;
  invalid_way : Way;
  victim_found : boolean;
  victim_way : Way;
  blocked : boolean;
  new_eviction : boolean;
  victim_line : Line;
  taken : array[EntryIndex] of boolean;
  chosen : boolean;
begin
  -- Sample state at the start of the cycle
  before := entry;
  eviction_before := eviction;
  match_before := match;
  free_before := free_entries();
  accept := accept_allowed();
  next_pending_valid := false;
  undefine next_pending;
  new_eviction := false;

  -- Write slot and loop in odd cycles
  if odd_cycle then
    if pending_valid then
      macro := pending;
      macro_error := inject;
    endif;

    for e : EntryIndex do
      if before[e].valid & before[e].phase = READING then

        -- Bypass the pending word and check ECC on macro data
        bypass := pending_valid;
        if bypass then
          seen := pending;
        else
          seen := read_data;
        endif;
        squash := read_error & (!bypass | FIX_ECC_EXEMPT = 0);

        assert same_word(seen, reference) "loop sees a lost directory update";
        assert !has_duplicate(seen) "line in the directory twice";

        if squash then
          -- Write back the corrected macro word and replay
          next_pending_valid := true;
          next_pending := read_data;
          entry[e].phase := QUEUED;
        else
          hit := false;
          invalid_found := false;
          victim_found := false;
          for w : Way do
            if seen[w].valid then
              if seen[w].line = before[e].request.line then
                hit := true;
                hit_way := w;
              endif;
            endif;
          endfor;
          for w : Way do
            if !seen[w].valid & !invalid_found then
              invalid_found := true;
              invalid_way := w;
            endif;
          endfor;
          for w : Way do
            if seen[w].valid & !busy_way[w] & !victim_found then
              victim_found := true;
              victim_way := w;
            endif;
          endfor;

          updated := seen;
          entry[e].phase := DECIDING;

          if hit & before[e].request.kind = READ then
            updated[hit_way].version := 1 - seen[hit_way].version;
            entry[e].way := hit_way;
            next_pending_valid := true;

          elsif hit then
            clear_way(updated[hit_way]);
            next_pending_valid := true;

          elsif before[e].request.kind = EVICT then
            if FIX_MISSED_MARK = 1 then
              entry[e].missed := true;
            endif;

          else
            if FIX_MISSED_MARK = 1 then
              entry[e].missed := true;
            endif;

            -- Any other lookup of the set still before its loop
            blocked := match_before.valid;
            for f : EntryIndex do
              if f != e & before[f].valid
                 & (before[f].phase = QUEUED | before[f].phase = ARBITRATED) then
                if !(FIX_MISSED_MARK = 1 & before[f].missed) then
                  blocked := true;
                endif;
              endif;
            endfor;

            if invalid_found then
              updated[invalid_way].valid := true;
              updated[invalid_way].line := before[e].request.line;
              updated[invalid_way].version := 0;
              entry[e].way := invalid_way;
              next_pending_valid := true;
            elsif blocked | !victim_found | !eviction_free then
              entry[e].phase := QUEUED;
            else
              victim_line := seen[victim_way].line;
              for f : EntryIndex do
                if before[f].valid then
                  assert before[f].request.line != victim_line "victim line is held by a tracker entry";
                endif;
              endfor;
              assert !eviction_before.valid "eviction entry flag was stale";
              new_eviction := true;
              updated[victim_way].line := before[e].request.line;
              updated[victim_way].version := 0;
              entry[e].way := victim_way;
              next_pending_valid := true;
            endif;
          endif;

          if next_pending_valid then
            next_pending := updated;
            reference := updated;
          endif;
        endif;
      endif;
    endfor;
  endif;

  -- Read slot in even cycles
  if !odd_cycle then
    undefine read_data;
    undefine read_error;
    for e : EntryIndex do
      if before[e].valid & before[e].phase = ARBITRATED then
        entry[e].phase := READING;
        read_data := macro;
        read_error := macro_error;
      endif;
      if before[e].valid & before[e].phase = DECIDING then
        entry[e].phase := WAITING;
      endif;
    endfor;
  endif;

  -- Arbitrate for the next read slot
  if odd_cycle then
    chosen := false;
    for e : EntryIndex do
      if before[e].valid & before[e].phase = QUEUED & !chosen
         & (e = pick | !(before[pick].valid & before[pick].phase = QUEUED)) then
        entry[e].phase := ARBITRATED;
        chosen := true;
      endif;
    endfor;
  endif;

  -- Match stage
  for e : EntryIndex do
    taken[e] := false;
  endfor;
  if match_before.valid then
    chosen := false;
    for e : EntryIndex do
      if before[e].valid & !chosen then
        if before[e].request.line = match_before.request.line then
          append_list(entry[e].list, match_before.request);
          chosen := true;
        endif;
      endif;
    endfor;
    if !chosen & eviction_before.valid then
      if eviction_before.line = match_before.request.line then
        append_list(eviction.list, match_before.request);
        chosen := true;
      endif;
    endif;
    for e : EntryIndex do
      if !chosen & !before[e].valid then
        entry[e].valid := true;
        entry[e].request := match_before.request;
        entry[e].phase := QUEUED;
        undefine entry[e].way;
        entry[e].missed := false;
        clear_list(entry[e].list);
        taken[e] := true;
        chosen := true;
      endif;
    endfor;
    assert chosen "match stage found no free request entry";
  endif;

  -- Responses complete entries
  switch event
  case ENTRY_0_DONE:
    retire_entry(entry[0]);
  case ENTRY_1_DONE:
    retire_entry(entry[1]);
  case EVICTION_DRAINED:
    eviction.drained := true;
  endswitch;

  -- Retire the eviction entry or hand its list over
  if eviction_before.valid & eviction_before.drained then
    if eviction.list.count = 0 then
      clear_eviction();
    else
      chosen := false;
      for e : EntryIndex do
        if !chosen & !before[e].valid & !taken[e] then
          entry[e].valid := true;
          pop_list(eviction.list, entry[e].request);
          entry[e].list := eviction.list;
          entry[e].phase := QUEUED;
          undefine entry[e].way;
          entry[e].missed := false;
          chosen := true;
        endif;
      endfor;
      if chosen then
        clear_eviction();
      endif;
    endif;
  endif;

  -- Allocate the eviction entry at the end of the loop cycle
  if new_eviction then
    eviction.valid := true;
    eviction.line := victim_line;
    eviction.drained := false;
    clear_list(eviction.list);
  endif;

  -- Accept and arrive
  if accept & ingress.valid then
    match := ingress;
    clear_slot(ingress);
  else
    clear_slot(match);
  endif;
  if has_arrival then
    ingress.valid := true;
    ingress.request := arrival;
  endif;

  -- Register the busy-way mask and the free flag
  for w : Way do
    busy_way[w] := false;
  endfor;
  for e : EntryIndex do
    if before[e].valid & !isundefined(before[e].way) then
      busy_way[before[e].way] := true;
    endif;
  endfor;
  eviction_free := !eviction_before.valid;

  if odd_cycle then
    pending_valid := next_pending_valid;
    if next_pending_valid then
      pending := next_pending;
    else
      undefine pending;
    endif;
  endif;
  odd_cycle := !odd_cycle;
end;


-- Start state after the directory sweep

startstate "after sweep"
begin
  odd_cycle := false;
  for w : Way do
    clear_way(macro[w]);
    clear_way(reference[w]);
    busy_way[w] := false;
  endfor;
  macro_error := false;
  undefine read_data;
  undefine read_error;
  pending_valid := false;
  undefine pending;
  eviction_free := true;
  clear_slot(ingress);
  clear_slot(match);
  for e : EntryIndex do
    clear_entry(entry[e]);
  endfor;
  clear_eviction();
end;


-- Clock rules

function event_enabled(event : Event) : boolean;
begin
  switch event
  case NO_EVENT:
    return true;
  case ENTRY_0_DONE:
    return entry[0].valid & entry[0].phase = WAITING;
  case ENTRY_1_DONE:
    return entry[1].valid & entry[1].phase = WAITING;
  case EVICTION_DRAINED:
    return eviction.valid & !eviction.drained;
  endswitch;
  return false;
end;

function inject_enabled(inject : boolean) : boolean;
begin
  return !inject | (odd_cycle & pending_valid);
end;

function pick_enabled(pick : EntryIndex) : boolean;
begin
  return pick = 0
         | (odd_cycle & forall e : EntryIndex do entry[e].valid & entry[e].phase = QUEUED end);
end;

ruleset event : Event; inject : boolean; pick : EntryIndex do

  rule "clock, no arrival"
    event_enabled(event) & inject_enabled(inject) & pick_enabled(pick)
  ==>
  var none : Request;
  begin
    clock(false, none, event, inject, pick);
  end;

  ruleset line : Line; kind : RequestKind do
    rule "clock, request arrives"
      event_enabled(event) & inject_enabled(inject) & pick_enabled(pick)
      & (!ingress.valid | accept_allowed()) & request_count() < REQUEST_LIMIT
    ==>
    var arrival : Request;
    begin
      arrival.line := line;
      arrival.kind := kind;
      clock(true, arrival, event, inject, pick);
    end;
  endruleset;

endruleset;


-- Properties

invariant "line held by one entry"
  forall l : Line do
    (forall e : EntryIndex do !(entry[e].valid & entry[e].request.line = l) end)
    | ((forall e : EntryIndex do
          forall f : EntryIndex do
            e = f | !(entry[e].valid & entry[e].request.line = l
                      & entry[f].valid & entry[f].request.line = l)
          end
        end)
       & !(eviction.valid & eviction.line = l))
  end;

invariant "no line in the directory twice"
  !has_duplicate(reference);

liveness "every accepted request completes"
  tracker_empty();
