Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported the faults they could show with
a failing case. Findings R1 to R10 come from that review and S1 to S5 from a
second review of the corrected plan. Findings V1 to V5 come from a review of
the change to five ways, the fifth-way column, the 32 um gap and the 4-entry
landing buffers, by a reviewer who had only the requirements, the
specification and the interface.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 26 18

   * - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
   * - R1. Event input buffer one entry short
     - The port register takes an event in every cycle. With a registered
       ready and two buffer entries, ready falls one cycle in three, so one
       input takes at most 0.67 events per cycle and the block about 2.26.
       A buffer that leaves out the port register overwrites an event when
       the credits run out.
     - high
     - Three entries, and ready counts the event in the port register.
     - ``test=lone_input`` and ``test=workload`` (``events_per_cycle``)
   * - R2. Register port takes address and data before they are valid, and
       mishandles resets
     - ``reg_req`` settles 0.2 ns after a ``clk_reg`` edge and ``reg_addr``
       3.9 ns after it, both within budget, and the core captures the
       address at about 2.9 ns. ``rst_core_n`` alone during a read repeated
       the access, and ``rst_reg_n`` alone let the core take a request from
       the pins.
     - high
     - The whole bundle is registered on ``clk_reg`` and only the
       registered request is synchronized. ``reg_rdata`` comes from a
       ``clk_reg`` register. The handshake state on both sides is under
       ``rst_reg_n``, and the core starts an access only out of reset.
     - ``test=reset_reg``, ``test=reset_core``, ``test=regs`` and the
       crossings check
   * - R3. Replay behind a fill breaks the one-cycle same-set update
     - The first two drops of a new flow reach one set on consecutive
       cycles. The second is replayed, so the miss costs two extra cycles
       and the hit behind it three.
     - high
     - No replay. The key of each event is compared in I with the fills in
       flight to its set, and a match hits the fill's way in R.
     - the slice pipeline protocol model and ``test=same_set``
   * - R4. Saturating counts lose the drops of heavy flows
     - With 9,000-byte packets the byte count saturates after 477,218
       packets. The flow stays active and is not evicted, so every later
       drop is lost.
     - high
     - A hit that would overflow a count reports the entry as count-full
       and restarts it with the event.
     - ``test=count_full`` and ``test=packet_full``
   * - R5. Ages wrap in 12 bits
     - At ``tick_shift`` = 0 with aging off, last-seen times of 0, 3,000,
       3,500 and 4,000 read as ages 104, 1,200, 700 and 200 at tick 4,200,
       and a miss evicts the second way rather than the oldest.
     - medium
     - Every visit saturates ages at 2,048, forced visits reach each set
       once per 1,024 ticks, ``age_limit`` is below 2,048 and
       ``tick_shift`` at least 6.
     - ``test=aging``
   * - R6. Gated registers miss the synchronous reset, and the slices leave
       reset a cycle after the spine
     - A counter behind a clock gate that is closed during reset keeps its
       power-up value. A slice that leaves reset late sends a credit that
       the spine counts after its reset, and the counter reaches 11 for a
       10-entry queue.
     - medium
     - Clock gates open during reset, the core reset reaches spine and
       slices through equal depths, transport valid bits are reset, and the
       minimum reset lengths are derived.
     - sign-off gate-level runs from random starts, ``test=reset_core`` and
       ``test=reset_both``
   * - R7. Only 12 um between interface region and ways
     - In a slice 180 um tall, two 84 um key macros leave 12 um for about
       430 wires, about 80% of the horizontal tracks, beside their
       repeaters, and the outline is fixed at RTL freeze.
     - high
     - The gap is sized from the wire count. It is 32 um at five ways,
       because a 24 um gap left the global route short, and the slice height
       follows from it (Specification, Floorplan).
     - the slice's global route and the project's floorplan check, which
       holds the gap at 24 um or more
   * - R8. Stage R has no cycle to drive the macro addresses
     - Address registers load at the end of I, on the edge at which the
       macros sample, so read data arrives in U, which then needs about
       1,040 ps of the 882 ps available.
     - medium
     - The issue choice drives the macro pins, and the macros' input
       registers serve as address registers. An address stage is added if
       placed timing misses.
     - the slice's placed slow-corner timing of the issue-to-macro paths in
       runs/
   * - R9. Locked cell counts are twice the estimates
     - The limits allow 38,000 cells for the slice and 30,000 for the top,
       so a slice of 50,000 cells passes the size check.
     - medium
     - None. The locked value is a ceiling, because synthesis settings alone
       move a count by half. The planned size is held at the first
       synthesis, where ``WAYS`` was set to 5 to come nearest the estimate.
     - the trial synthesis of the slice, with 11,377 cells at three ways,
       13,035 at four and 14,607 at five against about 19,000
   * - R10. Transport stages at fixed heights cross the middle of the spine
       twice
     - With stages at one and two thirds of the die height, the south
       slices' events climb past their slices and come back, and the north
       slices' reports drop and climb. Mid-spine then carries about 2,470
       wires against 1,250 free tracks.
     - medium
     - Each slice's stages stand on its own route, with the event pins at
       the south end of the partition edge and the report pins at the north
       end.
     - the top's global route and congestion map (first full pass)
   * - S1. Wrong flow key in an eviction behind a fill
     - A fill is followed in the next cycle by a miss to the same set that
       evicts the way just filled. Its key word was read before the fill's
       key landed, so the report carries the key of the flow evicted by the
       fill.
     - high
     - The full key word of the youngest fill in flight to each way is
       forwarded into the captured word and used for matching and masking.
     - ``test=same_set``
   * - S2. Port budgets seem to leave out the clock insertion delay
     - Counted from the clock pin, the 0 ps minimum input delay would need
       about 350 ps of hold padding on each of the 588 event inputs.
     - medium
     - None needed. Port budgets count from the mean clock arrival at the
       port registers, so the insertion delay is not taken from them and
       hold repair covers only the skew among port registers
       (Specification, Clocking).
     - the top's timing after the clock tree in the first full pass
       (sign-off clocks and slack checks)
   * - S3. State word read and written on one edge
     - An update writes a state word on the edge at which a younger event
       of the same set reads it. The 1R1W macro gives no defined result, and
       the younger event counts from a wrong word.
     - high
     - Each completed write is kept one more cycle as a forwarding source,
       and the 1R1W model returns X on a same-address collision.
     - ``test=same_set`` in the four-state simulator
   * - S4. Register bundle captured too early
     - The registered request and the bundle left on the same ``clk_reg``
       edge, and the core captured the bundle about 1.8 ns after launch,
       with nothing bounding the bundle's paths.
     - high
     - The request reaches the synchronizer from a second ``clk_reg`` flop,
       one cycle after the bundle, and the bundle's paths are bounded below
       one ``clk_reg`` period.
     - ``test=regs``, the crossings check and the SDC's max-delay bound
   * - S5. Two report credits slow a run of misses
     - With two credits and a credit round trip of six cycles or more, a
       slice sends at most one report in three cycles, so each miss of a
       run of capacity misses costs three cycles or more, not two.
     - medium
     - Landing buffers of four entries, and four credits.
     - ``test=misses``
   * - V1. The 32 um gap is not shown to carry the wires
     - By the specification's own track count, 24 um was about 550 tracks
       short at the east mouth, which puts the demand near 1,580 tracks, and
       32 um offers about 1,380. The via pads of the power grid take a
       further share of M4.
     - medium
     - None yet. The trial global route of the placed slice, with the power
       grid in place, found no overflow at 32 um. The gap is settled by the
       first full pass's global route, before the outline is frozen.
     - the slice's global route in the first full pass, and the floorplan
       check (gap at least 24 um)
   * - V2. H-tree wires break the width and spacing rules
     - Double-width M6 and M7 wires (0.064 um) are not a legal width, wires
       wider than the minimum need 0.072 um of spacing, and no wide wire
       fits between two reserved M7 tracks.
     - medium
     - Planned: the bar uses 0.160 um wires at 0.072 um spacing on M6, and
       the trunk and legs two minimum-width M7 wires on the free tracks,
       joined at every via (Specification, Clocking). Not built yet: the
       first full pass routes the H-tree with single minimum-width wires,
       which the routing and DRC checks pass.
     - the top's routing and DRC checks after the H-tree, first full pass
   * - V3. North slice pins off the top's M4 tracks
     - With 741 slice rows and a 40-row channel the north slices start at
       210.87 um, 6 nm off the 48 nm M4 grid, so all 918 of their M4 pins
       are off track, and they start on an odd row.
     - medium
     - The channel is 43 rows (11.61 um), so the north slices start 784
       rows up, a multiple of 8 rows.
     - the floorplan check (north slices on a multiple of 8 rows), and the
       top's routing check in the first full pass
   * - V4. IR share exceeded over the state macros
     - A state macro draws 22.6 uA/um2, 3.4 times the slice average. Fed
       only by 0.12 um M5 straps between M8 crossings 21.12 um apart, the
       drop at mid-span is about 10 mV, above the partition's 9.45 mV.
     - medium
     - None needed so far. The slice's IR check in the first full pass
       reads 0.26% (1.6 mV) with the straps as planned, since sign-off feeds
       the partition along the whole of each M5 strap.
     - the slice's IR drop in the first full pass
   * - V5. No supply path to the report queue macros
     - The plan gave the top only rails and the M8 and M9 mesh, which cannot
       reach both supply pins of a 64x64 macro.
     - low
     - None needed for the built grid. The spine carries M5 straps at
       2.112 um pitch, and the macros' M4 supply pins join them through a
       macro grid (Specification, Power).
     - the placement check of unconnected supplies, and the grid and macros
       checks of sign-off
