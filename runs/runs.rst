Runs
====

One row for each run that reached a stage and was read. Slack is at the slow
corner in ps, with 5% OCV, the 10% macro derate and the setup uncertainty.
Hold is before any hold repair. Overflow is from a global route. Area is the
design area as the placer counts it, macros included. From the first full pass
on, slack and hold are sign-off's, over every mode and corner with extracted
parasitics. The flow's figures at each stage of the latest run are in
`the stage table <stages.rst>`_.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `Trial synthesis <trial_synthesis.rst>`_
     - 15503e1
     - ``dta_slice``, ``dta``
     - synthesis
     - +2 (estimate)
     - 
     - 
     - 
     - 
     - 12,095 (slice, 5 ways)
   * - `First placement <first_placement.rst>`_
     - 5b283e6
     - ``dta_slice``
     - global placement and setup repair
     - -5.5
     - -23.0
     - -8.6
     - 0 (trial)
     - not run
     - 12,994 (54%)
   * - `First placement <first_placement.rst>`_
     - 5b283e6
     - ``dta``
     - global placement and setup repair
     - +45.0
     - 0
     - -8.9
     - 0 (trial)
     - not run
     - 102,830 (86%, slices included)
   * - `First full pass <first_full_pass.rst>`_
     - a831cfa
     - ``dta_slice``
     - GDS and a whole sign-off run
     - +16.4
     - 0
     - +10.1
     - 0
     - 0 (only stock markers)
     - 13,405 (56%)
   * - `First full pass <first_full_pass.rst>`_
     - a831cfa
     - ``dta``
     - GDS and a whole sign-off run
     - met
     - 0
     - met
     - 0
     - 0 router violations, deck not finished
     - 7,124 (own cells, macros aside)
   * - `First full pass, fourth runs <first_full_pass.rst>`_
     - cdf873b
     - ``dta_slice``
     - GDS and a whole sign-off run, passed
     - +19.9
     - 0
     - +10.9
     - 0
     - 0
     - 13,270 (56%)
   * - `First full pass, fourth runs <first_full_pass.rst>`_
     - cdf873b
     - ``dta``
     - GDS and a whole sign-off run, open on IR drop and DRC
     - +19.1
     - 0
     - +0.8
     - 0
     - 18 (M4.S.2)
     - 103,675 (86%, slices included)
   * - `Slice DRC at the state macro pin edges <slice_drc.rst>`_
     - 5a9f68b
     - ``dta_slice``
     - GDS, and the deck's rules from M1 up over the whole slice
     - +12.9 (flow's, SS and FF)
     - 0
     - +11.7 (flow's, after the ECO)
     - 0
     - 0 beyond stock (48 M4.S.2 before)
     - 13,270 (56%)
   * - `Clock across the hierarchy <clock_hierarchy.rst>`_
     - 724d603
     - ``dta``
     - sign-off timing and flat timing, branches with LVT buffers, before the
       20 ps routing allowance of that commit
     - +11.5
     - 0
     - +1.7
     - 0
     - not run
     - not read
   * - `Partition budgets <partition_budgets.rst>`_
     - 0693726
     - ``dta_slice``
     - derived budgets, synthesis to the ECO, twice
     - -3.0 (flow's, before the ECO)
     - 
     - -3.9 (flow's, before the ECO)
     - 0
     - ECO route not closed (4 and 16)
     - 
   * - `Clock across the hierarchy <clock_hierarchy.rst>`_
     - dc0e270
     - ``dta_slice``
     - GDS and a whole sign-off run, passed
     - +19.9
     - 0
     - +10.9
     - 0
     - 0
     - 13,270 (56%)
   * - `Clock across the hierarchy <clock_hierarchy.rst>`_
     - dc0e270
     - ``dta``
     - GDS and a whole sign-off run, open on IR drop and one hold endpoint
     - +27.6
     - 0
     - -8.0
     - 0
     - 0
     - 103,662 (86%, slices included)
   * - `Release 1.0, first run <release_1_0.rst>`_
     - b9be3c7
     - ``dta_slice``, ``dta``
     - clean-checkout ``make signoff`` with the release bars, the flow of
       ``dc0e270`` repeated; slice passed, top failed on IR drop and hold
     - +19.9 (slice), +27.6 (top)
     - 0
     - +10.9 (slice), -8.0 (top)
     - 0
     - 0
     - 13,270 (slice), 103,662 (top)
   * - `Top IR drop, in the flow <top_ir.rst>`_
     - 87aee0b
     - ``dta``
     - GDS and a whole sign-off run with ``--record``, open on IR drop,
       gate-level runs failed with seed 3
     - +22.3
     - 0
     - +3.7
     - 0
     - 0
     - 103,634 (86%, slices included)
   * - `Release 1.0 <release_1_0.rst>`_
     - 1f0d0ac
     - ``dta_slice``, ``dta``
     - clean-checkout ``make signoff`` with the release bars
     - +19.9 (slice), +22.3 (top)
     - 0
     - +10.9 (slice), +3.7 (top)
     - 0
     - 0
     - 13,270 (slice), 103,634 (top)
   * - `Wide partition straps <top_ir.rst>`_
     - c95067e
     - ``dta_slice``, ``dta``
     - GDS and whole sign-off runs with ``--record``, both passed
     - +12.4 (slice), +17.2 (top)
     - 0
     - +8.6 (slice), +5.4 (top)
     - 0
     - 0
     - 13,303 (slice), 103,719 (top)
   * - `Hold cells of the top <top_hold.rst>`_
     - bae8a3e
     - ``dta_slice``, ``dta``
     - GDS and whole sign-off runs without ``--record``; the top passed all
       but ``record``
     - +12.4 (slice), +28.1 (top)
     - 0
     - +8.6 (slice), +4.4 (top)
     - 0
     - 0
     - 13,303 (slice), 103,443 (top)
   * - `Second M7 wires <clock_twins.rst>`_
     - e423867
     - ``dta``
     - six tries from the clock stage; GDS and a whole sign-off run, open on
       ``levels`` and ``record``
     - +36.4
     - 0
     - +3.7
     - 0
     - 0
     - 103,440 (86%, slices included)
   * - `Partition budgets, third run <partition_budgets.rst>`_
     - ce839c7 with the budgets in the slice's constraints (not committed)
     - ``dta_slice``, ``dta``
     - synthesis to the top's ECO; not signed off
     - +37.3 (slice, flow's), -93.5 (top, flow's, after its last ECO round)
     - 
     - +9.8 (slice, flow's), +5.2 (top, flow's)
     - 0
     - not run
     - not read
   * - `Second M7 wires <clock_twins.rst>`_
     - ce839c7
     - ``dta_slice``, ``dta``
     - GDS and whole sign-off runs with ``--record``, both passed
     - +12.4 (slice), +36.4 (top)
     - 0
     - +8.6 (slice), +3.7 (top)
     - 0
     - 0
     - 13,303 (slice), 103,440 (top)
   * - `Second M7 wires <clock_twins.rst>`_
     - 735d4cf
     - ``dta_slice``, ``dta``
     - clean-checkout ``make signoff`` with the release bars, both passed,
       the same final DEFs
     - +12.4 (slice), +36.4 (top)
     - 0
     - +8.6 (slice), +3.7 (top)
     - 0
     - 0
     - 13,303 (slice), 103,440 (top)
   * - `Partition budgets, pin plan <partition_budgets.rst>`_
     - dda0612
     - ``dta_slice``, ``dta``
     - ``make views`` with the pin plan and the shared stage reports; every
       stage's DEF the same as on ``ce839c7``
     - +12.4 (slice), +36.4 (top), the layouts of ``ce839c7``
     - 0
     - +8.6 (slice), +3.7 (top)
     - 0
     - 0
     - 13,303 (slice), 103,440 (top)
   * - `Partition budgets, fourth run <partition_budgets.rst>`_
     - 524cbd6
     - ``dta_slice``, ``dta``
     - GDS and whole sign-off runs with ``--record``, both passed; the
       layouts were made on ``5aeffc2`` with the budgets, before the shared
       stage reports and a comment of the constraints
     - +20.3 (slice), +49.2 (top)
     - 0
     - +8.8 (slice), +4.0 (top)
     - 0
     - 0
     - 13,233 (slice), 103,451 (top)
   * - `Partition budgets, fourth run <partition_budgets.rst>`_
     - 524cbd6
     - ``dta_slice``, ``dta``
     - clean-checkout ``make signoff`` with the release bars, both passed,
       the same final DEFs as the worktree runs
     - +20.3 (slice), +49.2 (top)
     - 0
     - +8.8 (slice), +4.0 (top)
     - 0
     - 0
     - 13,233 (slice), 103,451 (top)
   * - `Partition route stage on the extraction rules <partition_rcx.rst>`_
     - 9d75d46 and the change
     - ``dta_slice``, ``dta``
     - ``make signoff`` and ``make checks`` in a worktree; slice passed, top
       failed on setup, not landed
     - +33.9 (slice), -13.9 (top)
     - -164.6 (top)
     - +8.8 (slice), +5.0 (top)
     - 
     - 0
     - 
   * - `Releases 1.1 and 1.2 <release_1_1.rst>`_
     - f56a079
     - ``dta_slice``, ``dta``, ECO 1
     - clean-checkout ``make signoff`` with the release bars; both levels
       passed, the ECO failed its record check on one power figure
     - +20.3 (slice), +49.2 (top and ECO)
     - 0
     - +8.8 (slice), +4.0 (top and ECO)
     - 0
     - 0
     - 13,233 (slice), 103,451 (top)
   * - `Release 1.2 <release_1_2.rst>`_
     - 76a2d9e
     - ``dta_slice``, ``dta``, ECO 1
     - clean-checkout ``make signoff`` with the release bars; both levels and
       the ECO passed, ``make checks`` 11 of 11, the same final DEFs as the
       run of ``f56a079``
     - +20.3 (slice), +49.2 (top and ECO)
     - 0
     - +8.8 (slice), +4.0 (top and ECO)
     - 0
     - 0
     - 13,233 (slice), 103,451 (top)
   * - `Router markers at the end of the top's route <router_markers.rst>`_
     - 76a2d9e
     - ``dta_slice``, ``dta``, ECO 1
     - release 1.2's logs and layouts read, and the router's checker run
       alone on the top's route and final databases and on ECO 1's final
       one, with no flow or sign-off run
     - not read
     - 
     - 
     - 0
     - 36 router markers against held M7 tracks at the route and ECO
       stages, 0 on the final databases of the top and ECO 1
     - not read
   * - `Budget study at 1.2 GHz <budget_study_1200.rst>`_
     - 9b2f711
     - ``dta_slice``, ``dta``, flat
     - release 1.2's routed levels timed at 833 ps with their sign-off
       parasitics, no new layout
     - -54.5 (slice), -33.2 (top and flat)
     - -1,100 (slice), -285 (top), -1,108 (flat)
     - +4.8 (flat, fast corner)
     - 
     - 
     - not read
   * - `1.2 GHz grade <grade_1200.rst>`_, first run
     - 9b2f711
     - ``dta_slice_1200``, ``dta_1200``
     - both levels routed at 833 ps; the partition passed sign-off, flat
       timing missed setup by 1.5 ps on an idle scan input
     - +13.5 (slice), +18.3 (top), -1.5 (flat)
     - 
     - +2.4 (slice), +0.5 (top and flat)
     - 
     - 0
     - 13,114 (slice, clock stage)
   * - `1.2 GHz grade <grade_1200.rst>`_, hold estimate on the extraction
       rules with a fixed report drive (G1)
     - 9b2f711 with the change, not committed
     - ``dta_slice_1200``, ``dta_1200``
     - both levels to their views, flat timing on sign-off's parasitics
     - +3.5 (slice, flow), +11.0 (flat)
     - 
     - +0.7 (flat)
     - 
     - 
     - not read
   * - `1.2 GHz grade <grade_1200.rst>`_, third run
     - 161f8c4
     - ``dta_slice_1200``, ``dta_1200``
     - both levels passed sign-off with ``--record``, ``make checks`` of
       both grades
     - +13.5 (slice), +14.0 (top), +16.2 (flat)
     - 0
     - +2.4 (slice), +3.8 (top), +2.9 (flat)
     - 0
     - 0
     - not read
