Top IR drop
===========

The top's static drop was 5.39% on VDD and 5.71% on VSS in the fourth runs
of the first full pass, against the top's share of 2.0%. This study changed the
top's power grid, rebuilt the top from its grid stage to GDS on the partition
of those runs (the top's flow before the clock branches of the clock work),
and ran sign-off's ir, drc, lvs, routing, slack and electrical checks alone on
it. It took the top to 3.32% and 3.40%. The grid change first stood on a
branch outside main, which did not survive the replacement of the machine; it
was written into the top's grid stage again from this record (commit
``24bc5fa``), and the section In the flow below gives its figures there.

.. image:: dta_ir_map.png
   :width: 600

The picture is drawn by ``scripts/ir_map.py`` from sign-off's ir output of
the whole sign-off run of the top on the flow of commit ``87aee0b``, with the
grid of this study in the flow (section In the flow), by
``$PYTHON_EXE scripts/ir_map.py build/signoff/dta/ir build/dta/final.def
runs/dta_ir_map.png --lef`` with the technology LEF, the report queue macro's
LEF and the partition's abstract. Each partition gets one figure from the analysis, its worst pin,
so a partition is hatched in that pin's band and the pin itself is a solid
square. The grey bands in the channel between the slice rows are M8 straps,
which cross the whole die 3.024 um apart.

Cause
-----

Sign-off's analysis draws each partition's 151 mW at the middle of each of
its M5 straps, 4.2 mA on each of the 57 straps of a net. The fourth run's
M8 pair straddled that point, and the nearest stack of each net, 7 cuts in
one column, sat 1.26 um up or down the 0.12 um strap. OpenROAD's analysis,
run outside sign-off on the same layout, sources and resistances, read the
same 5.39%. Its current map, with the kit's resistances, splits it so:

.. list-table::
   :header-rows: 1

   * - Part of the drop on VDD at ``u_slice1`` (191.218, 100.128)
     - mV
   * - M5 strap from the middle to the stack above it (1.26 um, 3.4 mA)
     - 16.5
   * - that stack's 7 cuts of V5, V6 and V7
     - 13.7
   * - the rest, M8 and M9 with V8
     - 3.7
   * - total
     - 33.9

The mesh alone, with the strap and the stacks taken as ideal, dropped
0.22%.

Fix
---

Two changes were made in the top's grid stage:

- The M8 straps alternate between the nets every 3.024 um, 2.0 um wide and
  1.0 um apart (35 pairs to a slice row pitch). The middle of each slice row
  lies in the 1 um gap between a VSS strap and a VDD strap, and each net has
  its next strap 3.5 um away on the other side, where the fourth run had
  7.6 um.
- Over the partitions the V5 and V6 cuts are single vias 0.128 um apart,
  15 rows to a strap, and the V7 cuts stand 80 nm apart on one M7 pad,
  25 rows. The nearest cut is 0.60 um from the middle. The spine keeps its
  7-cut stacks, now under twice as many M8 straps, and its routing still
  ended with no overflow and no router violation.

Each change was judged with the analysis outside sign-off before the flow
ran:

.. list-table::
   :header-rows: 1

   * - Top grid, on the fourth run's partition
     - VDD
     - VSS
   * - fourth run's grid (VDD outside sign-off, equal to sign-off's figure)
     - 5.39%
     - 5.71% (sign-off)
   * - filled stacks over the partitions alone
     - 3.73%
     - 3.82%
   * - filled stacks and alternating M8 straps
     - 3.32%
     - 3.40%

Sign-off then read the same figures on the rebuilt layout::

    OPEN  ir           0 of 2 items passed, 456 s
            fail drop/VDD: 3.3162 % (at most 2), 20.9 mV at u_slice1 (191.218, 100.128)
            fail drop/VSS: 3.4011 % (at most 2), 21.4 mV at u_slice1 (190.985, 99.908)

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth run
     - This run
   * - IR drop, VDD
     - 5.39% (33.9 mV)
     - 3.32% (20.9 mV)
   * - IR drop, VSS
     - 5.71% (36.0 mV)
     - 3.40% (21.4 mV)
   * - worst spot, both rails
     - ``u_slice1``, strap middle near (191.2, 100.1)
     - the same
   * - DRC markers (sign-off deck)
     - 18 (M4.S.2, inside ``u_slice0``)
     - 18 (M4.S.2, the same places)
   * - routing and LVS checks
     - passed
     - passed
   * - setup, sign-off, every mode and corner
     - +19.1 ps
     - +45.0 ps
   * - hold, sign-off, every mode and corner
     - +0.8 ps
     - +1.6 ps
   * - setup, flow's ECO stage, slow corner
     - +21.65 ps
     - +14.78 ps
   * - hold, flow's ECO stage
     - -0.01 ps
     - +2.90 ps
   * - overflow, router violations
     - 0, 0
     - 0, 0

The deck ran on 252 of the die's 1,260 windows, which it draws at random.
145 of them held cuts of the new stacks over the partitions (30,241 V6 cuts),
and no rule but the known M4.S.2 fired::

    OPEN  drc          3 of 4 items passed, 2613 s
            fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (31.78, 136.33) in dta, ...
    PASS  routing      6 of 6 items passed, 952 s
    PASS  lvs          7 of 7 items passed, 364 s

The router's own check, which holds the fixed wires to the LEF's rules, passed
too, so the 72 nm between the M6 pads holds. The flow's slack and hold come
from its ECO log. Sign-off's slack and electrical checks, run alone on this
layout, passed all 36 and 13 items.

Partition straps
----------------

The top's share cannot be met while the partition's straps are 0.12 um wide.
The 0.5 um of such a strap between the middle and the nearest M8 strap is
1.9 ohm, about 8 mV at 4.2 mA, and the cuts and the mesh add the rest. The
analysis outside sign-off, on this run's top grid with the partition's strap
pins widened in its LEF (same centres), read:

.. list-table::
   :header-rows: 1

   * - Partition strap width
     - VDD
     - VSS
   * - 0.12 um (this run)
     - 3.32%
     - 3.40%
   * - 0.216 um
     - 2.38%
     - 2.41%
   * - 0.312 um
     - 1.98%
     - 1.98%
   * - 0.408 um
     - 1.74%
     - not run

The kit allows these widths (odd multiples of 24 nm that the LEF's width
table lists), and the two nets' strap centres must then stand 0.384 um apart, or
0.576 um at 0.408 um. Two trial builds of the partition, outside the
repository, widened its straps in its grid stage. At 0.312 um its global
route ended with 41 gcell edges short of tracks, up to 145% of the capacity
near (69.5, 63.8) um, by the macros of way 0. At 0.216 um it routed globally
without overflow, but the router left 4,802 violations at the same place and
judged that the layout would not close, and the ECO stage's extraction then
found 1,119 shorts. A wider strap
is therefore a change of the partition's floorplan as well as of its grid,
and was not made here.

In the flow
-----------

The study's branch did not survive the replacement of the machine, so its
two changes were written into ``flow/dta/pdn.tcl`` again from this record
(commit ``24bc5fa``), with the report queue banks' stacks filled the same
way. The whole sign-off run of the top on that flow found 420 V7 cuts at the
ends of the generated V7 arrays with no M7 enclosure (V7.M7.EN.1), which the
study's sample of windows had not held; the arrays are now the kit's VIA78
repeated, whose M7 pad ends 11 nm past the last cut (commit ``370f8e0``).
The whole sign-off run of the top on the flow of commit ``87aee0b`` then
passed DRC on its 252 windows and read::

    OPEN  ir           0 of 2 items passed, 789 s
            fail drop/VDD: 3.38 % (at most 2), 21.3 mV at u_slice1 (191.218, 100.128)
            fail drop/VSS: 3.4173 % (at most 2), 21.5 mV at u_slice1 (190.985, 99.908)
    PASS  drc          3 of 3 items passed, 1312 s
    PASS  routing      6 of 6 items passed, 802 s

These lie 0.06 and 0.02 points above the study's figures, on a top that
also has the clock branches and the filled bank stacks; that difference was
not analysed. The worst spot is the same strap middle.
The partition was not changed, so the top's share stays open, with the
partition straps of the section above as its cause.

Not run in the study
--------------------

Only the ir, drc, lvs, routing, slack and electrical checks of sign-off ran
on the study's layout, and the power check with the ir check. Clocks, equivalence,
the gate-level runs and the other checks did not, and the project's own
checks (``make checks``) did not either. The committed partition was not
rebuilt. The partition's power for the top's analysis came from a partial
sign-off run of the partition (power and lvs) on the fourth run's layout,
151.2 mW as before. The DRC deck sampled a fifth of the die. The 0.408 um
case was run on VDD only. The 2-column stacks that a 0.216 um strap centred
on a reserved M7 track would allow were not built.

Wide partition straps
---------------------

After release 1.0 the partition's straps were widened, and moved, in its grid
stage (``flow/dta_slice/pdn.tcl``), and the top lands three columns of
stacks on each of them (``flow/dta/pdn.tcl``). The record check of the
partition's sign-off holds these figures now (``runs/signoff.csv``).

Cause and fix
~~~~~~~~~~~~~

Sign-off's analysis draws an equal share of the partition's current at the
middle of each of its straps (4.1 to 4.8 mA read on the VDD straps of
``u_slice1`` in the release run), so each strap must be strong, not some.
``scripts/strap_ladder.py``, a resistor ladder of one strap fitted to the
study above (0.03 points from each of its four widths), split the release
figure of 3.38% into the 0.12 um strap from the middle to the cuts, the
single column of cuts, and about 0.5% in the mesh. The deck's M5.AUX.3 marks
every bend of an M5 shape, so a strap cannot be widened near its middle
alone, and the kit's widest M5 within the deck's 0.48 um is 0.408 um. The
straps are therefore 0.408 um wide for their whole length, centred 0.096 um
past a multiple of 0.192 um, so that three columns of stacks, at the centre
and 0.192 um to either side, stand between the top's reserved M7 tracks.
With the V5 and V6 cuts 0.096 um apart, the model gave 1.69% for 39 pairs.

Wide straps take M5, the only routing layer over the macros. The pairs were
placed where the partition of release 1.0 used little of it: in its final
DEF the wires took under 8% of M5 over the east key column, under 20% over
the column of way 4 and the west key column away from the pin edge, 40 to
60% in the rows between the state macros, and 40 to 80% in the channels
where they open into the gap. The pairs are 13 over the east key column,
8 and 7 over the column of way 4 and the west key column, 3 over the state
columns, 2 in each channel and 4 in the interface region, none within
1.4 um of a macro pin edge.

Tries
~~~~~

Each try ran the partition's flow from its grid stage at 8 threads and was
judged at detailed route; the first four stopped there with violations left.

.. list-table::
   :header-rows: 1

   * - Partition grid
     - Global route
     - Detailed route
   * - release 1.0: 57 pairs of 0.12 um, every 2.112 um
     - no overflow; tightest 120% at (59.3, 82.1)
     - no violation
   * - 57 pairs of 0.312 um every 2.112 um, rail vias up to three columns
     - no overflow after 36 extra passes; tightest 132% at (68.4, 66.1),
       M5 capacity 24% lower
     - 2,462 left, M2 to M4, in channel A at x 55 to 71 um, y 60 to 92 um
   * - 46 pairs of 0.408 um, 1.536 um apart over the key columns and way 4,
       7 over the state columns, rail vias of two columns
     - no overflow; tightest 119%
     - 1,296 left, on V4 and M5 at the corners of the west key macros
       facing the gap
   * - 39 pairs placed by M5 use, as above
     - no overflow; tightest 120% at (57.0, 114.0), 5.7% of the die over
       100% (6.6% in release 1.0)
     - 893 left at the same corners
   * - and placement filling four corners to half its density
     - no overflow; tightest 120%
     - 2 left, on one net at the pins ``raddr_in[0]`` of the state macros
       of way 1
   * - and a 60 nm strip of M5 closed inside each macro pin edge
     - no overflow; tightest 119% at (55.9, 83.2)
     - no violation, and none after the ECO
   * - and single cuts onto the macros' supply pins (below), the flow of
       commit ``c95067e``
     - no overflow; tightest 120% at (63.8, 66.1), 5.4% of the die over
       100%
     - no violation, and none after the ECO

The two remaining violations came from a via dropped onto the pin from the
M5 track just inside the macro's edge, whose M4 pad then lay inside the
macro beside its supply pin. Rerouting that net alone, with the strip
closed, left no violation, and the flow with the strip routed clean.

At the top, the stacks over the partitions are drawn after pdngen, which
centres its vias on a strap. The first top build gave each V5 and V6 cut the
54 nm square M6 pad that pdngen draws; 0.096 um apart, these stood 42 nm
apart where M6 wider than 33 nm needs 72 nm, and the router's check counted
555,984 markers. The pads are now 70 by 32 nm, 64 nm apart, and the top
routed with no violation.

The first whole sign-off of the top then failed LVS with one short from VDD
to VSS in the spine at (146.496, 308.880) um. The stream script merged the
partition's GDS under the top's cell names, and both levels have a via
``VIA45_1_2_58_58``: the partition's, under 0.408 um straps, has a 0.408 um
M5 pad, the spine's a 0.12 um one, so the partition's cell replaced the
spine's and bridged each spine strap pair. ``scripts/stream_gds.py`` now
gives a block's via cells the block's name as a prefix before the merge.

The next whole sign-off of the top failed DRC with 6,226 markers of M4.W.3
(an M4 shape whose height is an even multiple of 24 nm) in ``u_slice2``.
pdngen sizes each via onto a macro's 96 nm M4 supply pin to the overlap of
strap and pin, and the stream draws that pad but not the macro's pin. Under
0.12 um straps these vias had 24 nm pads; under 0.408 um straps they were
arrays with 96 nm pads. The partition's own sign-off had passed its DRC on
the fifth of its windows that it draws and held none of them. Each such via
is now three of the kit's VIA45, whose M4 pad is 24 nm tall, at the strap's
centre and 0.192 um to either side. The flow's KLayout deck was also run
over the whole partition as a diagnosis (below).

Results
~~~~~~~

The partition's whole sign-off run (``--record``) on this flow, with the
single cuts onto the macros, gave SIGNOFF PASS (28 checks): setup +12.4 ps
and hold +8.6 ps, 151.2 mW, and a drop of 0.60% within its 1.0% (0.26% with
the 0.12 um straps), since the rows now run further to a strap. Its routed
wire is 317,010 um against 324,889 um in release 1.0.

The top's whole sign-off run (``--record``) on the same flow gave SIGNOFF
PASS (29 checks): setup +17.2 ps, hold +5.4 ps, 648.4 mW, DRC clean on the
252 of its 1,260 windows that it draws, and::

    PASS  ir           2 of 2 items passed, 1184 s
    u_slice1,VDD,M1,190.6920,100.1300,0.617961
    u_slice0,VSS,M1,101.5920,99.9050,0.011590

that is 1.91% (12.04 mV) on VDD at ``u_slice1`` and 1.84% (11.59 mV) on VSS
at ``u_slice0``, against the top's 2.0%, and the one-strap model's 1.69%.
The model takes no account of how the straps stand along the slice, and it
was not fitted again. The two levels add up to 2.51% against 3% (``make
checks``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Flow of ``c95067e``
   * - IR drop at the top, VDD / VSS
     - 3.38% / 3.42%
     - 1.91% / 1.84%
   * - IR drop in the partition
     - 0.26%
     - 0.60%
   * - both levels added
     - 3.67%
     - 2.51%
   * - partition setup / hold (sign-off)
     - +19.9 / +10.9 ps
     - +12.4 / +8.6 ps
   * - top setup / hold (sign-off)
     - +22.3 / +3.7 ps
     - +17.2 / +5.4 ps
   * - partition routed wire
     - 324,889 um
     - 317,010 um
   * - top hold buffers (``make checks``)
     - 7.1% of cell area
     - 8.5% (over the 8% target)

The top's hold buffers grew from 7,118 to 8,213: its hold repair at global
route found 1,732 endpoints against 931 and 751 before, most of the growth
on ``u_slice1``'s report outputs into ``u_rpt_transport1`` (248 repaired
endpoints against 11) and on the landing registers. This was not analysed
further and stands in ``signoff/pending``.

A clean clone of commit ``d58753b`` with an empty build folder then ran
``taskset -c 0-11 make signoff CPUS=0-7 THREADS=8 SIGNOFF_FLAGS="--release
-j 11"`` from 05:37 to 06:46 UTC on 2026-12-24. It rebuilt both levels from
committed files (the same final DEFs as the runs above, byte for byte) and
gave, under the release bars::

    SIGNOFF PASS dta_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS dta: 30 passed; not applicable: frozen, antenna, rebuilt, faults

with the record check within bounds of ``runs/signoff.csv`` at both levels.
Its ``make checks`` gave the same figures as above, nine of ten passed and
the top's hold buffers (8.52%) failed, so the target as a whole exited 1.

The flow's KLayout deck ran over the whole partition's GDS as a diagnosis.
Over all layers it had not passed the front-end rules after 66 minutes and
was stopped; over a copy of the GDS that holds only M2 to M9 and V2 to V8 it
took 539 s and marked only rules that sign-off counts as broken by stock
blocks too (V4.M5.AUX.2 12,276, M4.S.5 2,422, M4.S.3 36, M4.S.4 22,
V2.M3.AUX.2 2, M5.S.5 2). M1, V0, V1 and the cells' layers were not
checked by it.

.. image:: dta_slice_straps.png
   :width: 300

``runs/dta_slice_straps.png`` shows the partition's 39 VDD (red) and 39 VSS
(blue) straps over its macros, drawn by ``$PYTHON_EXE
scripts/strap_picture.py --slice build/dta_slice/final.def --abstract
build/dta_slice/dta_slice.lef --lef $FLOW_HOME/platforms/asap7/lef --out
runs/dta_slice_straps.png --height 600``.
