Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported the faults they could show with
a failing case. Findings R1 to R10 come from that review and S1 to S5 from a
second review of the corrected plan. Findings V1 to V5 come from a review of
the change to five ways, the fifth-way column, the 32 um gap and the 4-entry
landing buffers, by a reviewer who had only the requirements, the
specification and the interface. Findings C1 to C7 come from a review of the
branch clock architecture by a reviewer who had only the requirements and the
specification. Findings G1 to G3 come from a review of the plan of the
1.2 GHz grade by a reviewer who had no part in it and read the requirements,
the plan's section on the grade, its limits and the measured figures of
release 1.2.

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
     - The bar uses 0.160 um wires at 0.072 um spacing on M6. The trunk
       and legs are two minimum-width M7 wires on the free tracks of a pair
       (Specification, Clocking): the router lays one while the other is
       held, and the second is added after routing. They are joined near
       both ends of each stretch by an M6 plate, not at every via, since
       cuts on neighbouring tracks would break the 45 nm V6 spacing. On the
       flow of commit ``e423867`` the second wire runs beside 552.8 of
       567.9 um of the router's M7 stretches; about 66 um of the east leg,
       laid in short pieces beside a grid strap, has one wire (run record
       Second M7 wires).
     - the top's routing and DRC checks after the H-tree, first full pass
       and on the flow of commit ``e423867``; the router's checker over
       each added piece in the ECO stage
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
       the partition along the whole of each M5 strap. With the 0.408 um
       straps placed by column after release 1.0, three over the state
       columns, it reads 0.60% (3.8 mV).
     - the slice's IR drop in the first full pass and on the flow of commit
       ``c95067e``
   * - V5. No supply path to the report queue macros
     - The plan gave the top only rails and the M8 and M9 mesh, which cannot
       reach both supply pins of a 64x64 macro.
     - low
     - None needed for the built grid. The spine carries M5 straps at
       2.112 um pitch, and the macros' M4 supply pins join them through a
       macro grid (Specification, Power).
     - the placement check of unconnected supplies, and the grid and macros
       checks of sign-off
   * - C1. Boundary paths with one end on the centre branch
     - By the branch table every spine register outside the transport and
       landing groups is on the centre branch. That includes the
       ``rpt_credit`` register of the merge, the spine register that takes
       ``ev_credit``, the configuration stage, the statistics capture and
       the spine's reset stage, all of which face a partition pin. Such a
       path shares only the trunk with its partner, about 90 ps, so about
       260 ps on each side is separate and costs 26 ps in setup and in hold,
       not 20 ps. The centre branch is also balanced to the mean of the four
       taps, so up to the 20 ps tap spread adds. ``rpt_credit`` to
       ``u_slice3`` runs only across the north end of the spine and fails
       hold at the fast corner without padding.
     - medium
     - Give each slice its own copy of these registers on the branch of that
       slice, and list them in the branch table (Specification, Clocking).
     - flat timing at the slow and fast corners, setup and hold of the
       credit, configuration, statistics and reset paths at the partition
       pins
   * - C2. Partition branches reach across the whole spine
     - The landing buffers stand at the north end, so the branch of
       ``u_slice0`` or ``u_slice1`` runs about 280 um north from its tap,
       and a north slice's branch runs about 200 um south to its first event
       stage. At the H-tree's own rate of 150 ps for 340 um, the branch
       buffer and the run to the landing buffers take about 150 ps. The
       landing buffers' clock gates and two buffer levels below them (1,036
       flops per slice) take about 90 ps more, so the branch arrives about
       40 ps after its target of tap plus 200 ps with no delay buffer at
       all. The tree builder delays the report stage at the slice's pins to
       match, and the report pins of the south slices lose those 40 ps in
       hold (about 20 ps at the fast corner).
     - medium
     - Hang only the registers at the partition's pins on its branch: the
       second event stage, the first report stage and the registers of C1.
       The first event stage, the second report stage and the landing
       buffers move to the centre branch. Each partition branch then ends
       within about 100 um of its tap along the partition edge. A clock gate
       drives registers of one branch only.
     - the clock script on the flat design (latency range of each branch
       and its offset from tap arrival plus partition latency), and flat
       timing at the fast corner, hold at the report pins of ``u_slice0``
       and ``u_slice1``
   * - C3. Spine paths between branches pay more variation than before
     - On the single spine branch the crossbar and the transport stages
       shared their tree down to its last levels, and an event bus paid 5% of
       350 + 350 ps, 35 ps, only at the partition pins. Now the crossbar and
       the first event stage share only the trunk, and that hop costs 26 ps,
       so the bus pays 26 + 20 ps over two hops. The common part at the
       pins is the H-tree, about 150 ps by the plan's target table, where
       the plan credits about 200 ps. A south slice's event stages stand beside
       the crossbar, and with delays at about half at the fast corner such a
       hop has about 25 ps of data delay against 13 ps of variation and 8 ps
       of hold uncertainty before any branch offset. It fails hold on every
       bit of the bus.
     - low
     - None in the clock plan, since every bus must change branch once in
       each direction. Hold repair pads these hops at the fast corner, and
       the delay cells count against the 8% hold buffer limit. With the fix
       of C2 the change of branch lies between the two transport stages.
     - flat timing at the fast corner, hold of the crossbar to transport and
       transport to transport paths, and the cell area script (hold buffers)
   * - C4. Scan hops between branches
     - Only the top's four chains cross branches, because each partition
       chain runs from a top port through one slice and back. They are
       stitched by placement, and the transport stages and landing buffers
       lie among centre registers, so a chain can change branch at any
       neighbouring pair of flops. Such a hop has only a clock-to-output
       delay and a short wire, about 20 ps at the fast corner, against 13 ps
       of variation and 8 ps of hold uncertainty, and fails hold in shift
       mode. Lockup latches are planned only where ``clk_reg`` flops join a
       ``clk_core`` chain.
     - low
     - Stitch each of the top's chains in branch order, so that it changes
       branch at most four times, and let hold repair in shift mode pad
       those hops.
     - flat timing in shift mode at the fast corner, hold of the scan paths,
       and the scan shift simulation
   * - C5. Branch balance holds at one corner only
     - The delay buffers set each branch within half a buffer of its target
       at the corner where the clock stage runs. At the other corner the
       offset moves by the difference in speed-up between the delay buffers
       and what they stand in for, the partition's own tree for a partition
       branch and also two SLVT ``BUFx16f`` of the H-tree for the centre
       branch. A 150 ps chain whose cells gain 10% more from slow to fast
       than the partition's clock buffers leaves 15 ps at the fast corner.
       The hop from the slice's report output register to the first report
       stage has about 30 ps of data delay there against 10 ps of variation
       and 8 ps of hold uncertainty, and fails hold.
     - low
     - Build each chain from the cell type and threshold voltage of the tree
       it stands in for, state the corner at which the balance is set, and
       report each branch's offset at both corners.
     - the clock script on the flat design at the slow and fast corners, and
       flat timing at the fast corner, boundary hold
   * - C6. Branch balance is a snapshot of the partition view
     - The delay buffers are sized from the view's clock latency when the
       top's clock stage runs. If the slice is rebuilt or changed by an ECO
       later, for example with another skew bound for the tree builder, a
       latency change of 30 ps leaves all five branches 30 ps off. It then
       appears at every boundary and in the skew across the hierarchy. A new
       outline moves the taps and changes the runs of C2 in the same way.
     - low
     - Make the top's clock stage depend on the slice's timing view, so that
       a change to the view rebuilds the branches, and have the clock script
       fail when a branch is more than half a buffer from the current view's
       latency.
     - the clock script on the flat design after each rebuild or ECO of the
       slice
   * - C7. Input port hold counts only the skew among port registers
     - The event port registers are on the centre branch, whose clock runs
       from the south pin to the die centre and back, about 350 ps. The
       input's reference is a fixed time with no clock path, so none of that
       path is common. At the slow corner, where hold is also checked, 5% of
       it (17.5 ps) adds to the 8 ps hold uncertainty, and a pin with only a
       buffer before its register fails hold. If the mean arrival is taken
       at the slow corner and applied at the fast one, where the registers
       clock at about half of it, the 0 ps minimum output delay of the
       report output fails hold by more than 100 ps.
     - low
     - The reference is the mean arrival at the port registers in the
       corner under analysis, and hold repair at the ports covers 5% of
       their insertion delay as well as their skew (Specification, Port
       budgets).
     - flat timing at the slow and fast corners, hold at the event inputs
       and the report output, and the port budget check of sign-off
   * - G1. The hold estimate on the extraction rules was listed as a setup
       lever
     - Its one trial gained the slice 13.6 ps of setup but took the top from
       +49.2 to -13.9 ps and flat timing from +42.8 to -12.3 ps, through
       ``u_slice1/rpt_data[42]`` driving a 169 ps slew into the spine, and
       skew across the hierarchy rose from 40.6 to 76.8 ps. At 1.2 GHz the
       top and flat timing are the figures that miss.
     - medium
     - It is judged as a hold and area lever, on flat slack, with a fixed
       drive on the report outputs and the report-link budgets measured
       again.
     - flat timing and skew of the grade with and without it (run record
       1.2 GHz grade)
   * - G2. The partition budgets are absolute, and the 1.1 GHz values fail
       the slice's scan outputs
     - The spine's share of ``scan_out`` was 623.6 ps with 54.0 ps of flat
       slack, so the slice used 204.4 ps. With a 625 ps budget at 833 ps the
       slice keeps 181 ps, and its own sign-off misses by about 23 ps while
       flat timing passes.
     - medium
     - The budgets were derived again from flat timing at 833 ps before the
       slice's first run at the new clock (specification, 1.2 GHz grade).
     - the grade's budget table and the slice's sign-off at 833 ps (run
       records Budget study at 1.2 GHz and 1.2 GHz grade)
   * - G3. An IR split as before fails a grade that meets 3%
     - With macro power scaled to the clock the slice reaches about 0.73% of
       1.0% and the top about 2.08% of 2.0%, 2.81% in all, and the top fails
       its share. Its grid has no cheap lever left.
     - medium
     - The grade's limits share the 3% out as 0.85% and 2.15%.
     - the IR check of both levels in the grade's sign-off, and
       ``check-ir`` of the grade in ``make checks``
