const
  SLICES: 2;
  EVENTS: 2;
  LANDING: 2;
  REPORT_ENTRIES: 2;
  QUEUE: 2;
  IN_FLIGHT: LANDING + QUEUE;

type
  slice_t: scalarset(SLICES);
  event_seq_t: 0..EVENTS;
  report_seq_t: 0..IN_FLIGHT;
  event_count_t: 0..EVENTS;
  landing_count_t: 0..LANDING;
  report_count_t: 0..REPORT_ENTRIES;
  queue_count_t: 0..QUEUE;

  event_fifo_t: record
    count: event_count_t;
    entry: array [0..EVENTS-1] of event_seq_t;
  end;

  report_fifo_t: record
    count: landing_count_t;
    entry: array [0..LANDING-1] of report_seq_t;
  end;

  tagged_t: record
    slice: slice_t;
    seq: report_seq_t;
  end;

  -- one slice and its two links
  link_t: record
    event_credits: event_count_t;
    event_next: event_seq_t;
    event_wire: event_fifo_t;
    event_queue: event_fifo_t;
    credit_wire: event_count_t;

    lookups: report_count_t;
    reports: report_count_t;
    report_next: report_seq_t;
    report_credits: landing_count_t;
    report_wire: report_fifo_t;
    landing: report_fifo_t;
    landing_credit_wire: landing_count_t;
  end;

var
  link: array [slice_t] of link_t;
  queue_count: queue_count_t;
  queue: array [0..QUEUE-1] of tagged_t;

procedure push_event(var fifo: event_fifo_t; seq: event_seq_t);
begin
  assert fifo.count < EVENTS "event arrives at a full buffer";
  fifo.entry[fifo.count] := seq;
  fifo.count := fifo.count + 1;
end;

function pop_event(var fifo: event_fifo_t): event_seq_t;
var
  head: event_seq_t;
begin
  head := fifo.entry[0];
  for i: 0..EVENTS-2 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
  return head;
end;

procedure push_report(var fifo: report_fifo_t; seq: report_seq_t);
begin
  assert fifo.count < LANDING "report arrives at a full buffer";
  fifo.entry[fifo.count] := seq;
  fifo.count := fifo.count + 1;
end;

function pop_report(var fifo: report_fifo_t): report_seq_t;
var
  head: report_seq_t;
begin
  head := fifo.entry[0];
  for i: 0..LANDING-2 do
    if i + 1 < fifo.count then
      fifo.entry[i] := fifo.entry[i + 1];
    end;
  end;
  fifo.count := fifo.count - 1;
  undefine fifo.entry[fifo.count];
  return head;
end;

-- messages are numbered from the next one expected, so equal histories give equal states
procedure renumber_events(var fifo: event_fifo_t);
begin
  for i: 0..EVENTS-1 do
    if i < fifo.count then
      fifo.entry[i] := fifo.entry[i] - 1;
    end;
  end;
end;

procedure renumber_reports(var fifo: report_fifo_t);
begin
  for i: 0..LANDING-1 do
    if i < fifo.count then
      fifo.entry[i] := fifo.entry[i] - 1;
    end;
  end;
end;

startstate "reset"
begin
  for s: slice_t do
    alias side: link[s] do
      side.event_credits := EVENTS;
      side.event_next := 0;
      undefine side.event_wire.entry;
      side.event_wire.count := 0;
      undefine side.event_queue.entry;
      side.event_queue.count := 0;
      side.credit_wire := 0;
      side.lookups := 0;
      side.reports := 0;
      side.report_next := 0;
      side.report_credits := LANDING;
      undefine side.report_wire.entry;
      side.report_wire.count := 0;
      undefine side.landing.entry;
      side.landing.count := 0;
      side.landing_credit_wire := 0;
    end;
  end;
  queue_count := 0;
  undefine queue;
end;

ruleset s: slice_t do
  alias side: link[s] do

  -- spine to slice
  rule "crossbar sends an event"
    side.event_credits > 0
  ==>
  begin
    side.event_credits := side.event_credits - 1;
    push_event(side.event_wire, side.event_next);
    side.event_next := side.event_next + 1;
  end;

  rule "event reaches the slice queue"
    side.event_wire.count > 0
  ==>
  var
    seq: event_seq_t;
  begin
    seq := pop_event(side.event_wire);
    push_event(side.event_queue, seq);
  end;

  -- issue needs a report buffer entry for every lookup in flight
  rule "slice issues an event"
    side.event_queue.count > 0 & side.lookups + side.reports < REPORT_ENTRIES
  ==>
  var
    seq: event_seq_t;
  begin
    seq := pop_event(side.event_queue);
    assert seq = 0 "event lost, repeated or out of order";
    renumber_events(side.event_queue);
    renumber_events(side.event_wire);
    side.event_next := side.event_next - 1;
    assert side.credit_wire < EVENTS "event credit beyond queue depth";
    side.credit_wire := side.credit_wire + 1;
    side.lookups := side.lookups + 1;
  end;

  rule "slice issues an evicting visit"
    side.lookups + side.reports < REPORT_ENTRIES
  ==>
  begin
    side.lookups := side.lookups + 1;
  end;

  rule "lookup ends with a report"
    side.lookups > 0
  ==>
  begin
    side.lookups := side.lookups - 1;
    side.reports := side.reports + 1;
  end;

  rule "lookup ends without a report"
    side.lookups > 0
  ==>
  begin
    side.lookups := side.lookups - 1;
  end;

  rule "event credit reaches the crossbar"
    side.credit_wire > 0
  ==>
  begin
    side.credit_wire := side.credit_wire - 1;
    assert side.event_credits < EVENTS "event credit counter overflows";
    side.event_credits := side.event_credits + 1;
  end;

  -- slice to spine
  rule "slice sends a report"
    side.reports > 0 & side.report_credits > 0
  ==>
  begin
    side.reports := side.reports - 1;
    side.report_credits := side.report_credits - 1;
    push_report(side.report_wire, side.report_next);
    side.report_next := side.report_next + 1;
  end;

  rule "report reaches the landing buffer"
    side.report_wire.count > 0
  ==>
  var
    seq: report_seq_t;
  begin
    seq := pop_report(side.report_wire);
    push_report(side.landing, seq);
  end;

  -- the merge is round robin, so any slice with a landed report may win
  rule "merge moves a report into the queue"
    side.landing.count > 0 & queue_count < QUEUE
  ==>
  begin
    queue[queue_count].slice := s;
    queue[queue_count].seq := pop_report(side.landing);
    queue_count := queue_count + 1;
    assert side.landing_credit_wire < LANDING "report credit beyond landing depth";
    side.landing_credit_wire := side.landing_credit_wire + 1;
  end;

  rule "report credit reaches the slice"
    side.landing_credit_wire > 0
  ==>
  begin
    side.landing_credit_wire := side.landing_credit_wire - 1;
    assert side.report_credits < LANDING "report credit counter overflows";
    side.report_credits := side.report_credits + 1;
  end;

  end;
end;

-- the output may hold back for any time, which fills the queue and stalls the slices
rule "report leaves the block"
  queue_count > 0
==>
begin
  alias head: queue[0] do
    assert head.seq = 0 "report lost, repeated or out of order";
    alias side: link[head.slice] do
      renumber_reports(side.report_wire);
      renumber_reports(side.landing);
      side.report_next := side.report_next - 1;
    end;
    for i: 0..QUEUE-1 do
      if i > 0 & i < queue_count & queue[i].slice = head.slice then
        queue[i].seq := queue[i].seq - 1;
      end;
    end;
  end;
  for i: 0..QUEUE-2 do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

invariant "event credits are conserved"
  forall s: slice_t do
    link[s].event_credits + link[s].event_wire.count + link[s].event_queue.count
      + link[s].credit_wire = EVENTS
  end;

invariant "report credits are conserved"
  forall s: slice_t do
    link[s].report_credits + link[s].report_wire.count + link[s].landing.count
      + link[s].landing_credit_wire = LANDING
  end;

invariant "report buffer never overruns"
  forall s: slice_t do
    link[s].lookups + link[s].reports <= REPORT_ENTRIES
  end;

liveness "links drain"
  queue_count = 0
  & forall s: slice_t do
      link[s].event_credits = EVENTS & link[s].report_credits = LANDING
      & link[s].lookups = 0 & link[s].reports = 0
    end;
