const
  SETS: 2;
  WAYS: 2;
  KEYS: 3;
  PACKET_MAX: 2;
  TICKS: 4;
  SATURATION: 2;
  AGE_LIMIT: 1;
  REPORT_ENTRIES: 3;
  PACING: 2;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: scalarset(KEYS);
  count_t: 0..PACKET_MAX;
  tick_t: 0..TICKS-1;
  age_t: 0..TICKS;
  slot_t: 0..REPORT_ENTRIES;
  due_t: 0..PACING;
  kind_t: enum { EVENT, VISIT, FLUSH };
  action_t: enum { NOTHING, HIT, FILL, EVICT };

  word_t: record
    packets: count_t;
    seen: tick_t;
  end;

  -- the keys share set 0, and one more flow (remote) is alone in set 1
  keyword_t: record
    remote: boolean;
    key: key_t;
  end;

  view_t: record
    valid: boolean;
    seen: tick_t;
    word: keyword_t;
  end;

  set_view_t: array [way_t] of view_t;
  flags_t: array [way_t] of boolean;
  lanes_t: array [way_t] of word_t;

  decision_t: record
    action: action_t;
    way: way_t;
    replace: boolean;
    saturate: flags_t;
  end;

  lookup_t: record
    busy: boolean;
    kind: kind_t;
    set: set_t;
    event: keyword_t;
    tick: tick_t;
    reserved: boolean;
  end;

  update_t: record
    busy: boolean;
    kind: kind_t;
    set: set_t;
    event: keyword_t;
    tick: tick_t;
    reserved: boolean;
    decision: decision_t;
    word: lanes_t;
    victim: keyword_t;
  end;

  write_t: record
    busy: boolean;
    set: set_t;
    word: word_t;
  end;

  keywrite_t: record
    busy: boolean;
    set: set_t;
    way: way_t;
    word: keyword_t;
  end;

var
  state: array [set_t] of array [way_t] of word_t;
  keys: array [set_t] of array [way_t] of keyword_t;
  edge: array [way_t] of write_t;

  lookup: lookup_t;
  update: update_t;
  writing: array [way_t] of write_t;
  done: array [way_t] of write_t;
  keywrite: keywrite_t;

  reports: slot_t;
  reserved: slot_t;

  visit_due: due_t;
  visit_set: set_t;
  flushing: boolean;
  flush_set: set_t;
  flush_pass: way_t;
  aging: boolean;

  ref_state: array [set_t] of array [way_t] of word_t;
  ref_keys: array [set_t] of array [way_t] of keyword_t;
  ref_age: array [set_t] of array [way_t] of age_t;
  outstanding: array [key_t] of count_t;
  outstanding_remote: count_t;

function set_of(word: keyword_t): set_t;
begin
  if word.remote then
    return 1;
  end;
  return 0;
end;

function same_flow(a: keyword_t; b: keyword_t): boolean;
begin
  if a.remote | b.remote then
    return a.remote = b.remote;
  end;
  return a.key = b.key;
end;

function age(now: tick_t; seen: tick_t): tick_t;
begin
  return (now + TICKS - seen) % TICKS;
end;

function stamp(now: tick_t; back: tick_t): tick_t;
begin
  return (now + TICKS - back) % TICKS;
end;

-- decision rules shared by the pipeline and the reference
function decide(view: set_view_t; kind: kind_t; event: keyword_t; now: tick_t;
                reserved: boolean; aging: boolean): decision_t;
var
  choice: decision_t;
  found: boolean;
  oldest: age_t;
begin
  choice.action := NOTHING;
  undefine choice.way;
  choice.replace := false;
  for w: way_t do
    choice.saturate[w] := false;
  end;

  switch kind
  case EVENT:
    for w: way_t do
      if view[w].valid then
        if same_flow(view[w].word, event) then
          assert choice.action = NOTHING "key held in two ways of a set";
          choice.action := HIT;
          choice.way := w;
        end;
      end;
    end;
    if choice.action = NOTHING then
      choice.action := FILL;
      found := false;
      for w: way_t do
        if !found & !view[w].valid then
          choice.way := w;
          found := true;
        end;
      end;
      if !found then
        choice.replace := true;
        choice.way := 0;
        oldest := age(now, view[0].seen);
        for w: way_t do
          if age(now, view[w].seen) > oldest then
            oldest := age(now, view[w].seen);
            choice.way := w;
          end;
        end;
      end;
    end;

  case VISIT:
    for w: way_t do
      if view[w].valid then
        if age(now, view[w].seen) > SATURATION then
          choice.saturate[w] := true;
        end;
      end;
    end;
    if aging & reserved then
      oldest := AGE_LIMIT;
      for w: way_t do
        if view[w].valid then
          if age(now, view[w].seen) > oldest then
            oldest := age(now, view[w].seen);
            choice.action := EVICT;
            choice.way := w;
          end;
        end;
      end;
    end;

  case FLUSH:
    if reserved then
      found := false;
      for w: way_t do
        if !found & view[w].valid then
          choice.action := EVICT;
          choice.way := w;
          found := true;
        end;
      end;
    end;
  end;

  return choice;
end;

function writes(u: update_t; w: way_t): boolean;
begin
  if u.decision.action != NOTHING & u.decision.way = w then
    return true;
  end;
  return u.decision.saturate[w];
end;

function packets_of(remote: boolean; key: key_t): 0..WAYS*PACKET_MAX;
var
  total: 0..WAYS*PACKET_MAX;
begin
  total := 0;
  for s: set_t do
    for w: way_t do
      if ref_state[s][w].packets != 0 then
        if ref_keys[s][w].remote = remote then
          if remote then
            total := total + ref_state[s][w].packets;
          elsif ref_keys[s][w].key = key then
            total := total + ref_state[s][w].packets;
          end;
        end;
      end;
    end;
  end;
  return total;
end;

function remote_packets(): 0..WAYS*PACKET_MAX;
var
  key: key_t;
begin
  undefine key;
  return packets_of(true, key);
end;

-- time is kept relative to the current tick: a tick moves every stamp back by one
procedure shift(var stamp: tick_t);
begin
  if !isundefined(stamp) then
    stamp := (stamp + TICKS - 1) % TICKS;
  end;
end;

procedure clear_lookup();
begin
  undefine lookup;
  lookup.busy := false;
end;

procedure clear_update();
begin
  undefine update;
  update.busy := false;
end;

procedure clear_keywrite();
begin
  undefine keywrite;
  keywrite.busy := false;
end;

procedure clear_write(var lane: write_t);
begin
  undefine lane;
  lane.busy := false;
end;

ruleset enabled: boolean do
startstate "reset"
begin
  for s: set_t do
    for w: way_t do
      state[s][w].packets := 0;
      undefine state[s][w].seen;
      undefine keys[s][w];
      ref_state[s][w].packets := 0;
      undefine ref_state[s][w].seen;
      undefine ref_keys[s][w];
      undefine ref_age[s][w];
    end;
  end;
  for w: way_t do
    clear_write(edge[w]);
    clear_write(writing[w]);
    clear_write(done[w]);
  end;
  clear_lookup();
  clear_update();
  clear_keywrite();
  reports := 0;
  reserved := 0;
  visit_due := 0;
  visit_set := 0;
  flushing := false;
  undefine flush_set;
  undefine flush_pass;
  aging := enabled;
  for k: key_t do
    outstanding[k] := 0;
  end;
  outstanding_remote := 0;
end;
end;


-- a tick needs every forced visit issued and the visit in R finished, or a flush that holds issue
function may_advance(): boolean;
begin
  return (visit_due = 0 | flushing) & !(lookup.busy & lookup.kind = VISIT);
end;

procedure step(offered: boolean; offer: keyword_t; advance: boolean; drain: boolean;
               start_flush: boolean);
var
  s: set_t;
  word: word_t;
  view: set_view_t;
  captured: lanes_t;
  decision: decision_t;
  next_update: update_t;
  next_keywrite: keywrite_t;
  lanes: lanes_t;
  result: lanes_t;
  written: flags_t;
  next_writing: array [way_t] of write_t;
  ref_view: set_view_t;
  ref_decision: decision_t;
  made: boolean;
  report_word: keyword_t;
  report_state: word_t;
  next_lookup: lookup_t;
  free: slot_t;
  flush_blocked: boolean;
  next_reports: slot_t;
  next_reserved: slot_t;
  visiting: boolean;
begin
  -- stage R
  undefine next_update;
  next_update.busy := false;
  undefine next_keywrite;
  next_keywrite.busy := false;

  if lookup.busy then
    s := lookup.set;
    for w: way_t do
      -- a read on the edge that writes the same word returns no defined data
      word := state[s][w];
      if edge[w].busy & edge[w].set = s then
        undefine word;
      end;

      -- completed write, then write register
      if done[w].busy & done[w].set = s then
        word := done[w].word;
      end;
      if writing[w].busy & writing[w].set = s then
        word := writing[w].word;
      end;
      captured[w] := word;

      -- the op in U has its decision registered but not its counts
      if update.busy & update.set = s & writes(update, w) then
        if update.decision.action = EVICT & update.decision.way = w then
          view[w].valid := false;
          undefine view[w].seen;
          undefine view[w].word;
        elsif update.decision.action != NOTHING & update.decision.way = w then
          view[w].valid := true;
          view[w].seen := update.tick;
          if update.decision.action = FILL then
            view[w].word := update.event;
          else
            view[w].word := keys[s][w];
          end;
        else
          view[w].valid := true;
          view[w].seen := stamp(update.tick, SATURATION);
          view[w].word := keys[s][w];
        end;
      else
        view[w].valid := word.packets != 0;
        if view[w].valid then
          view[w].seen := word.seen;
          view[w].word := keys[s][w];
        else
          undefine view[w].seen;
          undefine view[w].word;
        end;
      end;
    end;

    decision := decide(view, lookup.kind, lookup.event, lookup.tick, lookup.reserved, aging);

    next_update.busy := true;
    next_update.kind := lookup.kind;
    next_update.set := s;
    next_update.event := lookup.event;
    next_update.tick := lookup.tick;
    next_update.reserved := lookup.reserved;
    next_update.decision := decision;
    next_update.word := captured;
    if decision.action != NOTHING then
      next_update.victim := view[decision.way].word;
    end;

    -- key write of a fill
    if decision.action = FILL then
      next_keywrite.busy := true;
      next_keywrite.set := s;
      next_keywrite.way := decision.way;
      next_keywrite.word := lookup.event;
    end;
  end;

  -- stage U
  made := false;
  for w: way_t do
    written[w] := false;
    clear_write(next_writing[w]);
  end;

  if update.busy then
    s := update.set;
    for w: way_t do
      if writing[w].busy & writing[w].set = s then
        lanes[w] := writing[w].word;
      else
        lanes[w] := update.word[w];
      end;
    end;

    -- reference view of the same set
    for w: way_t do
      ref_view[w].valid := ref_state[s][w].packets != 0;
      if ref_view[w].valid then
        ref_view[w].seen := ref_state[s][w].seen;
        ref_view[w].word := ref_keys[s][w];
      else
        undefine ref_view[w].seen;
        undefine ref_view[w].word;
      end;
    end;
    ref_decision := decide(ref_view, update.kind, update.event, update.tick, update.reserved, aging);

    -- pipeline against reference
    assert ref_decision.action = update.decision.action "action differs from the reference";
    if ref_decision.action != NOTHING then
      assert ref_decision.way = update.decision.way "way differs from the reference";
    end;
    assert ref_decision.replace = update.decision.replace "replacement differs from the reference";
    for w: way_t do
      assert ref_decision.saturate[w] = update.decision.saturate[w] "saturation differs from the reference";
      assert (lanes[w].packets != 0) = ref_view[w].valid "valid differs from the reference";
      if ref_view[w].valid then
        assert lanes[w].packets = ref_state[s][w].packets "count differs from the reference";
        assert lanes[w].seen = ref_state[s][w].seen "last seen differs from the reference";
      end;
    end;
    if update.decision.action = HIT | update.decision.action = EVICT | update.decision.replace then
      assert same_flow(update.victim, ref_keys[s][update.decision.way]) "key word differs from the reference";
    end;

    -- lanes
    for w: way_t do
      result[w] := lanes[w];
      if update.decision.saturate[w] then
        result[w].seen := stamp(update.tick, SATURATION);
        written[w] := true;
      end;
    end;
    switch update.decision.action
    case HIT:
      alias h: update.decision.way do
        if lanes[h].packets = PACKET_MAX then
          made := true;
          report_word := update.victim;
          report_state := lanes[h];
          result[h].packets := 1;
        else
          result[h].packets := lanes[h].packets + 1;
        end;
        result[h].seen := update.tick;
        written[h] := true;
      end;
    case FILL:
      alias f: update.decision.way do
        if update.decision.replace then
          made := true;
          report_word := update.victim;
          report_state := lanes[f];
        end;
        result[f].packets := 1;
        result[f].seen := update.tick;
        written[f] := true;
      end;
    case EVICT:
      alias e: update.decision.way do
        made := true;
        report_word := update.victim;
        report_state := lanes[e];
        result[e].packets := 0;
        undefine result[e].seen;
        written[e] := true;
      end;
    end;

    if made then
      assert update.reserved "report without a reserved entry";
      if report_word.remote then
        outstanding_remote := outstanding_remote - report_state.packets;
      else
        outstanding[report_word.key] := outstanding[report_word.key] - report_state.packets;
      end;
    end;
    if update.kind = EVENT then
      if update.event.remote then
        outstanding_remote := outstanding_remote + 1;
      else
        outstanding[update.event.key] := outstanding[update.event.key] + 1;
      end;
    end;

    -- write registers and reference
    for w: way_t do
      if written[w] then
        next_writing[w].busy := true;
        next_writing[w].set := s;
        next_writing[w].word := result[w];
        ref_state[s][w] := result[w];
        if result[w].packets != 0 then
          ref_age[s][w] := age(0, result[w].seen);
        else
          undefine ref_age[s][w];
          undefine ref_keys[s][w];
        end;
      end;
    end;
    if update.decision.action = FILL then
      ref_keys[s][update.decision.way] := update.event;
    end;
  end;

  -- stage I
  free := REPORT_ENTRIES - reports - reserved;
  flush_blocked := false;
  undefine next_lookup;
  next_lookup.busy := false;

  if keywrite.busy then
  elsif flushing & (free > 0 | visit_due = 0) then
    if free > 0 then
      next_lookup.busy := true;
      next_lookup.kind := FLUSH;
      next_lookup.set := flush_set;
      next_lookup.reserved := true;
      if flush_pass = WAYS - 1 then
        if flush_set = SETS - 1 then
          flushing := false;
          undefine flush_set;
          undefine flush_pass;
        else
          flush_set := flush_set + 1;
          flush_pass := 0;
        end;
      else
        flush_pass := flush_pass + 1;
      end;
    else
      flush_blocked := true;
    end;
  elsif offered & free > 0 & visit_due = 0 & !flushing then
    next_lookup.busy := true;
    next_lookup.kind := EVENT;
    next_lookup.set := set_of(offer);
    next_lookup.event := offer;
    next_lookup.reserved := true;
  else
    next_lookup.busy := true;
    next_lookup.kind := VISIT;
    next_lookup.set := visit_set;
    next_lookup.reserved := aging & free > 0;
    visit_set := (visit_set + 1) % SETS;
    if visit_due > 0 then
      visit_due := visit_due - 1;
    end;
  end;
  if next_lookup.busy then
    next_lookup.tick := 0;
  end;

  -- report buffer
  next_reports := reports;
  if drain then
    next_reports := next_reports - 1;
  end;
  if made then
    next_reports := next_reports + 1;
  end;
  next_reserved := reserved;
  if update.busy & update.reserved then
    next_reserved := next_reserved - 1;
  end;
  if next_lookup.busy & next_lookup.reserved then
    next_reserved := next_reserved + 1;
  end;
  assert next_reports + next_reserved <= REPORT_ENTRIES "report buffer overrun";
  reports := next_reports;
  reserved := next_reserved;

  -- state macros write on this edge
  for w: way_t do
    if writing[w].busy then
      state[writing[w].set][w] := writing[w].word;
      if writing[w].word.packets = 0 then
        undefine keys[writing[w].set][w];
      end;
    end;
    edge[w] := writing[w];
    undefine edge[w].word;
    done[w] := writing[w];
    writing[w] := next_writing[w];
  end;

  -- key macro writes in its own slot
  if keywrite.busy then
    assert !next_lookup.busy "key write and lookup in one cycle";
    keys[keywrite.set][keywrite.way] := keywrite.word;
  end;
  keywrite := next_keywrite;
  update := next_update;
  lookup := next_lookup;

  if start_flush then
    flushing := true;
    flush_set := 0;
    flush_pass := 0;
  end;

  -- ticks are long, so a forced visit completes before the next tick unless a flush holds issue
  visiting := (lookup.busy & lookup.kind = VISIT) | (update.busy & update.kind = VISIT);
  if advance & !visiting & (visit_due = 0 | flush_blocked) then
    visit_due := PACING;
    for t: set_t do
      for w: way_t do
        shift(state[t][w].seen);
        shift(ref_state[t][w].seen);
        if ref_state[t][w].packets != 0 then
          if ref_age[t][w] < TICKS then
            ref_age[t][w] := ref_age[t][w] + 1;
          end;
        end;
      end;
    end;
    for w: way_t do
      shift(writing[w].word.seen);
      shift(done[w].word.seen);
      shift(update.word[w].seen);
    end;
    shift(lookup.tick);
    shift(update.tick);
  end;
end;

ruleset k: key_t; advance: boolean; drain: boolean; start_flush: boolean do
rule "cycle with an event to set 0"
  !(drain & reports = 0) & !(start_flush & flushing) & !(advance & !may_advance())
==>
var
  offer: keyword_t;
begin
  offer.remote := false;
  offer.key := k;
  step(true, offer, advance, drain, start_flush);
end;
end;

ruleset remote: boolean; advance: boolean; drain: boolean; start_flush: boolean do
rule "cycle with an event to set 1 or none"
  !(drain & reports = 0) & !(start_flush & flushing) & !(advance & !may_advance())
==>
var
  offer: keyword_t;
begin
  undefine offer;
  if remote then
    offer.remote := true;
  end;
  step(remote, offer, advance, drain, start_flush);
end;
end;

invariant "no key in two ways of a set"
  forall s: set_t do
    forall w: way_t do
      forall v: way_t do
        w >= v
        | ref_state[s][w].packets = 0
        | ref_state[s][v].packets = 0
        | !same_flow(ref_keys[s][w], ref_keys[s][v])
      end
    end
  end;

invariant "every event counted once"
  outstanding_remote = remote_packets()
  & forall k: key_t do
      outstanding[k] = packets_of(false, k)
    end;

invariant "macros and pending writes hold the reference"
  forall s: set_t do
    forall w: way_t do
      (writing[w].busy & writing[w].set = s
        & writing[w].word.packets = ref_state[s][w].packets
        & (ref_state[s][w].packets = 0 | writing[w].word.seen = ref_state[s][w].seen))
      | (!(writing[w].busy & writing[w].set = s)
        & state[s][w].packets = ref_state[s][w].packets
        & (ref_state[s][w].packets = 0 | state[s][w].seen = ref_state[s][w].seen))
    end
  end;

invariant "key macros hold the reference"
  forall s: set_t do
    forall w: way_t do
      ref_state[s][w].packets = 0
      | same_flow(keys[s][w], ref_keys[s][w])
    end
  end;

invariant "ages never wrap"
  forall s: set_t do
    forall w: way_t do
      ref_state[s][w].packets = 0
      | (ref_age[s][w] < TICKS & age(0, ref_state[s][w].seen) = ref_age[s][w])
    end
  end;

invariant "every reservation belongs to a lookup in flight"
  reserved = ((lookup.busy & lookup.reserved) ? 1 : 0) + ((update.busy & update.reserved) ? 1 : 0);
