Release 1.0
===========

Release 1.0 is the design of commit ``1f0d0ac``, signed off as far as the
release run below shows. The design is not signed off: the top's IR drop
and three of the project's own targets stay open (section Open). This
record holds the two clean-checkout runs of ``make signoff`` made for the
release, and the changes between them.

How the runs were made
----------------------

Each run began from a fresh clone of the repository, in a folder beside
the working one so that sign-off's comparison with the locked limits could
run (outside it the lock check reads as not applicable), with ``build/`` a
link to an empty folder. The command, with the flow pinned to 8 threads::

    taskset -c 0-9 make signoff CPUS=0-7 THREADS=8 SIGNOFF_FLAGS="--release -j 10"

``SIGNOFF_FLAGS`` passes ``--release`` to both sign-off runs, so the release
bars apply, and an item on the pending list fails instead of standing open.
The first run used ``taskset -c 0-7`` and ``-j 8``. ``make signoff`` builds
both levels from the RTL to their views and databases, runs sign-off on the
partition and then on the top, then ``make checks``, and fails if any of
these fails.

First run: commit ``b9be3c7``
-----------------------------

The first run was made at the start of this pass, on the design of the
previous one (its flow is that of commit ``dc0e270``), from 21:33:26 to
22:39:21 UTC on 2026-12-23 (66 minutes). ``make`` ended with status 2.
The flow repeated the previous machine's layouts exactly: the top's ECO read
the same +1.8 ps, and sign-off's record check found every figure of
``runs/signoff.csv`` within its bounds (39 of 39 in the slice, 40 of 40 at
the top).

.. list-table::
   :header-rows: 1

   * - Level or target
     - Result
   * - ``dta_slice``
     - SIGNOFF PASS under the release bars, 29 checks passed; not
       applicable: frozen, antenna, rebuilt, levels, faults
   * - ``dta``
     - SIGNOFF FAIL under the release bars: 28 passed, ir (5.39% and 5.71%)
       and slack (hold -8.0 ps at one endpoint) failed
   * - ``make checks``
     - 6 of 10 passed. Failed: flat timing (setup -6.5 ps, hold -7.3 ps),
       hold cells (8.32%), IR sum (5.97%), and the target as a whole

Changes between the runs
------------------------

Each change was judged on the top's flow and sign-off's checks alone, then
on one whole sign-off run of the top with ``--record`` and ``make checks``.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
     - Effect
   * - ``24bc5fa``, ``370f8e0``
     - the top's M8 straps alternate every 3.024 um, and the stacks over
       the partitions and the report queue fill each M8 strap (run record
       Top IR drop); the V7 arrays are the kit's VIA78
     - IR drop 5.39% and 5.71% to 3.38% and 3.42%; the generated V7 arrays
       had left 420 V7.M7.EN.1 markers, which VIA78 removed
   * - ``241d8f0``, ``87aee0b``
     - the top's ECO reads its final extraction back and repairs hold to
       3 ps, slew, and setup to 5 ps, three rounds at most
     - the hold miss into the report queue macro (-8.0 ps) is gone;
       sign-off hold +3.7 ps, setup +22.3 ps
   * - ``a518af3``, ``179d409``
     - the scan inputs' function-mode budget at the top goes from 40% to
       35% of the period
     - flat setup -6.5 ps to +9.8 ps
   * - ``cc2430a``
     - the top's chains take the registers of one clock gate after another
       within each branch
     - top hold cells 8.2% to 6.8% of cell area in the first build, 7.1%
       after the ECO rounds
   * - ``8a2260b``
     - the RTL assertions hold from the first reset of 4 cycles, not from
       any low at ``rst_n``
     - the top's gate-level runs with seed 3 had failed at 3 ns on a random
       low and high of the reset pipeline before the pin's reset arrived;
       both synthesized netlists are unchanged

Two other tries were made for the hold cells and did not land: hold repair
with the larger delay cells only (HB2xp67 to HB4xp67: 11.1%, and HB4xp67
alone: 12.7% with setup broken), and hold margins of 0 ps at the clock stage
and 1 ps at the route stage (8.6%). A second column of cuts in the
partition stacks, which the 0.12 um partition straps allow only staggered,
was not built: pdngen gave one column for every setting tried.

The whole sign-off run of the top on the flow of commit ``87aee0b``
(``--record``) failed only its gate-level runs with seed 3, which commit
``8a2260b`` mends, with IR drop open. Its figures are those of
``runs/signoff.csv``.

Release run: commit ``1f0d0ac``
-------------------------------

The release run was made from 00:07:00 to 01:00:12 UTC on 2026-12-24
(53 minutes), on commit ``1f0d0ac``; the flow's stages took 721 s of it,
and ``make`` ended with status 2. Its layouts equal those of the whole top
run on the flow of ``87aee0b``: sign-off's record check found all 40 of the
top's figures within bounds of ``runs/signoff.csv``, and 39 of 39 in the
slice. Excerpt of its log::

    SIGNOFF PASS dta_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    FAIL  ir           0 of 2 items passed, 664 s
    PASS  gatesim      24 of 24 items passed, 748 s
    PASS  drc          3 of 3 items passed, 1340 s
    PASS  record       40 of 40 items passed, 0 s
    SIGNOFF FAIL dta (not signed off): 29 passed; failed: ir; not applicable: frozen, antenna, rebuilt, faults
    check-flat-timing    FAIL worst setup 9.8 ps, worst hold -6.4 ps
    check-boundary-hold  PASS worst boundary hold 40.5 ps
    check-clock          PASS tap spread 5.8 ps, insertion delay 591.2 ps, skew 68.2 ps
    check-hold-buffers   PASS hold buffers 7.14% of cell area at most
    check-slvt           PASS SLVT share 6.0% at most
    check-ir             FAIL IR drop 3.67% over both levels
    check-utilization    PASS utilization 53.7% at the start, 55.6% final
    check-latency        PASS worst latency 6 cycles
    check-scan           PASS shifted: dta_slice 8 of 8 chains, dta 36 of 36 chains
    check-xprop          PASS unknown control outputs: rtl 0 of 445, netlist 0 of 445

.. list-table::
   :header-rows: 1

   * - Figure
     - First run (``b9be3c7``)
     - Release run (``1f0d0ac``)
   * - top verdict under the release bars
     - FAIL: ir, slack
     - FAIL: ir
   * - top setup / hold, every mode and corner
     - +27.6 / -8.0 ps
     - +22.3 / +3.7 ps
   * - top IR drop, VDD / VSS
     - 5.39% / 5.71%
     - 3.38% / 3.42%
   * - top power
     - 648.3 mW
     - 648.4 mW
   * - slice setup / hold
     - +19.9 / +10.9 ps
     - +19.9 / +10.9 ps
   * - flat setup / hold
     - -6.5 / -7.3 ps
     - +9.8 / -6.4 ps
   * - boundary hold
     - +30.7 ps
     - +40.5 ps
   * - insertion delay, skew, tap spread
     - 581.1, 54.7, 3.7 ps
     - 591.2, 68.2, 5.8 ps
   * - hold cells, top
     - 8.32%
     - 7.14%
   * - IR sum of both levels
     - 5.97%
     - 3.67%

The slice was rebuilt in both runs and gave the same layout, since none of
the changes touched it. The continuous-integration script was also run on a
clean clone of ``1f0d0ac`` with an empty ``HOME``, while the release run
went on: all 8 of its steps passed.

Open
----

- ``dta:ir:drop/VDD`` and ``dta:ir:drop/VSS``: 3.38% and 3.42% against the
  top's share of 2.0%. The rest of the drop lies in the partitions' 0.12 um
  M5 straps between their middle, where sign-off draws the partition's
  current, and the nearest cut (run record Top IR drop).
- ``dta_ir_drop_sum``: 3.67% against 3%, for the same reason.
- ``dta_flat_hold``: -6.4 ps on the top's ``rpt_data`` outputs in flat
  timing, whose port reference is the mean clock arrival of every register
  of the flat netlist, 69 ps later than the top's output registers; the
  top's sign-off meets these ports.
- ``dta_rebudget``: the derived partition budgets are not in the slice's
  constraints (run record Partition budgets).

Not run for the release: the partition budgets were not measured again on
its layouts, and sign-off's DRC deck drew 252 of the top's 1,260 windows,
as it does by default.
