Specification
=============

Design
------

The drop telemetry aggregator (``dta``) counts dropped packets per flow for
the four packet pipelines of the switch. Each pipeline presents at most one
drop event per cycle on a separate input link. The spine, which runs south to
north through the middle of the block, hashes the flow key of each event,
buffers the event and steers it through a 4x4 crossbar to one of four
slices. Each slice holds a 5-way, 256-set table with the packet count, byte
count and last-seen time of every flow it tracks. An entry leaves its table
by capacity eviction, by aging, by flush, or when one of its counts would
overflow, and every departure becomes a 256-bit report. The reports return
to the spine, where they are merged into one queue and paced onto a single
output to the CPU mirror port. A register port on its own clock carries
configuration and statistics.

The block is built in ASAP7 at 1.1 GHz as a top level (``dta``), which
contains the spine, and one hardened partition (``dta_slice``) that is
placed four times, as ``u_slice0`` to ``u_slice3``. The ports, registers and
table behaviour seen from outside are given in the chapter Interface, and
this chapter gives the design behind them.

The number of ways per slice is the parameter ``WAYS``. The plan allowed 3
to 5, to be chosen at trial synthesis so that the slice comes nearest its
estimated size. ``WAYS`` is 5, so a slice holds 1,280 flows and the block
5,120, and every figure in this chapter is for five ways.

Size
~~~~

The RTL is frozen from commit ``3f61a83`` on, after the first full pass to
GDS and a whole sign-off run of each level found no fault in it. A later
change to the RTL needs a reason from a report, a review or a failing test,
given in its commit. The frozen outlines are 119.232 x 200.07 um for the
slice (23,855 um2) and 292.032 x 411.75 um for the die (120,244 um2), derived
in the chapter Floorplan.

Trial synthesis with the project's synthesis settings gave the counts
below. At five ways the slice comes nearest its estimate. The top's own
logic exceeds its estimate mainly because each landing buffer holds four
reports, which takes 4,144 flops in all. The input buffers take 2,512
flops, the report transport 2,064 and the event transport 1,248.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Macros
     - Estimate (cells)
   * - slice, 3 ways
     - 11,377
     -
     - 9
     -
   * - slice, 4 ways
     - 13,035
     -
     - 12
     -
   * - slice, 5 ways
     - 14,607
     - 5,097
     - 15
     - about 19,000
   * - top, own logic
     - about 27,000
     - 12,146
     - 4
     - about 15,000
   * - block
     - about 85,500
     -
     - 64
     - about 91,000

At five ways the slice's cells and macros take 12,095 um2, of which the
macros take 9,831 um2.

Data flow
---------

An event passes through the input unit (``ev_in``), the crossbar
(``ev_xbar``) and two transport stages to the partition input register of
its slice (``slice_in``). In the slice it waits in the event queue, is
issued, reads its set from every way, and updates, fills or evicts in the
update lanes. A report made there waits in the slice's report buffer, goes
back through two transport stages to the spine's landing buffer for that
slice, and is merged into the report queue. The pacer (``rpt_pace``) moves
it to the output register under ``rpt_valid``.

Every link between spine and slices uses credits. The spine's crossbar holds
the credits for each slice's event queue, and each slice holds the credits
for its landing buffer in the spine. The report path is lossless, so a full
report queue stops the merge, the landing buffers fill, the slices stop
issuing work that can make a report, their event queues fill, the crossbar
stops and finally ``evN_ready`` falls.

Spine pipeline
--------------

Event path
~~~~~~~~~~

An event takes six register stages from its input port to the partition
input register when nothing contends, which meets the specification's
latency limit.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register
     - Unit
     - Place
   * - 1
     - port register, with no logic ahead of it
     - ``ev_in``
     - at the event pins
   * - 2
     - input buffer, with the CRC-16 of the key
     - ``ev_in``
     - south end of the spine
   * - 3
     - crossbar output
     - ``ev_xbar``
     - south end, centre
   * - 4, 5
     - transport
     - ``ev_xbar``
     - on the route to the slice
   * - 6
     - partition input register
     - ``slice_in``
     - inside the slice at its pins

Stage 2 computes the CRC-16 of the key and stores the slice and set it
selects (Interface, Event inputs) with the event.

Input buffer
~~~~~~~~~~~~

``evN_ready`` is a register, so the source learns of a full buffer only
after three cycles: the ready register is loaded, the event is taken into
the port register, and it is written into the buffer. The buffer therefore
holds three entries, and ready counts the event in the port register with
them. Ready is asserted for the next cycle when the buffer entries in use
after this edge, plus one for an event that may be taken under the present
ready, are at most two. An input whose head leaves in every cycle then
keeps one entry in use and takes one event per cycle, and no event can find
the buffer full. With two
entries, ready would fall one cycle in three and one input could take at
most 0.67 events per cycle.

Crossbar and event credits
~~~~~~~~~~~~~~~~~~~~~~~~~~

For each slice the crossbar holds a round-robin arbiter over the four input
heads and a credit counter. It moves at most one event per slice per cycle,
and only while that slice's counter is above zero. A head that loses waits,
with the events behind it. Events of one input that go to one slice keep
their order. Two inputs that present the same new flow in one cycle are
ordered by the arbiter, and the first one fills the entry (see Fills and
key forwarding).

With uniform hashing and saturated inputs, an input-queued 4x4 crossbar is
limited by head-of-line blocking to about 0.65 events per input and cycle,
or 2.6 for the block. Each slice receives about 0.65 events per cycle and
can take up to 0.91 at 10% misses, so the slices do not lower this figure.
It is 18% above the required 2.2 events per cycle, provided that neither the
input buffers nor the credits hold an input back. The workload run of the
testbench measures the figure.

The event credit round trip is eight cycles, one for each register in the
loop. The crossbar spends a credit when it loads its output register. The
event then passes the two transport stages and the partition input register
and is loaded into the queue's registered head, directly when the queue is
empty. Its pop at issue loads the ``ev_credit`` register, the spine
registers the credit, and the counter counts it. A slice can take at
most one event per cycle, so eight credits would keep it busy. The event
queue holds ten entries, the round trip plus two, to absorb the extra issue
cycle of each miss while the crossbar keeps sending.

Transport
~~~~~~~~~

The two transport stages of each slice stand on the route of that slice
between the crossbar and its pins, and no bus crosses the middle of the
spine twice. The south slices' events stay below mid-height, and the north
slices' reports stay above it. Every slice has the same transport depth, and
the valid bits of the transport stages are reset.

Report path
~~~~~~~~~~~

Reports come back through two transport stages to a landing buffer of four
entries per slice. The slice holds four report credits, and ``rpt_credit``
returns one when the merge takes an entry. The round trip is seven cycles,
one for each register in the loop: the slice's report output register, two
transport stages, the landing buffer, the ``rpt_credit`` register loaded
when the merge takes the entry, the slice's credit input register and its
credit counter. With four credits a slice can send four reports in seven
cycles, 0.57 per cycle. A run of capacity misses makes one report every two
cycles, because each miss takes two issue cycles, so the report credits do
not slow it. With two credits a slice could send only two reports in seven
cycles, and each miss of such a run would cost 3.5 cycles.

A round-robin merge over the four landing buffers writes one report per
cycle into the report queue, and keeps the order of each slice's reports.
The queue has 64 entries and is built from four 64x64 1R1W macros, each
holding 64 bits of every report. An entry can be read from the cycle after
its write, and the queue does not read and write one address on the same
edge.

The pacer reads the queue head one cycle ahead and moves the report to the
output register when the token bucket holds a whole token (Interface, Token
bucket). The output register keeps the report until ``rpt_ready`` takes it.

Slice pipeline
--------------

Stages
~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - Q
     - partition input register, and the event queue with a registered
       head. A pop returns ``ev_credit``.
   * - I
     - issue. The choice drives the address and enables of all 15 macros
       directly, and their own input registers sample it at the end of I.
   * - R
     - read data arrives. Keys are compared, valid is decoded (packets not
       zero), ages are computed and the victim is chosen. The words are
       captured beside the macros, brought up to date by forwarding.
   * - U
     - per-way update lanes perform the hit, fill, eviction or age rewrite
       and load the write register.
   * - W
     - the write register drives the write port of the state macros, which
       sample it at the end of W.
   * - after W
     - the written word is kept one more cycle in the completed-write
       register as a forwarding source.

Issue takes one piece of work per cycle, in this order of priority:

#. the initialization sweep after reset,
#. the key write of a fill,
#. a flush visit,
#. a forced aging visit,
#. the event at the queue head, while ``CTRL.enable`` is set,
#. an aging visit in a slot that nothing else uses.

Work that can make a report issues only when the report buffer has a free
entry (see Report buffer).

Update lanes and forwarding
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each way has an update lane beside its state macros. The lane holds
the captured state word, the forwarding mux, the count adders, the write
register and the completed-write register. The one-cycle loop runs from the
write register through the forwarding mux and the adders back to the write
register, and stays inside the lane. It has about 350 ps of logic in the
882 ps that remain after setup uncertainty.

The state word that an event reads can miss up to three older updates of
the same set and way that are still in flight. Each lane brings it up to
date from the youngest one, as follows.

.. list-table::
   :header-rows: 1

   * - Older update issued
     - Its word when the younger event needs it
     - Taken
   * - 1 cycle earlier
     - in the write register, during the younger event's U
     - by the forwarding mux in U
   * - 2 cycles earlier
     - in the write register, during the younger event's R
     - at capture in R
   * - 3 cycles earlier
     - in the completed-write register, during the younger event's R
     - at capture in R
   * - 4 or more cycles earlier
     - in the macro
     - read from the macro

The update issued three cycles earlier is written on the same edge at which
the younger event's read is sampled. The macro's read data is then
undefined, and the completed-write register supplies the word. A hit to the
set just updated completes in one cycle.

The counts of the update one cycle ahead are not known while the younger
event is in R, but its decision is. R applies that decision before choosing
the victim: a way it hits or fills is valid with an age of zero, a way it
evicts is empty, and a way whose age it saturates reads 2,048.

Fills and key forwarding
~~~~~~~~~~~~~~~~~~~~~~~~

A miss fills the lowest empty way, or else evicts the way with the greatest
age, ties going to the lowest way. The key table is single-port, so the
fill writes its key word in an issue slot of its own, the cycle after the
miss is found in R. A miss therefore costs one extra cycle, and nothing is
replayed.

The event issued just behind a fill reads the key table before the fill's
key word lands. Each way therefore forwards the full key word of the
youngest fill in flight to it into its captured key word, in place of the
stale word read from the macro. For timing, the match against that key is
made a cycle early. In I, the event's key is compared register to register
with the key of the event ahead of it in the same set. In R, if that event
filled a way, a match counts as a hit on that way and the stale key of the
way is masked. A report of the way (a capacity eviction behind the fill, or
a count-full restart) carries the forwarded key word, which is that of the
flow that filled it.

Count-full restart
~~~~~~~~~~~~~~~~~~

A hit that would take either count past its width reports the entry with
cause count-full and restarts it with the packet and length of the event
(Interface, Table behaviour). No drop is lost.

Report buffer
~~~~~~~~~~~~~

The slice's report buffer holds four reports. Every issue that can make a
report reserves one entry, and U returns the reservation when no report is
made. Issue waits while no entry is free. A report therefore cannot stall
in U, and the stages behind I do not stop. At most three pieces of work are
in flight from I to U, and the fourth entry holds a report that waits for a
credit.

Aging
~~~~~

Time advances one tick every ``2^tick_shift`` cycles, and each slice keeps a
separate time count (Interface, Time). The aging scan visits the sets in
turn, one set per visit. A visit reads every way of its set, rewrites the
last-seen time of any valid way older than 2,048 ticks to the current tick
less 2,048, and, with aging enabled, evicts the oldest way whose age is
above ``age_limit``. A visit that finds no free report entry only rewrites
ages. Such a visit needs no report entry and runs even while the report path
is stalled. Visits also go on while ``CTRL.enable`` is low, so ages stay
correct while events are held.

When events leave no idle slot, a visit is forced ahead of them once
``2^(tick_shift + 2)`` cycles, four ticks, have passed since the last visit.
A round of the 256 sets then takes at most 256 x 4 = 1,024 ticks. A visit
leaves every age at 2,048 or less, and an age grows by at most 1,024 before
the set's next visit, so no age exceeds 3,072. Every age is thus below
4,096 and reads correctly in 12 bits. Because ``age_limit`` is below 2,048,
saturation cannot hide an entry that aging should evict. A forced visit can
wait up to two cycles behind the key writes of two fills, which adds at most
512 cycles to a round, or 8 ticks at ``tick_shift`` = 6.

At ``tick_shift`` = 6 a forced visit takes one issue slot in 256, under 0.4%
of the slots. Smaller values would cost more, which is why ``tick_shift`` is
held at 6 or above. It is also held at 20 or below. Up to 20 the tick keeps
all 12 bits inside the 32-bit time count, so it steps from 4,095 to 0 when
the count wraps, and at larger values it would jump there.

Flush
~~~~~

A flush runs the scan from set 0, with five visits to each set, one for each
way, and each visit evicts the lowest valid way (Interface, Flush). Forced
aging visits wait while a flush runs, because the flush empties the table.
Each slice drives ``st_flushing`` while its flush runs, and the spine forms
``STATUS.flush_busy`` from the four.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

After reset, issue writes zero to the state word of every way. Both state
macros of a way are written in the same cycle, so the 256 sets take 128
cycles. The key table is not cleared, because an entry is valid only when
its packet count is not zero. The slice returns no event credit until the
sweep has ended.

Special cases
~~~~~~~~~~~~~

If the issue paths to the macros missed timing after placement, an address
register stage would be added after I and the forwarding depth would grow by
one. The forwarding table above would then gain a row, and the key
forwarding would cover two events behind a fill. At the first placement
these paths kept 148 ps of slack or more at the slow corner, so the stage is
not built.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macro
     - Wrapper
     - Count
     - Size (um)
     - Organization
   * - key
     - ``fakeram_256x128``, single port
     - ``sram_sp_256x128``
     - ``WAYS`` per slice
     - 16.72 x 84.0
     - one 128-bit key word per set
   * - state
     - ``fakeregfile_128x64``, 1R1W
     - ``sram_1r1w_128x64``
     - 2 x ``WAYS`` per slice
     - 8.36 x 33.6
     - one 64-bit state word per set, ``set[7]`` selects the macro
   * - report queue
     - ``fakeregfile_64x64``, 1R1W
     - ``sram_1r1w_64x64``
     - 4 at the top
     - 8.36 x 28.0
     - 64 bits of each report per macro

The four slices hold 60 of the block's macros (Design, Size).

Every macro sits behind a wrapper. The macros have simulation models written
for the project from the pins of their Liberty views, because the kit's
models have the wrong ports or none. The 1R1W model returns X on the read
port when one address is read and written on the same edge, so a missing
forwarding path shows as an unknown in four-state simulation. Clock gates
(``clock_gate``, on ``ICGx1_ASAP7_75t_R`` with its test enable from
``scan_en``) and synchronizers (``sync_2ff``) have wrappers as well.

The macros have typical timing only, so they carry a 10% derate. Their read
data is valid 218 ps after the clock and their setup is 50 ps, which become
240 ps and 55 ps with the derate. Every timing figure that rests on the
macros is an estimate.

Register port
-------------

The register port is timed on ``clk_reg`` at the north edge, and only a
registered request crosses into ``clk_core``. The whole bundle
(``reg_write``, ``reg_addr``, ``reg_wdata``) is registered on ``clk_reg``
together with ``reg_req``, so the 4.0 ns port budget is an ordinary
``clk_reg`` path. A second ``clk_reg`` flop delays the request by one cycle
and drives the core's synchronizer. When the core sees the request, the
bundle has been stable in its registers for at least one ``clk_reg`` period.

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Loads
   * - bundle
     - ``clk_reg``
     - none
     - the pins, at every edge
   * - first request flop
     - ``clk_reg``
     - ``rst_reg_n``
     - ``reg_req``, at every edge
   * - second request flop
     - ``clk_reg``
     - ``rst_reg_n``
     - the first request flop
   * - request synchronizer
     - ``clk_core``
     - none
     - the second request flop
   * - captured bundle
     - ``clk_core``
     - none
     - the bundle, when the synchronized request is high, the core
       acknowledge is low and the core is out of reset
   * - core acknowledge
     - ``clk_core``
     - ``rst_reg_n``, core copy
     - set when the access is done, cleared when the synchronized request
       falls
   * - core read data
     - ``clk_core``
     - none
     - the read value, when the access is done. It keeps its value through a
       core reset, as the crossing depends on.
   * - acknowledge synchronizer
     - ``clk_reg``
     - none
     - the core acknowledge
   * - ``reg_ack``
     - ``clk_reg``
     - ``rst_reg_n``
     - the synchronized acknowledge
   * - ``reg_rdata``
     - ``clk_reg``
     - none
     - the core read data, when the synchronized acknowledge rises

The paths of the bundle into the core and of the read data back into
``clk_reg`` carry a maximum delay of 5 ns, half a ``clk_reg`` period, in the
function-mode and shift-mode constraints and so in the hand-off SDC. The
request leaves a ``clk_reg`` period after the bundle, and the read data is
loaded only after the synchronized acknowledge, so half a period is enough,
and the other half covers the difference in insertion delay between the two
clock trees, which the bound does not count. The bundle has thus settled at
the core before the second request flop launches. The read data is held in
the core from before the acknowledge rises, and the acknowledge needs two
``clk_reg`` edges to cross, so it has settled too. The request and acknowledge paths
into their synchronizers are bounded at one ``clk_core`` period.

The handshake state on both sides belongs to ``rst_reg_n``, which is
synchronized into each domain. A core reset alone therefore neither repeats
nor loses an access that the core has taken, and the core starts an access
only when it is out of reset. The synchronizers of the request and the
acknowledge have no reset, and are cleared by the reset levels behind them
(see Resets). Configuration, statistics and the pacer settings live in the
core domain, and configuration reaches the slices as static ``cfg_*``
signals through one register stage.

Resets
------

Resets are synchronous throughout, because the kit's scan flops have no
asynchronous reset. Each reset pin passes through a two-flop reset
synchronizer in every domain that it resets.

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronizer
     - Distribution
     - Clears
   * - ``rst_core_n``
     - two ``clk_core`` flops
     - two register stages, one in the spine and one at each destination
     - every core register, in the spine and in all four slices
   * - ``rst_reg_n``
     - two ``clk_reg`` flops, and two ``clk_core`` flops
     - none beyond the synchronizers
     - the handshake state of the register port on both sides

The core reset reaches the spine and the slices through the same number of
stages, so every core register leaves reset on the same edge. This keeps
the credit counters and the slices' queues in step and the four slices'
time counts equal. The ``clock_gate`` wrapper opens the clock while its
domain's reset is asserted, so gated registers take their reset values.

Minimum lengths
~~~~~~~~~~~~~~~

The first flop of a synchronizer can lose one edge when the pin changes
within its sampling window. The synchronizer and distribution stages pass
the asserted level on without shortening it.

``rst_core_n`` must be low for at least 4 ``clk_core`` cycles. One lost edge
and one asserted edge at every core register make two cycles the least that
resets the core. The other two cycles are margin, and make the minimum equal
to the four stages between the pin and the core registers.

``rst_reg_n`` must be low for at least 4 ``clk_reg`` cycles. The core side
of the handshake leaves reset about two ``clk_core`` cycles after the pin
rises. Before then, the second request flop must have been cleared and its
cleared level must have passed the core's request synchronizer, or the core
could take an old request again. The ``clk_reg`` side takes the reset up to
three ``clk_reg`` cycles after the pin falls (one lost edge and the two
synchronizer flops), and clears the request flop then. The cleared level
needs about three more ``clk_core`` cycles for its bounded path and the two
unreset synchronizer flops. The pin must thus stay low for three ``clk_reg``
periods plus about one ``clk_core`` period, which is rounded up to four
cycles.

Leaving reset
~~~~~~~~~~~~~

Every core register leaves reset on the same edge, so the spine counts the
128 cycles of the initialization sweep itself. It raises
``STATUS.init_done`` when the count ends, and ``evN_ready`` rises one cycle
later. The crossbar's credit counters leave reset at ten. Events sent before
a slice has finished its sweep wait in its event queue, and no credit
returns until the sweep has ended. ``evN_ready`` thus rises at most 134
cycles after ``rst_core_n`` rises, within the 160 cycles that the Interface
gives.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - lost edge and reset synchronizer
     - 3
   * - distribution stages
     - 2
   * - initialization sweep, counted in the spine
     - 128
   * - ready register
     - 1

Clocking
--------

H-tree
~~~~~~

The ``clk_core`` tree is built by a script as an H-tree. A trunk on M7 runs
from the ``clk_core`` pin at the middle of the south edge up the centre of
the spine to the die centre. A bar on M6 crosses the spine there, and legs
on M7 run north and south to the clock pins of the four partitions, which
lie at the middle of each partition's spine-facing edge. The buffers stand
at mirrored positions, so the wire lengths to the four taps are equal by
construction. On the die given under Floorplan, a path from the pin to a tap
is about 205 um of trunk, 27 um of bar and 105 um of leg, about 340 um in
all. The tree's buffers are SLVT ``BUFx16f``, five from the pin to a tap.

The script (``flow/dta/htree.tcl``) finds the clock pin, the partitions'
clock pins, the reserved M7 tracks and the outline in the database, so it
builds the same tree after a change of outline. It stops with a message when
the four partition clock pins are not mirrored about the die centre.

The kit allows only some widths on M6 and M7 (0.032, 0.160, 0.288, 0.416 and
0.544 um), and any wire wider than the minimum needs 0.072 um of spacing. The
bar on M6 therefore uses 0.160 um wires at 0.072 um spacing, given to the
router as a non-default rule. On M7 no wide wire fits between two reserved
tracks (0.160 um apart), so the trunk and legs are two minimum-width wires
on the two free tracks of a pair. A routing rule cannot express a pair of
joined wires: while the top is routed, the east track of every free pair
within 3 um of the trunk and of each leg is held by an obstruction, the
router lays the single wire on a west track, and the ECO stage then takes
the obstructions away and adds the second wire on the held track beside it
(``flow/dta/twins.tcl``). Cuts on two neighbouring tracks would stand 32 nm
apart, where the deck wants 45 nm between V6 cuts, and the deck allows no
bend on M6 or M7. So the wires are joined near both ends of each stretch,
not at every via, each time by one 0.160 x 0.160 um M6 plate under both
tracks, with the cut onto each wire 48 nm either side of the plate's
middle (72 nm apart). The legs are placed on pairs clear of the spine
grid's M7 via landings. The share of the trunk and legs that gets the
second wire is in the run record Second M7 wires (design review V2).

The spine's registers hang on five branches, each a tree of its own that
the tree builder makes below a branch buffer:

.. list-table::
   :header-rows: 1

   * - Branch
     - Leaves the H-tree
     - Registers
   * - one for each partition
     - on the leg, beside that partition's tap buffer
     - the event transport (``u_ev_transport``) and report transport
       (``u_rpt_transport``) that serve the partition
   * - centre
     - on the bar, beside the centre buffer
     - all others: input units, crossbar, landing buffers, report merge,
       queue, pacer and register core

The landing buffers hang on the central branch because their paths into the
report queue are long, and across two branches they missed setup by 8.9 ps
and hold by 1.7 ps at sign-off. A path across a partition boundary shares
the trunk, the bar and the leg with its partner register, and only the branch below the tap and
the partition's own tree are not common to both ends. With 5% on-chip
variation each side's separate latency costs about 5% of it in setup and in
hold, so the shared H-tree takes that cost off about 200 ps of each path.

Each branch is balanced to the partitions' internal clock latency. Delay
buffers go between the branch buffer and its tree until the mean arrival at
the branch's registers is within half a buffer of the mean arrival at the
partitions' registers, which the clock stage takes as the tap arrival plus
the middle of the partition view's early and late clock tree path, read at
the tap's slew. One partition placed in both orientations lands its clock
tap at the same height in each, because its clock pin is at the middle of
its spine-facing edge.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Plan
   * - tap arrival spread
     - 20 ps
     - mirror symmetry of the H-tree
   * - insertion delay, pin to any register
     - 595 ps
     - about 150 ps of H-tree and 200 ps in the partition
   * - skew across the hierarchy
     - 100 ps
     - spine branches balanced to the partitions

``clk_reg`` has a small separate tree at the north edge, and is not
balanced with ``clk_core``.

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean clock arrival at the registers of
that port. The insertion delay is therefore not taken out of the event and
report budgets, and an event input keeps the whole period less 410 ps and
the setup uncertainty for the pin-to-register path. The minimum input delay
of 0 ps is measured from the same mean arrival. Hold repair at the ports
then covers only the skew among the port registers, not the insertion
delay. The port registers of each interface are placed beside its pins and
hang on one branch of the tree to keep that skew small.

Every partition port is registered just inside its pin, so the partition's
share of a boundary path is a pin buffer and the register's setup, or the
register's clock-to-output and a pin buffer. That is about 150 ps with the
derates, and 177 ps with the setup uncertainty. The first partition budgets
gave the spine side 600 ps of the 909 ps period, in and out alike, and 0 ps
early.

The spine's share of each interface was measured in flat timing of both
levels (run record Partition budgets, section Budgets in the constraints,
third run), on the sign-off runs of the flow of commit ``e423867``: at the
slice pins of all four copies at the slow and fast corners, counted from the
copy's mean clock arrival, the latest input arrival or output requirement
for the late figure and the earliest for the early one.

.. list-table::
   :header-rows: 1

   * - Interface
     - Spine's share, late / early (ps)
     - Budget, late / early (ps)
   * - ``ev_valid``, ``ev_data`` in
     - 345.2 / 20.8
     - 380 / 0
   * - ``ev_credit`` out
     - 236.9 / 66.7
     - 270 / 0
   * - ``rpt_valid``, ``rpt_data`` out
     - 325.6 / -18.2
     - 360 / 0
   * - ``rpt_credit`` in
     - 185.0 / 7.9
     - 215 / 0
   * - ``rst_core_n``, ``cfg_*``, ``slice_id`` in
     - 581.7 / 22.3
     - 615 / 0
   * - ``st_*`` out
     - 443.9 / 17.9
     - 475 / 0
   * - ``scan_in`` in (function mode)
     - 566.8 / -1.3
     - 570 / -5
   * - ``scan_out`` out (function mode)
     - 623.6 / 37.2
     - 625 / 0

These budgets stand in the partition's function mode constraints and its
sign-off configuration, which holds each interface to its own. Each late
budget is the worst share plus 30 ps, rounded up to 5 ps, since the tree
builder's skew bound of 30 ps can move a spine register that far against the
copy's mean when a tree is rebuilt. The scan ports carry data in shift mode
only and take their late share rounded up, without the margin. Each early
budget is 0, or the share rounded down to 5 ps where it is below 0, except
on the report outputs: their share is -18.2 ps because the report transport
registers are clocked after the copy's mean arrival, and a budget below 0
took 700 to 800 hold cells into the partition's ECO, whose route then did
not close (run record Partition budgets). Their early budget stays 0, and
the top's hold repair covers the rest.

The slice gets the 882 ps left of the period after the setup uncertainty,
less the late budget. The first budgets gave the spine 600 ps late and 0 ps
early on every interface; the measured ones give the slice 125 to 385 ps
more on the event, report and statistics links and 30 ps more on the scan
inputs, and take 15 and 25 ps from it on the control inputs and the scan
outputs. The partition's pins stand in
its pin plan (Floorplan, Slice), so a change of the budgets leaves them
where the top was built around them.

Floorplan
---------

Top level
~~~~~~~~~

The die is a rectangle with the spine at its centre, running south to north.
The slices on the west (``u_slice0`` south, ``u_slice2`` north) are placed
MY, and those on the east (``u_slice1`` south, ``u_slice3`` north) R0. The
master has its pins on its west edge, so every copy faces the spine. Its
event pins are at the south end of that edge and its report pins at the
north end, which suits both rows because the rows are not mirrored north to
south.

The die is derived from the slice outline below. Two slices of 119.232 um
and a spine of 53.568 um give 292.032 um across, and two slices of 200.07 um
with a channel of 11.61 um (43 rows) between them give 411.75 um from south
to north. The north slices start 784 rows up, a multiple of 8 rows (2.16 um,
45 M4 pitches), so their M4 pins stay on the top's M4 tracks and their rows
keep the top's row flip. The core equals the die. The spine is 992 sites wide, a whole
number of the reserved M7 track periods described below, so the straps of
the east slices also sit between reserved tracks. Plain channels between
partitions are 12 um wide at most.

The rows of the channel between the south and north slices are cut back to
the spine. Placement drew spine logic into them toward the slices' mid-edge
pins, and those paths missed timing by 225 ps.

The clock, ``rst_core_n`` and the four event links have their pins on the
south edge, and the report output, the register port, ``rst_reg_n`` and the
scan ports on the north edge. Pins are centred on the spine.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Power
   * - partition
     - M1 to M5, pins on M4
     - rails on M1 and M2, straps on M5, which are its power pins
   * - top
     - M1 to M7, clock tree on M6 and M7
     - mesh on M8 and M9

The chip reserves every third M7 track over the whole outline for the
traffic manager's through-buses, one track in each 0.192 um. The top holds
these 1,521 tracks with routing obstructions over the full height of the
die, and the power vias from M8 down to the partitions' M5 straps land only
on free M7 tracks.

Spine
~~~~~

The input units and the crossbar are placed at the south end beside the
event pins. The transport stages of each slice are guided onto that slice's
route. The landing buffers, the merge, the four report queue macros, the
pacer and the register block are placed at the north end.

At its busiest section, where the events of the north slices and the
reports of the south slices pass mid-height, the spine carries about 850
wires. The spine has about 1,120 M5 tracks and 560 free M7 tracks, and
about 1,350 of these remain once the power vias and the clock trunk are
taken out. A trial global route of the top has no overflow.

Slice
~~~~~

The slice outline was set at the first placement from the trial synthesis
at five ways. Its cells, tap cells and macros take 12,796 um2 after the scan
swap, so 54% utilization, counted as cell and macro area over core area,
needs 23,696 um2. Two key macros of 84 um and the 32 um gap between them
set the height at 741 rows, or 200.07 um. The width is the smallest
multiple of 1.728 um that gives the area, 2,208 sites or 119.232 um. That
length is a whole number both of sites and of the top's reserved M7 track
periods, so the slice's M5 straps sit between reserved tracks in both
orientations. The core equals the die, and the outline is fixed at RTL
freeze.

The macros block M1 to M4, so only M5 crosses them, and every macro pin edge
must face a channel that reaches the west logic without crossing a macro.
The macro pins lie on one long edge. From west to east the slice contains:

#. the interface region, which takes the rest of the width (22.352 um),
   with the event queue, issue, the victim choice, the report buffer, the
   control shared by the ways and the update lane of way 4,
#. a column for way 4, with its key macro at the south and its two state
   macros at the north, all with pins facing west, so that its lane sits in
   the interface region,
#. a column of the key macros of ways 0 and 1, pins facing east, with a gap
   at mid-height,
#. channel A, with the update lanes of ways 0 and 1,
#. a column of the state macros of ways 0 and 1, pins facing west,
#. a column of the state macros of ways 2 and 3, pins facing east, back to
   back with the previous column,
#. channel B, with the update lanes of ways 2 and 3,
#. a column of the key macros of ways 2 and 3, pins facing west, flush with
   the east edge.

In the columns that hold two ways, the even way is at the south. The two
state columns are split at mid-height in line with the gap, so channel B
reaches the interface region through the same gap. The column of way 4
leaves a taller opening in line with the gap, between its key macro and its
state macros.

Up to about 1,150 wires pass the gap between the interface region and
ways 0 to 3. Each of these ways sends its hit, valid bit, age, count-full
flag, key word and state word west, 207 wires, because the report word is
chosen in the interface region. The event's key and set, the tick, the
length, the key word of a fill and the shared control, about 300 wires,
and four decision bits for each way go east. They use the horizontal layers
M2, with six free tracks in each 270 nm row, and M4, with a 48 nm pitch,
which give about 43 tracks for each micron of gap. The gap was first planned
at 24 um, about 1,030 tracks, and at five ways the global route of that
outline came out 547 tracks short at the gap's east mouth. The gap is
therefore 32 um, about 1,380 tracks, and a trial global route of it has no
overflow.

The first detailed route showed violations at the gap's mouths, for two
reasons that the floorplan now removes. A key macro has 302 of its 534 signal
pins in its lowest 10 um, so the south macros are turned over north to south
(the west key column R180, the others MX, each keeping the side its pins
face), and their pin-dense ends face the gap. The rows inside the gap of the
west key column are cut, except within 2 um of each end, so that the via
stacks from the rails to the straps stay out of the crossing wires' path.
Placement pads every cell by one site and is driven by routability as well as
timing. With the 0.408 um straps of the Power section, the router left
violations at the same corners, where placement had packed cells up to the pin
edges, so placement now fills the corners where macro pins face the gap to
half its density at most. The router keeps off a 60 nm strip of M5 inside each
macro pin edge, so that no via lands on a pin from above with its M4 pad
inside the macro.

Channels A and B are 15 um wide. They must be at least 14 um, because rows
narrower than that beside a macro get no tap cells. Tap cells stand every
25 um, and every macro has a keep-out of 1 um.

All pins are on M4 on the west edge. The event link is in the south part of
the edge, the report link in the north part, the clock at the middle, and
the reset, configuration, statistics and scan pins around the clock.

The pins stand where the partition's pin plan puts them: the pin placer
placed them once under these regions, on the netlist of commit ``ba12d09``,
``make pin-plan`` wrote the result to ``flow/dta_slice/pin_plan.txt``, and
the floorplan reads that file back. A new netlist or new constraints
therefore leave every pin where the top was built around it. The floorplan
stops on a port that the plan does not place, on a plan line for no port or
that it cannot read, and on a pin placed twice. A new plan moves the pins
under the top, and the top is then rebuilt around them.

Power
-----

Static IR drop at the slow corner is limited to 3% per rail, shared out as
1.0% in the partition (6.3 mV at 0.63 V) and 2.0% at the top (12.6 mV), since
their drops add. The top's mesh and via stacks carry every partition's current
as well as the spine's, and the drop along a partition's M5 straps is counted
at the top, where sign-off's analysis draws the partition's current (below).
The first plan shared the 3% out evenly, 1.5% each; the first full pass
measured 0.26% in the slice and over 5% at the top, and the shares were moved
to match where the drop arises.

.. list-table::
   :header-rows: 1

   * - Power (estimate)
     - Slice
     - Top
     - Block
   * - macros
     - 70 mW (5 x 6 and 10 x 4)
     - 12 mW (4 x 3)
     - 292 mW
   * - logic
     - 30 mW
     - 30 mW
     - 150 mW
   * - total
     - 100 mW
     - 42 mW
     - 442 mW

The block draws about 0.44 W over 0.120 mm2, 3.7 W/mm2 on average and
4.2 W/mm2 over the slices. At 0.63 V the slices draw about 6.7 uA per um2.

The macro figures of the table are the ones that the sign-off configurations
state for each macro (6 mW for a key macro and 4 mW for a state macro in the
slice, 3 mW for a report queue bank at the top). Sign-off adds each stated
figure to the power that the macro's Liberty already gives for the
workload's activity, so each macro draws about twice the stated current.
Its power report of the flow of commit ``524cbd6`` gives these figures for
one instance of each kind, with the others of each kind within 0.03 mW:

.. list-table::
   :header-rows: 1

   * - Macro
     - Instances
     - From Liberty
     - Stated
     - Drawn
   * - ``fakeram_256x128`` (key)
     - 5 a slice
     - 3.11 to 3.14 mW
     - 6.0 mW
     - 9.1 mW
   * - ``fakeregfile_128x64`` (state)
     - 10 a slice
     - 6.05 mW
     - 4.0 mW
     - 10.05 mW
   * - ``fakeregfile_64x64`` (report queue)
     - 4 at the top
     - 6.05 mW
     - 3.0 mW
     - 9.05 mW

The slice's macros draw 146.1 mW (76.1 mW from Liberty and 70 mW stated)
and the report queue's 36.2 mW, so the measured drops of both levels rest on
about twice the stated macro current and are conservative.

The top's mesh is sized from that density. A strap of one net between two
feed points a distance *p* apart, with the straps of that net covering a
fraction *f* of the layer, drops about J R *p*\ :sup:`2` / (8 *f*) at its
middle, where J is the current density and R the sheet resistance. The kit
gives no resistance for M8 and M9. They are taken at 0.4 ohm per square, the
figure that sign-off uses for M9. The mesh was sized when the top's share
was 1.5% (9.5 mV): two thirds of it (6.3 mV) go to the mesh and the rest to
the via stacks. The share of 2.0% leaves the remaining 6.3 mV to the via
stacks and the partitions' M5 straps, where sign-off's analysis places the
partition's current.

The first full pass measured 151 mW in each slice, 10 uA per um2 at 0.63 V,
since sign-off counts each macro's Liberty power on top of the stated figure
(146.1 mW of macros, above). The mesh was therefore given one
2.0 um strap of each net every 10.08 um on M8 and every 10.56 um on M9, the
widest strap that the deck allows on these layers, so *f* is about 0.19 and

.. math::

   p \le \sqrt{8 f \Delta V / (J R)}
     = \sqrt{8 \times 0.19 \times 6.3\,\mathrm{mV}
       / (10\,\mathrm{uA/um^2} \times 0.4\,\Omega)} \approx 49\,\mathrm{um}.

The feed points of each rail stand on every M9 strap of that rail, in rows
26.46 um apart (an eighth of the 211.68 um pitch of the slice rows), with one
row along the middle of each slice row. That gives 405 points for VDD and 420
for VSS. The power grid stage of the top writes them from the straps it built
(``power_sources.toml``), in the form that the sign-off configuration takes
(``sources.VDD`` and ``sources.VSS``). At one point in about 140 um2 for both
rails these points stand for a bump array and a redistribution layer above
M9, not for bumps alone.

Sign-off's drop analysis draws a partition's current at the middle of each of
its M5 supply straps, an equal share on each. With one M8 pair every
10.08 um straddling that point and single-column stacks of 7 cuts, the first
full pass read 5.39% on VDD and 5.71% on VSS, of which the 0.12 um strap
between the middle and the nearest stack took about half and the stack's
cuts about 40% (run record Top IR drop). The M8 straps now alternate between
the nets every 3.024 um, 2.0 um wide and 1.024 um apart (the deck's spacing
beside a wide M8 strap is 1.0 um), so *f* is about 0.33 on M8. The middle of
each slice row lies in the gap between a VDD and a VSS strap, and the die
centre, 17.5 pitches away, in a gap too, which leaves the clock bar its M6
tracks. Over the spine each stack keeps one column of at most 7 cuts 80 nm
apart, within the 640 nm limit on the height of an M6 pad. Over the report
queue banks each stack fills its M8 strap with single V5 and V6 cuts
0.128 um apart and 25 V7 cuts 80 nm apart on one 32 nm M7 pad.

With those changes and the partition's first straps, one 0.12 um strap of
each net every 2.112 um and one column of cuts on each, the top read 3.38%
on VDD and 3.42% on VSS (release 1.0). The partition's straps are therefore
0.408 um wide, the widest on the kit's M5 width table within the deck's
0.48 um, centred 0.096 um past a multiple of 0.192 um, and the top lands
three columns of stacks on each, at its centre and 0.192 um to either side,
all between reserved M7 tracks. Each stack fills its M8 strap with single V5
and V6 cuts 0.096 um apart (19 rows) and 25 V7 cuts 80 nm apart on one M7
pad. A model of one strap, fitted to the study's three strap widths within
0.1 mV, gave 1.69% with 39 pairs of such straps.

The partition meets its 1.0% with its M1 and M2 rails and its 39 pairs of
M5 straps, a VSS strap and a VDD strap 0.576 um east of it. Wide straps
take M5 tracks, the only layer over the macros, so the pairs stand where the
partition routed with 0.12 um straps left M5 free: 13 pairs 1.152 um apart
over the east key column (under 8% of M5 used there), 8 and 7 pairs 1.92 um
apart over the column of way 4 and the west key column (under 20% away from
the pin edge), 4 pairs 4.608 um apart in the interface region, 3 over the
state columns, whose rows between the macros used 40 to 60%, and 2 in each
channel, which used 40 to 80% where it opens into the gap. No strap stands
within 1.4 um of a macro pin edge, and every row has a strap of each net
within 7 um, which its rails span with under 0.3% of drop.

The macros' M4 supply pins join the straps through three single cuts of the
kit's VIA45 at each crossing, at the strap's centre and 0.192 um to either
side. pdngen's arrays there take the 96 nm height of the pin for their M4 pad,
which the deck forbids (M4.W.3, a height that is an even multiple of 24 nm)
since the stream does not draw the macro's pin. A cut whose M4 pad would end
less than 40 nm from a macro signal pin on the same track gives way to one
placed on the same supply pin 40 nm from that pin. The stream holds the pad
but not the macro's pins, and the router does not report the short gap,
because in the macro's abstract the supply pin itself ends 24 nm from the
signal pin.

The spine keeps the first pattern of 0.12 um M5 straps, one of each net every
2.112 um. The four report queue macros draw about 60 uA per um2, so each has
its own M5 straps every 0.576 um over its M4 supply pins, with stacks up to
the M8 straps.

Scan and test
-------------

The block uses full mux-D scan in the shift mode (``shift``), where both
clocks run at 10 ns with ``scan_en`` high. Every clock gate takes
``scan_en`` as its test enable. Each partition has 8 chains and the top 4,
balanced in length. The scan ports are at the north edge of the top, and the
budgets of the scan ports are 40% of the 10 ns period in and out. In the
function mode, where they carry no data, the scan outputs keep 40% of the
``clk_core`` period and the scan inputs take 35% (318 ps), since at 40%
the path from them to the partitions' scan inputs missed setup by 6.5 ps in
flat timing of both levels.

.. list-table::
   :header-rows: 1

   * - Top chain
     - Owner
     - Partition chain
   * - 0 to 3
     - top
     -
   * - 4 + 8\ *k* to 11 + 8\ *k*
     - ``u_slice``\ *k*
     - 0 to 7

The ``clk_reg`` flops are joined to a ``clk_core`` chain of the top through
a lockup latch, because the two trees are not balanced with each other. The
partition declares its scan ports in the RTL with the outputs tied low, and
the chains are stitched after placement. A chain takes the registers of one
clock branch after another, and at the top the registers behind one clock
gate after another within a branch, each group in bands of 10 um walked east
and west in turn, so that a chain hops between two subtrees of the clock only
where a group ends.

1.2 GHz grade
-------------

The 1.2 GHz grade is the same block with ``clk_core`` at 833 ps, for a second
product bin. It is built from release 1.1's sources with ECO 1's patches, as
ECO 1's build applies them, so ``PACE_RATE`` resets to 64. Its outlines,
floorplan, pins, macros, scan chains and modes are those of release 1.2, and
so is every target that is not a period. ``make grade-1200`` builds both
levels into ``build/dta_slice_1200`` and ``build/dta_1200``, and the sign-off
configurations are ``dta_slice_1200`` and ``dta_1200``. The grade's function
mode constraints set its period and budgets and then read the 1.1 GHz
grade's. The shift mode constraints are shared.

The setup and hold uncertainty stay at 27 and 8 ps, the event and report
budgets at 410 and 455 ps, and the register port and shift mode at their
other clocks. An event input therefore keeps 396 ps to its first register,
and the report output 351 ps from its last. The one-period bounds of the
register port's synchronizers and of the reset pins are 833 ps. In the
function mode the idle scan outputs keep 40% of the period (333 ps), and the
idle scan inputs take 30% (250 ps), because at 35% flat timing of both
levels missed setup by 1.5 ps from them to a partition's scan input. The
partition's timing views read about 22 ps more setup slack than flat timing
on those paths, whose capture clock runs about 300 ps inside the partition
under the early derate, so the top's layout stages time the idle scan inputs
against 290 ps (``constraints/dta_1200.flow.sdc``), which sign-off does not
read. The grade's top pins are release 1.2's, from a pin plan written from
that release's routed top (``flow/dta/pin_plan_1200.txt``).

The partition budgets were derived again from flat timing at 833 ps before
the partition's first run at the new clock, by the rule of Port budgets, on
release 1.2's routed levels (run record Budget study at 1.2 GHz).

.. list-table::
   :header-rows: 1

   * - Interface
     - Spine's share, late / early (ps)
     - Budget, late / early (ps)
   * - ``ev_valid``, ``ev_data`` in
     - 339.2 / 26.1
     - 370 / 0
   * - ``ev_credit`` out
     - 254.0 / 53.8
     - 285 / 0
   * - ``rpt_valid``, ``rpt_data`` out
     - 464.4 / -23.9
     - 495 / 0
   * - ``rpt_credit`` in
     - 332.9 / 21.8
     - 365 / 0
   * - ``rst_core_n``, ``cfg_*``, ``slice_id`` in
     - 565.0 / 27.2
     - 600 / 0
   * - ``st_*`` out
     - 441.3 / 16.9
     - 475 / 0
   * - ``scan_in`` in (function mode)
     - 554.8 / 14.3
     - 585 / 0
   * - ``scan_out`` out (function mode)
     - 564.9 / 25.1
     - 595 / 0

Every late budget of the grade, the scan ports' too, is the share plus
30 ps rounded up to 5 ps, and every port is held to the smallest (285 ps).

Macro power scales with the clock: 6.55 mW for a key macro, 4.37 mW for a
state macro and 3.28 mW for a report queue macro. The IR limit of 3% per rail
is shared out as 0.85% in the partition and 2.15% at the top. The top's drop
grows with the partitions' current, and its grid cannot take it back
cheaply: each partition strap already takes three stack columns between the
reserved M7 tracks, the M8 and M9 straps are at their widest, and only denser
bump feeds, which are the chip's, would help.

The grade's sign-off bench takes twelve of the patched testbench's fourteen
runs, ``test=pace_reset`` among them. ``test=packet_full`` stays out, as in
the 1.1 GHz grade, because it runs longer than the sign-off bench allows.
``test=reset_both`` stays out as well. ``test=pace_reset`` ends both resets
at their minimum lengths and checks a register's reset value in the first
register cycle after them, and ``test=reset_core`` and ``test=reset_reg``
take each reset alone in every core cycle of an access. The forty orderings
of the two resets are run only by ``make bench-1200``, which runs all
fourteen on the grade's RTL, and by ``make eco1-bench``.

Verification
------------

The reference model in Python and the protocol models come first. The
protocol models, in Murphi, cover the slice pipeline cycle by cycle with all
its tables and only the stalls and bypasses stated here, and the two credit
links as messages, where a message that a state does not expect is an error.
They check the ownership of queue entries and credits, data, order and
deadlock at the smallest size at which requests collide, and run outside CI
by ``make model``. Each counterexample becomes a testbench run.

The self-checking top-level testbench is written from this specification
and the Interface chapter by an engineer other than the RTL's author. It
checks every output against the reference model.

.. list-table::
   :header-rows: 1

   * - Run
     - Stimulus
     - Checked
   * - ``test=lone_input``
     - one input saturated, no contention
     - one event taken per cycle, latency to the partition input register
   * - ``test=workload``
     - four saturated inputs, uniform keys, 10% misses
     - prints ``FIGURE events_per_cycle``, and gives the activity for power
   * - ``test=same_set``
     - back-to-back drops of new and resident flows in one set, evictions
       behind fills
     - exact counts, report keys, one-cycle update
   * - ``test=misses``
     - runs of capacity misses
     - two issue cycles per miss
   * - ``test=count_full``
     - one flow driven past the byte count with long packets
     - count-full reports and their sums
   * - ``test=aging``
     - ``tick_shift`` = 6, a flow idle for more than 4,096 ticks
     - victim choice and the aging report
   * - ``test=regs``
     - every register, with the port signals moved within their budget
     - every access done once, values
   * - ``test=reset_core``
     - ``rst_core_n`` at its minimum length in mid-traffic, then a transfer
       in the first cycle after
     - counters zero, equal time stamps, the cycle in which ``evN_ready``
       rises
   * - ``test=reset_reg``
     - ``rst_reg_n`` at its minimum length in each cycle of a read and of a
       write, then an access in the first cycle after
     - each access done once, no acknowledge while in reset
   * - ``test=reset_both``
     - both resets at their minimum lengths, together and in either order,
       from a random start state
     - as above

Sign-off runs per level, for ``dta_slice`` and for ``dta``, and covers the
testbench on RTL and netlists, coverage and mutants, equivalence,
clock-domain crossings, timing at the slow and fast corners with extracted
parasitics, layout, the power grid, static IR drop, DRC and LVS. The
project's own scripts cover the rest.

.. list-table::
   :header-rows: 1

   * - Target
     - Checked by
   * - throughput
     - ``test=workload`` and its goal at sign-off
   * - latency to the partition input register
     - ``test=lone_input`` and a latency script
   * - same-set update
     - ``test=same_set``
   * - setup and hold, flat across both levels
     - sign-off at each level, and a flat timing script
   * - tap spread, insertion delay, skew across the hierarchy
     - a clock script on the flat design
   * - hold buffers under 8% of cell area
     - a cell area script
   * - SLVT cells at most 35%
     - a cell count script
   * - static IR drop, shared between the levels
     - sign-off at each level
   * - utilization, keep-outs, pin sides, channels, macro orientation,
       routing layers, scan chains
     - the floorplan check
   * - scan shift through every chain
     - a scan shift simulation
   * - no control output unknown after reset
     - a short four-state simulation
