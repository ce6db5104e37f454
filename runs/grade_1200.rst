1.2 GHz grade
=============

The grade is release 1.2's design with ``clk_core`` at 833 ps
(specification, 1.2 GHz grade). It was built with ``make grade-1200`` at 8
threads from release 1.1's sources with ECO 1's patches, on the partition
budgets of the budget study (run record Budget study at 1.2 GHz), and signed
off at both levels with ``signoff run`` on ``signoff/dta_slice_1200.toml`` and
``signoff/dta_1200.toml``. The flat checks ran with ``make checks`` for the
grade. Every run kept the stock flow of release 1.2 and changed only what
each section gives.

First run
---------

The first run used the stock flow at 833 ps. The partition passed sign-off
at once, with 13.5 ps of setup, 2.4 ps of hold at the fast corner and 0.835%
of IR drop on VDD against its 0.85% share. The top's timing checks alone (sign-off
with ``--only`` on its timing groups) passed on the partition's views
(+18.3 ps setup, +0.5 ps hold), but flat timing of both
levels missed setup by 1.5 ps from an idle scan input into a partition's scan
chain::

      292.0  810.1 ^ input external delay
       75.5  987.1 ^ rebuffer749/Y (BUFx2_ASAP7_75t_L)
       85.7 1072.8 ^ load_slew12129/Y (BUFx2_ASAP7_75t_R)
       66.7 1179.8 ^ u_slice1/scan_in_buffer2/Y (BUFx2_ASAP7_75t_R)
       58.9 1238.7 ^ u_slice1/hold4648/Y (HB1xp67_ASAP7_75t_R)
      466.0 1299.0   clock network delay (propagated)
       -1.5   slack (VIOLATED)

A trial build of the hold estimate on the extraction rules (below) then
stopped at the top's scan stitch, because its clean folder had no release
1.2 partition. The stitch had read the partition's chain table from release
1.2's folder, so the first top was stitched to the 1.1 GHz partition's chain
order. The stitch now reads the grade's table.

Second run: idle scan inputs at 30%
-----------------------------------

The idle scan inputs took 30% of the period (250 ps) in place of 35%, as the
1.1 GHz grade had gone from 40% to 35% for the same path class. Flat timing
then missed by 3.2 ps on another scan input, ``scan_in[11]`` into
``u_slice0``. The top's own timing on the partition's views read +18.5 ps on
the same path::

   flat:   1242.9 arrival, 1239.7 required at u_queue.g_store[2].data[135]/SI, -3.2 ps
   views:  1095.7 arrival at u_slice0/scan_in[7], library setup time 148.3, +18.5 ps

The view's setup arc at that pin is 21.7 ps more optimistic than the path
inside the partition, whose capture clock runs 299 ps from the partition's
clock pin under the early derate. The top's repair therefore saw no setup
miss on these paths and left them as slew repair had buffered them, with
weak BUFx2 cells at 80 to 93 ps each. A lower budget only relaxed the top
further: the spine's part grew from 303 to 311 ps.

Third run: a layout margin on the scan inputs
---------------------------------------------

The top's layout stages read ``constraints/dta_1200.flow.sdc`` after the
grade's constraints. It times the scan inputs against 290 ps, 40 ps more
than sign-off does, so that the top's repair sees those paths as it would
with the partition's inner derate. Sign-off and the hand-off constraints keep
250 ps.

The grade's top pins had also moved: the pin placer put 910 of the 1,010
signal pins elsewhere than in release 1.2's top. The grade's top floorplan now
reads ``flow/dta/pin_plan_1200.txt``, which ``make pin-plan-1200`` wrote from
release 1.2's routed top, so the grade keeps release 1.2's pins.

The route of this layout left an M6 short between a tie cell's wire to a
report queue macro (``net6074`` to ``wmask_in[20]``) and a scan enable net,
which every further round of the router kept. Routing the two nets again
moved the short to another scan enable net at the same place. The route stage
now takes the wires of every net within 2 um of such a short and routes them
again on their guides. Release 1.2's routes have no short, so its layouts
stay byte for byte (``check-release-layouts``). The ECO stage then ended at
+8.5 ps of setup and +4.9 ps of hold by the flow's own timing, the scan
inputs at 290 ps.

Sign-off
--------

The partition's layout of the first run and the top's of the third run were
signed off with ``--record`` on commit ``161f8c4``, the partition from 08:08
and the top from 08:13 UTC, at 14 cores. Both gave SIGNOFF PASS, the
partition with 28 checks and the top with 29, the levels check among them.
``make checks`` then ran for both grades, on release 1.2's sign-off folders
and these two, from 09:05 to 09:32 UTC. It passed 12 of 12 for release 1.2,
``check-release-layouts`` among them, and 10 of 10 for the grade: latency 6
cycles, every chain shifted (8 of 8 and 36 of 36), no unknown control output,
hold cells 5.93% of the slice's cell area and 4.81% of the top's, SLVT
9.8%, and utilization 53.8% at the start and 55.8% routed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dta_slice_1200``
     - ``dta_1200``
     - Flat (``make checks``)
   * - setup, every mode and corner
     - +13.5 ps
     - +14.0 ps
     - +16.2 ps
   * - hold, every mode and corner
     - +2.4 ps
     - +3.8 ps
     - +2.9 ps (the report outputs of ``u_slice3``)
   * - IR drop, VDD and VSS
     - 0.835%, 0.784% (share 0.85%)
     - 2.082%, 2.004% (share 2.15%)
     - 2.92% added, against 3%
   * - power
     - 164.8 mW
     - 706.3 mW
     -
   * - mutants caught, all and control
     - 27 of 30, 17 of 20
     - 29 of 30, 19 of 20
     -
   * - tap spread, insertion delay, skew
     -
     -
     - 6.5 ps, 523.8 ps, 70.9 ps

The IR drops came where the plan put them (about 0.73% and 2.08%): the top's
on VDD is 13.1 mV in ``u_slice1`` at its M5 straps, and the slice's own is
5.3 mV at a clock buffer at its north edge, 0.015 points under its share
(G3).

The grade's sign-off bench holds ``test=pace_reset`` in place of
``test=reset_both`` (F2). Its top drew the same 30 and 20 mutants as
release 1.2's top and ECO 1's, and every mutant had the same verdict in all
three. The two survivors are release 1.2's (bit 1 of the merge's round-robin
pointer, and ``lookup_ready`` high during the sweep). No mutant was caught
only by ``test=pace_reset``, and none that release 1.2 caught was missed
without ``test=reset_both``. The sign-off command stops a mutant at its first
failing run, so the run named as the catcher moved for a few mutants when
the runs' times changed.

Hold estimate on the extraction rules (G1)
------------------------------------------

The design review asked that the partition's hold estimate on the extraction
rules be judged as a hold and area lever, on flat slack, with a fixed drive
on the report outputs and the report-link budgets measured again. The trial
was a copy of commit ``9b2f711`` with the stitch fix, in which the
partition's route and ECO stages read the kit's extraction rules and every
``rpt_valid`` and ``rpt_data`` output was driven by a ``BUFx4_ASAP7_75t_R``
held by ``set_dont_touch`` from placement on. It was compared with the first
run, whose top constraints it shared. The partition's figures are the flow's
own, and flat timing ran on the sign-off parasitics of both levels.

.. list-table::
   :header-rows: 1

   * - Figure
     - Stock (first run)
     - Trial
   * - partition, setup at the end of its ECO stage (flow)
     - +15.7 ps
     - +3.5 ps
   * - partition hold cells
     - 5.93% of cell area
     - 5.34%
   * - top hold cells
     - 4.39%
     - 5.12%
   * - flat setup, slow corner
     - -1.5 ps
     - +11.0 ps
   * - flat hold, fast corner
     - +0.5 ps
     - +0.7 ps
   * - boundary hold
     - +6.8 ps
     - +16.7 ps
   * - insertion delay
     - 525.0 ps
     - 557.7 ps
   * - skew across the hierarchy
     - 54.3 ps
     - 77.3 ps
   * - report outputs, flat setup slack
     - not read
     - +143.6 ps (``u_slice1``)

Measured again on the trial, the spine's late share of the report outputs
was 468.2 ps and their early share -27.1 ps, within 4 ps of the grade's
budget derivation, and the report credit's late share fell from 332.9 to
245.5 ps. The fixed drive held the report link: its flat setup slack stayed
above 140 ps, where the earlier trial at 1.1 GHz lost it. The lever saved
0.6 points of partition hold area and cost the top 0.7 points, 12 ps of the
partition's own setup and 23 ps of skew across the hierarchy, which came
to 77.3 ps of the 100 ps allowed. Flat setup was better, but on the scan
input paths that the third run closes another way. The grade keeps the
layer values, and the trial was not committed.

Router markers (F1)
-------------------

Each route of the grade's top left the 36 markers of the held M7 tracks that
the run record Router markers at the end of the top's route describes, 12
shorts and 24 end-of-line markers at twelve event input pins, all against an
obstruction and none between nets. The grade's partition routed with none.

Not run
-------

No clean-checkout ``make signoff`` with the release bars was run for the
grade, so release 2.0 is not made. Sign-off's DRC drew its default windows
only, 51 of the partition's 252 and 252 of the top's 1,260. The trial of the
hold estimate was not signed off, and its partition figures are the flow's.
