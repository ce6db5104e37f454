Interface
=========

The aggregator (``dta``) has four drop-event inputs, one report output and a
register port. This chapter gives what is seen at those ports and in the
registers, and is the reference for the testbench and the reference model.
The partition ports of ``dta_slice`` are given last, for integration.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Meaning
   * - ``clk_core``
     - 1.1 GHz core clock (909 ps). The event and report links are
       sampled on its rising edge.
   * - ``rst_core_n``
     - Core reset, active low, synchronous to ``clk_core`` after a two-flop
       synchronizer. Minimum low time 4 ``clk_core`` cycles.
   * - ``clk_reg``
     - 100 MHz register clock, asynchronous to ``clk_core``.
   * - ``rst_reg_n``
     - Register port reset, active low, synchronized into both domains.
       Minimum low time 4 ``clk_reg`` cycles.

Both clocks must run while their resets are low. ``clk_reg`` may stop
between accesses, while ``reg_req`` and ``reg_ack`` are low. A reset takes
effect within 5 rising edges of its own clock after its pin falls, through
the synchronizer and the distribution registers, and is released as many
edges after the pin rises. The ports behave as the chapter Resets gives from then on. From
power-up until the first reset has taken effect, every output is undefined.
The minimum low times are derived in the specification (chapter Resets) from
the synchronizer and distribution depths.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``scan_en``
     - in
     - 1
     - shift enable, held low in functional mode
   * - ``scan_in``
     - in
     - 36
     - chain inputs. Chains 0 to 3 are the spine's own, and chains
       4 + 8 *k* to 11 + 8 *k* are those of ``u_slice``\ *k*.
   * - ``scan_out``
     - out
     - 36
     - chain outputs, numbered as ``scan_in``

In shift mode both clocks run at 10 ns. The ``clk_reg`` flops join a
``clk_core`` chain through a lockup latch.

Event inputs
------------

There are four event links, ``ev0`` to ``ev3``, one for each packet
pipeline.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``evN_valid``
     - in
     - 1
     - an event is presented
   * - ``evN_data``
     - in
     - 146
     - the event, fields below
   * - ``evN_ready``
     - out
     - 1
     - the block takes an event in this cycle if valid is high

An event is transferred on a rising edge of ``clk_core`` where both
``evN_valid`` and ``evN_ready`` are high. ``evN_ready`` comes from a
register and does not depend on ``evN_valid``. The source may change or drop
an event that was not transferred.

.. list-table:: Event fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [103:0]
     - ``key``
     - flow key. Two events belong to one flow exactly when their keys are
       equal.
   * - [111:104]
     - ``port``
     - egress port
   * - [119:112]
     - ``queue``
     - queue
   * - [127:120]
     - ``reason``
     - drop reason
   * - [145:128]
     - ``length``
     - packet length in bytes

Bits [127:0] form the key word that is stored and reported. The port, queue
and reason of a flow are those of the event that created its entry. Later
events of the flow do not change them.

The slice and set of an event follow from a CRC-16 of its key with the
polynomial 0x1021, an initial value of 0xFFFF, no reflection and no final
XOR, taken over key bits 103 down to 0, most significant first. The slice is
``crc[1:0]`` and the set is ``crc[9:2]``.

With no contention, an event transferred in cycle *t* reaches its slice's
input register in cycle *t* + 6. Each input can transfer one event in every
cycle. Events of one input to one slice are processed in the order they were
transferred. Events of different inputs have no defined order between them.
When two inputs present the first events of one new flow to one slice, one
of them creates the entry and the other is counted as a hit on it. Which
comes first is not defined.

``evN_ready`` is low while ``rst_core_n`` is in effect and until the
initialization sweep of every slice has ended, at most 160 cycles after
``rst_core_n`` rises (see Resets). It is also low while the input's buffer is
full, which happens when the slices or the report path stall.

Report output
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``rpt_valid``
     - out
     - 1
     - a report is presented
   * - ``rpt_data``
     - out
     - 256
     - the report, fields below
   * - ``rpt_ready``
     - in
     - 1
     - the receiver takes the report in this cycle

A report is transferred on a rising edge where ``rpt_valid`` and
``rpt_ready`` are both high. Once ``rpt_valid`` is high, it stays high and
``rpt_data`` stays unchanged until the report is transferred. ``rpt_valid``
is low while the core is in reset.

.. list-table:: Report fields
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - [127:0]
     - ``key_word``
     - key word of the entry, as stored when it was created
   * - [147:128]
     - ``packets``
     - packets counted in the entry
   * - [179:148]
     - ``bytes``
     - bytes counted in the entry
   * - [191:180]
     - ``last_seen``
     - tick of the last event of the flow, 12 bits (see Time)
   * - [193:192]
     - ``cause``
     - 0 capacity, 1 aging, 2 flush, 3 count-full
   * - [195:194]
     - ``slice``
     - slice that held the entry
   * - [198:196]
     - ``way``
     - way that held the entry
   * - [206:199]
     - ``set``
     - set that held the entry
   * - [238:207]
     - ``time``
     - the slice's cycle count when the report was made
   * - [255:239]
     - ``seq``
     - report number in the slice, from 0 after reset, wrapping at 2^17

Bits [191:128] are the entry's state word
``{last_seen[11:0], bytes[31:0], packets[19:0]}``.

Every event is counted exactly once, either in an entry that is still in a
table or in one report. Reports of one slice leave the block in ``seq``
order. Reports of different slices are merged in a free order. The report
path is lossless. When ``rpt_ready`` stays low, the report queue fills, the
slices stop evictions, and then the event inputs stop.

Table behaviour
---------------

Each slice holds 5 ways of 256 sets, or 1,280 flows. An entry is valid when
its packet count is not zero.

.. list-table:: What an event does in its slice
   :header-rows: 1

   * - Case
     - Outcome
     - Report
   * - key equal to a valid entry of the set (hit)
     - packets + 1, bytes + length, ``last_seen`` = current tick
     - none
   * - hit where packets would pass 2^20 - 1 or bytes would pass 2^32 - 1
     - the entry restarts with packets 1, bytes = length, ``last_seen`` =
       current tick
     - the entry as it was, cause count-full
   * - no hit, the set has an empty way (miss)
     - the lowest empty way is filled with packets 1, bytes = length
     - none
   * - no hit, the set is full (miss)
     - the way with the greatest age is replaced as above. Ties go to the
       lowest way.
     - the replaced entry, cause capacity

A hit costs one issue cycle and a miss two. A hit to the set and way updated
in the cycle before completes in one cycle, with the counts of both events.

Time
----

Each slice counts ``clk_core`` cycles in a 32-bit counter (``time``) from 0
after reset. The four slices leave reset in one cycle, so their counts are
equal. The current tick is ``time >> tick_shift``, and ``last_seen`` holds
its low 12 bits. The age of an entry is ``(tick - last_seen) mod 4096``.

Aging
-----

Each slice visits its sets in turn, one set per visit, in issue cycles that
no event uses. A visit is also forced, ahead of events, when
``2^(tick_shift + 2)`` cycles have passed since the last visit, so every set
is visited at least once in every 1,024 ticks.

A visit rewrites ``last_seen`` of every valid way whose age is above 2,048
to the current tick less 2,048, so ages saturate at 2,048 and never wrap.
With aging enabled, a visit also evicts the valid way with the greatest age
above ``age_limit`` (ties to the lowest way), reported with cause aging. At
most one way is evicted per visit, and it is reported with the ``last_seen``
it held before the visit's rewrite. A visit that finds the report path full
only rewrites ages.

Flush
-----

A flush, started by a register write, evicts every valid entry with cause
flush. Each slice visits every set once for each way (five times), in a row,
and each visit evicts the lowest valid way. Flush visits take every issue
cycle ahead of events and aging visits, so events wait in the input buffers
while a flush runs. A flush visit that waits for a free report entry gives
its issue cycle to an aging visit that only rewrites ages, so ages cannot
wrap while the report path is stalled. A flush requested during the
initialization sweep runs after it and finds the table empty. A flush visit
may also rewrite the ages of the ways it leaves, and which of the two values
a later report of such a way carries is free. A flush takes at least 1,280
cycles per slice. ``STATUS.flush_busy`` is high from the write until every
slice has issued its last flush visit. Reports of the flush may still be in
the report queue when it falls. A flush requested while one runs is ignored.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``reg_req``
     - in
     - 1
     - access request
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 16
     - byte address of a 32-bit register. Bits [1:0] are ignored.
   * - ``reg_wdata``
     - in
     - 32
     - write data
   * - ``reg_ack``
     - out
     - 1
     - access done
   * - ``reg_rdata``
     - out
     - 32
     - read data, valid while ``reg_ack`` is high

All register port signals are sampled and driven on the rising edge of
``clk_reg``. An access is a four-phase handshake:

#. The host sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` rises.
#. The block performs the access once and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from that edge.
#. The host drops ``reg_req``.
#. The block drops ``reg_ack``. The host may then start the next access.

``reg_ack`` rises on the fourth rising edge of ``clk_reg`` after the edge
that first samples ``reg_req`` high, or on the fifth if the acknowledge
synchronizer loses an edge. It rises later only while a reset of either
domain holds the access. The block takes no request while either reset is in
effect in either domain. The host drops ``reg_req`` while ``rst_reg_n`` is
low. A request that is high after the reset starts a new access.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Bits
   * - 0x0000
     - ``CTRL``
     - rw
     - 0x1
     - [0] ``enable``: slices issue events. [1] ``aging_en``: aging visits
       evict. Aging visits and age saturation go on with ``enable`` low.
   * - 0x0004
     - ``FLUSH``
     - rw
     - 0x0
     - write [0] = 1 starts a flush. Read [0] is ``flush_busy``.
   * - 0x0008
     - ``AGE_LIMIT``
     - rw
     - 1024
     - [10:0] age above which aging evicts
   * - 0x000C
     - ``TICK_SHIFT``
     - rw
     - 10
     - [4:0] cycles per tick as a power of two. A value below 6 is stored as
       6, and a value above 20 as 20, so that the 12-bit tick never jumps
       when the 32-bit time wraps.
   * - 0x0010
     - ``PACE_RATE``
     - rw
     - 256 (64 from ECO 1)
     - [8:0] tokens added per cycle, in 1/256 of a token. 256 and above give
       one report per cycle.
   * - 0x0014
     - ``PACE_DEPTH``
     - rw
     - 16
     - [7:0] bucket depth in tokens. 0 is stored as 1.
   * - 0x0018
     - ``STATUS``
     - ro
     - 0x0
     - [0] ``init_done``, [1] ``flush_busy``, [14:8] reports in the
       64-entry report queue, not counting the report that the pacer has
       read ahead or the one in the output register
   * - 0x0100 + 16 *s*
     - ``HITS``\ *s*
     - rw
     - 0
     - hits in slice *s*
   * - 0x0104 + 16 *s*
     - ``MISSES``\ *s*
     - rw
     - 0
     - misses in slice *s*
   * - 0x0108 + 16 *s*
     - ``EVICTS``\ *s*
     - rw
     - 0
     - reports of slice *s* with cause capacity, flush or count-full
   * - 0x010C + 16 *s*
     - ``AGED``\ *s*
     - rw
     - 0
     - reports of slice *s* with cause aging
   * - 0x0200 + 8 *i*
     - ``ACCEPTED``\ *i*
     - rw
     - 0
     - events transferred on input *i*
   * - 0x0204 + 8 *i*
     - ``STALLS``\ *i*
     - rw
     - 0
     - cycles with ``evi_valid`` high and ``evi_ready`` low
   * - 0x0300
     - ``REPORTS``
     - rw
     - 0
     - reports transferred on the output

Unused bits read 0. Written bits outside a register's field are ignored,
and the clamps act on the field. Other addresses read 0 and ignore writes,
and are acknowledged like the others.

ECO 1 (release 1.2) changes only the reset value of ``PACE_RATE``, from 256
to 64. The CPU mirror port's receiver takes at most one report in four cycles
until software has set it up. After reset the output keeps to
16 + *n* / 4 + 1 reports in any *n* cycles, so one report in four cycles
follows a first burst from the full bucket (Token bucket), and software
writes the rate that it wants as before. Release 1.1 resets ``PACE_RATE`` to 256.

Statistics counters are 32 bits wide and wrap. A write of any value clears a
counter: it then holds the count of the cycle in which the write takes
effect, 0 or 1, so no event is lost or counted twice. A read returns the
counter's value in one core cycle between ``reg_req`` and ``reg_ack``. A hit
that restarts its entry (count-full) counts as a hit and as an eviction.

A configuration write takes effect in the slices at most 4 core cycles
after the core takes the access. Events already inside a slice may be processed with
the old or the new value. Changing ``TICK_SHIFT`` while entries are valid
leaves their ages undefined until they are next seen or evicted. A write to
``CTRL.enable`` during a flush takes effect after the flush. ``CTRL`` reads
the value last written. The token bucket takes a new rate or depth from the
next cycle, and a depth below the current token count lowers the count to
the depth.

Token bucket
------------

The pacer holds a token count with 8 fractional bits. A report moves to the
output register when the count at the start of the cycle holds a whole
token, and takes one token. The cycle's ``PACE_RATE`` / 256 is then added
and the count capped at ``PACE_DEPTH``. So at a depth of 1, while reports
wait and ``rpt_ready`` is high, one report leaves every ceil(256 /
``PACE_RATE``) cycles: ``PACE_RATE`` 255 gives one report in two cycles. At
a depth of 2 or more, a waiting output carries ``PACE_RATE`` / 256 reports
per cycle. The bucket is full after reset. Over any window of *n* cycles,
at most ``PACE_DEPTH`` + *n* * ``PACE_RATE`` / 256 + 1 reports are
transferred. With ``PACE_RATE`` = 0 no report leaves once
the bucket is empty.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Ports during and after it
   * - ``rst_core_n``
     - every core register: input buffers, crossbar, slices, report queue,
       pacer, configuration and statistics. The tables are cleared by the
       initialization sweep after it.
     - ``evN_ready`` falls within 4 rising edges after ``rst_core_n``
       falls and rises once the sweep ends. Events transferred before it
       falls are lost with the rest of the core state. ``rpt_valid`` is low
       from the edge at which the reset takes effect. A register access waits until the core is out of reset,
       then completes once. An access that the core took before the reset
       is acknowledged once, and a read returns the value taken. Statistics
       then read 0 and configuration its reset values.
   * - ``rst_reg_n``
     - the register port on both sides of the crossing
     - ``reg_ack`` is low. An access whose request the core took before the
       reset completes in the core once, and its acknowledge is dropped. An
       access not yet taken is dropped. Events and reports are not affected.

Both resets may be asserted together, in any order and at any time.

Partition ports
---------------

``dta_slice`` is placed four times, as ``u_slice0`` to ``u_slice3``. Its
ports are internal to the block and listed for integration.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk_core``
     - in
     - 1
     - core clock, from the top's clock tree
   * - ``rst_core_n``
     - in
     - 1
     - synchronized core reset, registered in the spine
   * - ``ev_valid``, ``ev_data``
     - in
     - 1, 154
     - event payload in [145:0] and its set in [153:146]
   * - ``ev_credit``
     - out
     - 1
     - one event queue entry freed
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 1, 256
     - report
   * - ``rpt_credit``
     - in
     - 1
     - one report landing entry freed in the spine
   * - ``cfg_enable``, ``cfg_aging``, ``cfg_flush``
     - in
     - 1 each
     - ``CTRL`` bits, and a one-cycle flush start
   * - ``cfg_age_limit``, ``cfg_tick_shift``
     - in
     - 11, 5
     - ``AGE_LIMIT`` and ``TICK_SHIFT``
   * - ``slice_id``
     - in
     - 2
     - tied at the top
   * - ``st_hit``, ``st_miss``, ``st_evict``, ``st_aged``
     - out
     - 1 each
     - one-cycle pulses for the statistics
   * - ``st_flushing``
     - out
     - 1
     - a flush is running in the slice
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

The event credit loop holds 10 credits, the depth of the slice's event
queue. The report credit loop holds 4 credits, the depth of the spine's
landing buffer for the slice. Each credit is one pulse of one cycle.
