Testbench
=========

The self-checking top-level testbench drives ``dta`` at its ports alone, as
the chapter Interface gives them, and judges every output against that
chapter. It is written in SystemVerilog as the module ``dta_tb``
(``tb/dta_tb.sv``) and the package ``dta_tb_pkg`` (``tb/dta_tb_pkg.sv``),
which holds the CRC, the key construction and a table model. The design
stands once, as ``dut``. The bench overrides no parameter, reads no signal
inside ``dut``, and writes no file. The same bench serves the sign-off
checks of ``dta_slice``, where the slice's RTL stands inside the top as
``u_slice0``.

Building and running
--------------------

``make bench-build`` compiles the bench and the RTL with Verilator
(``--binary --timing``) into ``build/tb/obj/dta_tb``, which takes about two
minutes. ``make bench`` runs the thirteen lines of ``tb/runs.txt`` one after
the other, adds ``+period_ns`` last on each line (0.909 ns unless
``BENCH_PERIOD_NS`` is set), writes each run's log to
``build/tb/NAME.log`` and prints one line per run with its time. A run
passes when it exits normally, prints no ``BENCH FAIL`` and no simulator
error, and its last line is ``BENCH PASS``. A line with a word that is not
a plusarg fails without a run, since the bench given no ``+test`` runs
``test=workload`` and the line would pass under another name; this was
seen to fail on a list holding ``test=pace_reset`` and ``+test=regs extra``
(run record Release 1.2). Every run has a watchdog on the
core cycle count, and every wait for the design has its own limit, so a
hang fails the run. Adding ``+verbose`` prints each report and the ready
changes during reset.

The sign-off command runs the first twelve lines, which the design
description lists for it, and not ``test=packet_full``. The command takes
twelve runs at most and allows them 40 s together, and its mutation check
repeats them for every mutant, so the run that needs a million events is run
only by ``make bench``, which the test command runs as its step ``bench``.

The register clock runs at 10 ns from a phase set by ``+seed``, so its edges
fall at varying points of the core cycle. The three reset runs also start
every register and memory from random values
(``+verilator+rand+reset+2``).

Checks in every run
-------------------

A scoreboard follows every transfer at the ports and checks, in every run:

* every flow's packets and bytes against the sum of its reports, so that
  each event is counted exactly once, and the key word of every report of
  a flow whose events all carry one key word,
* the slice and set of each report against the CRC of its key, its way
  below 5, its cause against those possible in the run, no zero packet
  count, and ``seq`` in order from 0 in each slice,
* the report ``time`` never falling within a slice and never ahead of the
  cycles since reset,
* the age of each report (Interface, Time) at 3,072 ticks or less, and
  above ``AGE_LIMIT`` for an aging report, except after a change of
  ``TICK_SHIFT``,
* ``rpt_valid`` and ``rpt_data`` held until the transfer, and no unknown
  bit on a transfer,
* ``evN_ready`` and ``rpt_valid`` low in core reset and during the
  initialization sweep, ``evN_ready`` high within 160 cycles of the release,
  and no unknown value on either after reset,
* the four-phase register handshake, with no acknowledge without a request
  or in register reset, read data stable while ``reg_ack`` is high, and
  every access acknowledged,
* the statistics registers, read once the block is idle, against the
  bench's own counts of transfers, stalls, reports and causes.

Where each slice is fed by one input, the order of its events is known and
the package's table model gives the exact outcome of each event, so every
report is compared field by field with the model's. These runs set
``TICK_SHIFT`` to 20, so that the tick stays 0 and the model needs no time.
``test=packet_full`` runs past 2^20 cycles instead, with ``TICK_SHIFT`` at
12, and gives the model the tick of each event.

Runs that know when each slice takes its events (``test=aging`` and the
runs with the model) also check the exact ``last_seen`` of every report. The tick of an event is taken from the
cycle of its transfer, within 8 cycles before and 40 after it, so an event
placed away from a tick boundary has one tick. A report whose entry is at
most 2,048 ticks old must carry that tick. An older entry must carry the
tick of a visit less 2,048, for a visit that came after the age passed
2,048 and at most 1,024 ticks before the report (Interface, Aging). A
count-full report carries the tick of the event before the one that
restarted the entry.

Runs
----

The times are those of one ``make bench`` on a lightly loaded machine, with
the runs one after the other, 10.8 s in all for the first twelve. On a busy
machine the twelve runs have taken up to 14 s. ``test=packet_full`` took
17.1 s in a later ``make bench`` pinned to one core, in which the other twelve
took 9.6 s.

.. list-table::
   :header-rows: 1
   :widths: 22 62 16

   * - Run
     - Stimulus and what it checks
     - Time (s)
   * - ``test=workload``
     - Four saturated inputs with uniform keys, 2,048 resident flows and one
       event in ten of a new flow. At least 2.2 events per cycle over 4,000
       cycles, then a flush with every flow accounted for. It is the run
       whose activity gives power at sign-off.
     - 0.3
   * - ``test=lone_input``
     - One input without contention, with hits over all slices, hits to one
       slice and new flows. One event per cycle with no stall,
       ``ev3_ready`` independent of ``ev3_valid`` within a cycle, one
       capacity report per slice with equal time offsets, and the model.
     - 0.2
   * - ``test=same_set``
     - Five patterns of back-to-back events in one set: new flows and their
       next events, resident flows, two new flows in a row, hits around the
       way just filled, and a flow replaced while its hit is in flight. The
       issue cycles of each pattern, read from the time fields of marker
       reports, and the model. One new flow on two inputs in one cycle is
       reported once.
     - 0.2
   * - ``test=count_full``
     - One flow driven to exactly 2^32 - 1 bytes and past it, and a second
       one in another slice. One count-full report each, no stall, and the
       model.
     - 0.5
   * - ``test=packet_full``
     - ``TICK_SHIFT`` = 12 and one flow of hits on each of inputs 0 to 2,
       each in its own slice, with no event taken from 40 cycles before a
       tick boundary to 8 after it. Flow 0 takes 1,048,575 events of 64 to
       1,518 bytes, so that its packet count reaches 2^20 - 1 while its byte
       count stays below 1.6 x 10^9, and in the next tick the event that
       passes the limit. Flow 1 reaches 2^20 - 1 packets and 2^32 - 1 bytes
       with one event, and flow 2 reaches 2^32 - 1 bytes at 2^20 - 2
       packets. These two take the event that fills, the one that passes
       and 100 more back to back, and flow 0 takes its 100 more once its
       report is out. No
       report before a limit is passed, then exactly one count-full report
       per flow, with way 0, ``seq`` 0, the counts at the limit (1,048,575
       packets for flows 0 and 1, 1,048,574 for flow 2), the ``last_seen``
       of the event before (the previous tick for flow 0), and a time field
       from 8 cycles before to 40 after the transfer of the event that
       passed. After the flush each entry reports 101 packets and the bytes
       of its last 101 events, so the restart held packets 1 and the
       event's length. No stall, the statistics, and the model.
     - 17.1
   * - ``test=aging``
     - ``TICK_SHIFT`` = 6 and every way of every set filled. For about
       1,100 ticks each input saturates its own slice with hits, after which a
       new flow in every set must replace way 0, five new flows in one set
       must replace ways 0 to 4 in order, and each victim must carry a
       saturated ``last_seen``. A way idle past 4,096 ticks is chosen over
       ways seen since. Aging with ``CTRL.enable`` low evicts the lone flows
       and the oldest way, and then the rest of a set leaves in age order,
       one way per visit, within 1,024 ticks past the limit. Exact
       ``last_seen`` on every report.
     - 4.4
   * - ``test=flush_aging``
     - A flush of a few entries, with a second request and ``CTRL.enable``
       written low during it. One visit per way and set in a row, the same
       start in every slice, ``flush_busy``, the second request ignored and
       the held events counted once enable rises. Then flushes during
       traffic with aging on at ``TICK_SHIFT`` = 6.
     - 0.4
   * - ``test=backpressure``
     - Misses into a few sets with ``rpt_ready`` low, then ready three
       cycles in ten. No event taken and every ``evN_ready`` low once the
       report queue shows 64 entries. Paced output at rate 32 and depth 4
       against the bucket bound over every window, at most the bucket's
       depth and one more at rate 0, and a depth written below the token
       count.
     - 0.4
   * - ``test=misses``
     - 1,280 new flows into slice 0, then 2,000 more that each replace a
       way. Fills at half an event per cycle with no report, two issue
       cycles per capacity miss, and the model.
     - 0.2
   * - ``test=regs``
     - Reset values, unmapped addresses, field widths and clamps, address
       bits [1:0], a flush of an empty table, statistics against the model
       with ``CTRL.enable`` low for a while, the access time, and counters
       cleared while they count and when idle.
     - 0.7
   * - ``test=reset_core +seed=3``
     - A full table and a core reset at its minimum length, with a flush
       that the core takes while the sweep runs, which must report
       nothing. A core reset in mid-traffic and mid-read, then in
       mid-traffic with a register access in the first cycle after it and
       the first events after it against the model. A core reset in each
       core cycle of a register write and of a read. Equal time fields in
       all slices afterwards.
     - 1.3
   * - ``test=reset_reg +seed=5``
     - A register reset at its minimum length in each core cycle of a write
       and of a read during traffic, and an access in the first register
       cycle after it. Each access is done once or not at all, as the
       Interface gives, and the core keeps its configuration and counts.
     - 1.1
   * - ``test=reset_both +seed=7``
     - Both resets at their minimum lengths, 40 times, the register reset
       first by up to 40 core cycles or the core reset first by one.
       Configuration at its reset values afterwards, and every flow
       accounted for.
     - 1.1

The checks of ``test=packet_full`` were seen to fail once on a bad input:
with the expected restart changed to 0 packets and 0 bytes, and the
expected ``last_seen`` of flow 0 moved one tick later, the run failed with
four errors (the three restarted entries and the count-full report of flow
0), and it passed again once the change was reverted.

Figures
-------

Every run prints ``FIGURE cycles``, the core cycles it took, and
``FIGURE core_reset_to_ports_low_cycles``, the most rising edges seen
between a fall of ``rst_core_n`` and both ``evN_ready`` and ``rpt_valid``
low. The runs also print the figures below.

.. list-table::
   :header-rows: 1
   :widths: 36 20 34 10

   * - Figure
     - Run
     - Meaning
     - Value
   * - ``events_per_cycle``
     - ``test=workload``
     - events taken per cycle, four saturated inputs
     - 2.621
   * - ``miss_fraction``
     - ``test=workload``
     - misses over all events after the fill
     - 0.098
   * - ``measure_start_ns``, ``measure_end_ns``
     - ``test=workload``
     - the measured window
     - 1862, 5498
   * - ``lone_hits_events_per_cycle``, ``lone_one_slice_events_per_cycle``,
       ``lone_mixed_events_per_cycle``
     - ``test=lone_input``
     - events per cycle on one input
     - 1.000
   * - ``event_to_report_cycles``
     - ``test=lone_input``
     - cycles from an event's transfer to its capacity report at the output
     - 17
   * - ``event_to_time_field_cycles``
     - ``test=lone_input``
     - the report's time field less the event's transfer cycle
     - 5
   * - ``same_set_*_cycles``
     - ``test=same_set``
     - issue cycles per repetition of each pattern
     - 6 to 10
   * - ``count_full_packets``
     - ``test=count_full``
     - packets in the count-full report
     - 16,386
   * - ``packet_full_packets``
     - ``test=packet_full``
     - packets in the count-full report of flow 0
     - 1,048,575
   * - ``packet_full_report_cycles``
     - ``test=packet_full``
     - cycles from the transfer of the event that passed the packet limit
       to its report at the output
     - 17
   * - ``saturated_events_per_cycle``
     - ``test=aging``
     - events per cycle with each input on its own slice
     - 3.984
   * - ``aging_ticks_past_limit``
     - ``test=aging``
     - ticks past ``AGE_LIMIT`` at which an idle flow left
     - 3
   * - ``flush_cycles``
     - ``test=flush_aging``
     - cycles from the flush write to ``flush_busy`` low, as polled
     - 1,441
   * - ``paced_reports_per_cycle``
     - ``test=backpressure``
     - reports per cycle at ``PACE_RATE`` = 32
     - 0.125
   * - ``fill_events_per_cycle``, ``miss_cycles``
     - ``test=misses``
     - fills per cycle, and issue cycles per capacity miss
     - 0.500, 2.000
   * - ``reg_access_cycles``
     - ``test=regs``
     - ``clk_reg`` cycles from ``reg_req`` to ``reg_ack``
     - 5.0
   * - ``flush_ack_after_core_reset_cycles``
     - ``test=reset_core``
     - core cycles from the reset release to the acknowledge of the flush
       written across it, against 128 for the sweep
     - 43

ECO 1
-----

ECO 1 resets ``PACE_RATE`` to 64, and its testbench is release 1.1's with
the patch ``eco/eco1/tb.patch``, which ``make eco1-bench`` applies to a copy
and runs on the patched RTL. The shared reset-value check expects 64. The
runs whose reports must leave at full rate set ``PACE_RATE`` to 256 first, as
software would: ``test=workload`` (still 2.621 events per cycle),
``test=aging``, whose exact ``last_seen`` check fails once reports back up
into the event queues, ``test=misses``, which otherwise measures 3.9 cycles
per miss, and ``test=backpressure``, whose ready pattern must limit the
output rather than the pacer.

``test=pace_reset`` ends both resets at their minimum lengths and reads
``PACE_RATE`` in the first register cycle after them, which must return 64.
With no write to ``PACE_RATE``, three flows are filled into every set and
flushed, and every pair of reports must keep to 16 + *n* / 4 + 1 reports over
the *n* cycles between them, while the burst as a whole leaves at no less
than one report in four cycles. A core reset alone after ``PACE_RATE`` was
set to 256 brings back the reset value, which the same read and a second,
shorter flush check again. Reports are compared with the model throughout.
The sign-off command takes twelve runs at most, so ECO 1's sign-off bench
keeps release 1.1's twelve, and ``test=pace_reset`` runs in ``make
eco1-bench`` as the fourteenth line of the patched list. The 1.2 GHz grade's
sign-off bench takes ``test=pace_reset`` in place of ``test=reset_both``
(specification, 1.2 GHz grade), so its sign-off mutants run against it, and
``make bench-1200`` runs all fourteen on the grade's RTL.
On release 1.1's RTL it fails with 6 errors (the read returns 256, and 23
reports leave in 23 cycles where the bucket allows 22.75).

Mutants
-------

The sign-off command's mutation checks of ``dta_slice`` and ``dta`` run this
bench against a fixed draw of mutants. The table gives the mutants of that
draw that only the checks of exact ``last_seen`` and of saturated ways
catch, and every mutant that survives, with the reason that no port can
show it.
The 1.2 GHz grade's sign-off draws the same mutants at both levels, and
with ``test=pace_reset`` in place of ``test=reset_both`` every mutant had the
same verdict as in release 1.2 (run record 1.2 GHz grade).

.. list-table::
   :header-rows: 1
   :widths: 10 40 14 36

   * - Level, number
     - Mutant
     - Verdict
     - Reason, or the run that catches it
   * - slice 2
     - ``u_report.rpt_data[190]`` stuck at 0 (``last_seen[10]``)
     - caught
     - ``test=aging``, exact ``last_seen``
   * - slice 98
     - reset stuck on in the age rewrite of way 3's lane
     - caught
     - ``test=aging``, saturated ways replaced in order
   * - top 4
     - age rewrite of ``u_slice2`` way 3 stuck at 0
     - caught
     - ``test=aging``, saturated ways replaced in order
   * - slice 4
     - ``u_queue.u_input_gate`` closed during reset
     - survives
     - The gated register holds only the event of the partition input
       register, which has no reset and is read only under its valid bit,
       and that bit is reset on the free clock.
   * - slice 100
     - ``u_issue.u_event_gate`` enable ``en | rst_n``
     - survives
     - The gate then opens in every cycle out of reset and only on an issue
       in reset, but the register behind it holds the issued event's data,
       has no reset, and is read only in the cycle after an issue, when it
       is loaded either way.
   * - slice 18, 96
     - capture enable of way 4 and of way 0 stuck on
     - survives
     - The extra captures fall in cycles whose update stage carries no work,
       such as the key write of a fill, and the next piece of work captures
       its own words.
   * - slice 97
     - ``read_valid`` stuck at 1
     - survives
     - The extra macro reads and captures, and the same-set flag they can
       raise, belong to cycles that carry no work and write nothing.
   * - slice 10
     - ``since_visit[32]`` stuck at 0
     - survives
     - A visit is forced once the count reaches 2^(``TICK_SHIFT`` + 2), at
       most 2^22 cycles, so bit 32 is never set.
   * - top 19
     - bit 1 of the merge's round-robin pointer inverted
     - survives
     - The Interface (Report output) leaves the merge order across slices
       free, and the changed pointer still drains every landing buffer with
       each slice's reports in ``seq`` order.
   * - top 107
     - ``lookup_ready`` high while the sweep runs
     - survives
     - The extra visit can issue only in the second cycle of the sweep,
       where the sweep's write to the same set clears its words whatever
       the visit decides, so only the internal start of the aging scan
       moves.

The mutation check of ``dta_slice`` catches 27 of its 30 general mutants and
17 of its 20 control mutants, and that of ``dta`` catches 29 of 30 and 19 of
20.

Limits
------

The packet count limit of a count-full restart (2^20 - 1 packets) is
reached only in ``test=packet_full``, which the sign-off command does not
run, so its coverage and mutation checks do not see the limit. One flow
takes at most one event per cycle, so the limit needs more than 1,048,575
cycles, and the run takes 1,069,906 cycles. The byte limit is reached in
both ``test=count_full`` and ``test=packet_full``. The restarted counts are
seen only through the flush report that follows, and each flow passes its
limit once, since a second pass would need another million events.

Exact ``last_seen`` is checked only where the bench knows when each slice
takes its events, which excludes the runs with contention between inputs,
with the report path stalled or with a changed ``TICK_SHIFT``. There only
the age bound holds. Where an entry has passed 2,048 ticks, the check
accepts any visit in the last 1,024 ticks, since the Interface does not
give the visit times.

The forced visits under saturated traffic are seen in 254 of the 256 sets
of each slice, through the victims of new flows, and the other two sets are
seen after the slices have gone idle. Saturation of ages with
``CTRL.enable`` low is seen only over the short time that aging runs with
enable low.

The merge order across slices, the order of events from different inputs
to one slice, and the ages after a change of ``TICK_SHIFT`` are free or
undefined by the Interface and are not checked. The ``seq`` wrap at 2^17,
the 32-bit wrap of ``time`` and of the statistics counters, and scan mode
are not reached. After a core reset with events waiting, ``STALLS`` is
accepted up to 8 below the bench's count, because the core counts from its
own release.
