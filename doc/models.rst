Models
======

Three models stand beside the RTL. The reference model in ``model/`` gives
the outcome of every event, visit, flush and register access at transaction
level. The testbench may not call out of SystemVerilog, so its scoreboard
is written from the same chapter and the model serves as the reference for
its expected outcomes and for the figures of the specification. Two Murphi models in
``formal/`` check the protocols that the slice and the spine share: the credit
links between them, and the slice pipeline that reads table state in one
stage and writes it two stages later. ``make model`` generates, compiles and
runs both Murphi models with rumur in ``build/model/``, and ``make
model-test`` runs the reference model's own tests. Neither runs in CI.

Reference model
---------------

``model/dta_model.py`` is plain Python 3.11 with no packages beyond the
standard library. It follows the chapter Interface: CRC-16 steering, the
5-way 256-set tables (``WAYS`` is a constructor argument, 5 by default),
hits, fills,
capacity evictions, count-full restarts, aging visits with age saturation,
flush, report formation with ``seq`` per slice, the statistics counters, the
register map and the token bucket.

The model has no cycle timing. The testbench moves time with ``advance``,
so that ticks and the report ``time`` field follow the cycle count it passes.
Events take effect in the order they are given, which the testbench must
choose to match the order in which they reach each slice. Aging visits take
place only when ``visit`` is called, since the idle slots that carry them
depend on cycle timing. A flush completes within the register write, so
``STATUS.flush_busy`` and ``FLUSH[0]`` read 0 and the report count in
``STATUS`` is the number of reports the model holds. ``STALLS`` counts what
the testbench passes to ``stall``. A visit that finds the report path full
is modelled by ``report_room=False``.

Two choices go beyond the interface text. A visit chooses its aging victim
from the ages it read, before saturation rewrites them, and so does a miss.
A count-full restart keeps the entry's key word, so ``port``, ``queue`` and
``reason`` stay those of the event that created the entry.

``model/test_dta_model.py`` holds directed cases of the model's own: the
CRC against its check value and against the standard library's CRC-CCITT,
a byte count-full restart, a capacity tie and an age victim, a miss and a
hit directly behind a fill, an aging visit that saturates and then evicts,
flush order, the report layout, and the register reset values, clamps and
clear.

Credit link model
-----------------

``formal/credit_links.m`` contains the messages between the spine and the
slices. For each slice the crossbar sends events against its event credits,
the events travel to the slice's event queue, an issue pops the queue and
returns an event credit, and a lookup or an evicting visit holds a report
buffer entry from issue until it ends with or without a report. The slice
sends reports against its report credits to the landing buffer in the spine,
the merge moves them into the shared report queue and returns a report
credit, and the output takes them in any order of time. Every transport
delay is a FIFO channel with no bound on its delay, so the model covers
every depth of transport stages. A message that arrives where no entry is
free is an error, and so is a credit that would lift a counter past its
depth.

.. list-table:: Credit link model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - slices
     - 2, sharing the report queue
     - 4
   * - event queue and event credits
     - 2
     - 10
   * - landing buffer and report credits
     - 2
     - 4
   * - slice report buffer
     - 2
     - 4
   * - report queue
     - 2
     - 64

Messages are numbered from the next one expected, and the slices form a
scalarset, so equal histories give one state. The properties are:

* Event and report credits are conserved: counter, channel, buffer and the
  credits on their way back always add up to the depth.
* No buffer overflows and no counter passes its depth.
* Events reach issue and reports reach the output exactly once and in the
  order sent, for each slice.
* Lookups and reports in the slice never take more than its report buffer.
* No state is stuck, and from every state the links can drain to their reset
  state. The output may hold back for any time, which fills the report queue,
  the landing buffers and the slice report buffers and stops issue, and the
  drain property shows that each such stall ends once the output moves.

The model explores 1,260,300 states in about 20 seconds on 4 threads,
liveness included, and finds no error. It says nothing about throughput, since the
delays have no length. The credit count needed to cover the round trip is
derived in the specification. Resets of either side are left out, as are the
pacer (folded into the output's freedom to wait), the arbitration among the
four inputs of one slice, and the content of events and reports.

Slice pipeline model
--------------------

``formal/slice_pipeline.m`` steps the slice cycle by cycle through issue (I),
read (R), update (U), the write register (W) and the completed-write stage
(C), with the key write slot of a fill and the report buffer. Each way has
its own state macro and key macro. A read that the state macro samples on
the edge that writes the same word returns undefined data, and the model
fails on any use of undefined data, so every such read must be covered by
forwarding.

The design in the model has only the stalls and bypasses that the
specification states:

* R brings each way's word up to date from C, then W, and then from the
  registered decision of the op in U (which way it hits, fills or evicts, and
  the last-seen times it writes), whose counts are not ready yet.
* U takes the word from W when the op ahead of it wrote the same way and set.
  This is the one-cycle loop.
* A fill's key word is forwarded from the op in U, the youngest fill in
  flight, both for key matching, where it masks the way's old key, and for
  the key word of a report that evicts the way.
* The key write of a fill takes the issue slot two cycles after the miss.
* Every lookup and every visit that may evict reserves a report buffer entry
  at issue. A visit without a free entry only rewrites ages.
* Issue priority is the key write slot, then flush visits, then forced aging
  visits, then events, and an aging visit fills every slot left over. A flush
  visit that waits for a report entry yields to a forced visit.
* A hit that would pass the packet limit reports the entry and restarts it.

A reference table beside the pipeline applies each op when it reaches U, in
issue order, with the op's own tick. In U the model compares the pipeline's
decision (action, way, replacement and saturated ways), every way's
forwarded state word and the key word of the way it reports with the
reference. The properties are:

* No key is held in two ways of a set.
* Every event is counted exactly once: events applied less packets reported
  equals the packets in the table, for each flow.
* The state macros, overlaid with the pending writes, and the key macros hold
  the reference table in every cycle.
* Ages never wrap: every entry's 12-bit age, scaled down, equals its true age.
* Every reservation belongs to a lookup in flight, so no report entry leaks.
* Issue never overruns the report buffer, and no key write meets a lookup on
  the single-port key macro.

.. list-table:: Slice pipeline model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - sets and ways
     - 2 and 2
     - 256 and 4
   * - flows
     - 3 in set 0 (a scalarset), 1 in set 1
     - any
   * - packet count
     - 0 to 2
     - 20 bits
   * - ticks in a stamp, saturation, age limit
     - 4, 2, 1
     - 4,096, 2,048, up to 2,047
   * - forced visits
     - every set once per tick
     - every set once per 1,024 ticks
   * - report buffer
     - 3 entries
     - 4 entries

Time is kept relative to the current tick, so a tick moves every stamp back
by one and the tick itself is not part of the state. Ticks are long compared
with the pipeline, so the model lets a tick pass only when every forced
visit has been issued and completed, except while a flush visit waits for a
report entry, which can last any time. The aging enable is chosen at reset
and not changed. The model explores 2,307,858 states in about 210 seconds
on 4 threads and finds no error.

It leaves out the byte count (whose count-full case follows the same path as
the packet count), the port, queue and reason (the key word is one value),
the initialization sweep, ``CTRL.enable`` and configuration changes, the
event queue and its credits, the cause, ``time`` and ``seq`` fields (each
report is checked by its key word and counts when it is formed, and the
buffer holds only a count), and the address stage that would be added if the
issue path misses timing. Deadlock is covered by the reservation invariant
and by the fact that no stage of the pipeline stalls. Rumur's liveness pass
was too slow at this size to run within five minutes.

Findings
--------

One counterexample changed the design. A flush started while set 0 held a
valid entry and the report buffer held reports that the output did not take.
The flush visit of the set waited for a free entry, and since flush visits
came ahead of forced aging visits, no visit reached the entry. After 4 ticks
(4,096 ticks in the design) its age wrapped. The entry is flushed once the
report path moves, but its report would carry a last-seen time from which
the receiver reads a wrong age. A forced visit therefore takes the issue
slot while a flush visit waits for a report entry, and it only rewrites
ages, since no entry is free. A flush that proceeds is not affected.

The model also had to state what the specification leaves to the
implementation:

* The op in U must expose its decision to R in the same cycle, because its
  counts arrive in W only one cycle later. A hit, fill or count-full restart
  makes the way valid with the op's tick, an eviction makes it invalid, and a
  saturated way takes the op's tick less the saturation age.
* Each op carries the tick of its issue cycle, and uses it for its ages and
  for the last-seen time it writes, so an op's decisions and its written
  state agree when a tick passes between R and U.
* A lookup issued three cycles after a write of the same word reads on the
  write edge. The completed-write stage covers exactly this case, and no
  lookup needs a write older than that.
* Only the op directly ahead can hold a fill whose key has not landed, since
  the key write takes the next issue slot. Key forwarding therefore needs one
  source.
* A report's ``last_seen`` is the saturated value when a visit rewrote it,
  not always the tick of the flow's last event.

With any one bypass or stall taken out, the pipeline model fails within a few
hundred states. These runs are not kept, but each case must be a testbench
test.

.. list-table:: Counterexamples and the testbench tests that cover them
   :header-rows: 1

   * - Removed
     - Failing case
     - Testbench test
   * - completed-write stage
     - a miss fills way 0 of a set, and the lookup issued three cycles later
       to the same set reads undefined state on the write edge
     - events of one flow in cycles *t* and *t* + 3 with other sets'
       events between, and a miss followed three cycles later by the same
       flow, with exact counts
   * - decision of the op in U
     - a miss fills way 0, and the flush visit issued right behind it finds
       the set empty
     - a flush written so that its first visit of a set directly follows a
       miss to that set, with the new entry reported once
   * - fill key forwarding
     - a miss fills way 0, and the visit or miss right behind it that evicts
       way 0 reports the old key word
     - four flows seen at one tick fill a set, a fifth and a sixth new flow
       follow back to back, and the second report carries the fifth flow's
       whole key word with packets 1
   * - write register forwarding in U
     - two back-to-back hits to one way count once
     - back-to-back events of one flow on one input and on two inputs, with
       exact counts and one cycle per hit
   * - reservation at issue
     - a capacity report and a count-full report meet a full report buffer
     - ``rpt_ready`` held low until the event inputs stop, with misses on a
       full set, then released, with no report lost and ``seq`` continuous
   * - forced visit during a waiting flush
     - the case under Findings
     - a flush at ``tick_shift`` = 6 with ``rpt_ready`` low for more than
       3,072 ticks, then released, with every flush report's age between
       2,048 and 3,072 ticks
