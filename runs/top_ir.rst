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

Not run
-------

Only the ir, drc, lvs, routing, slack and electrical checks of sign-off ran
on this layout, and the power check with the ir check. Clocks, equivalence,
the gate-level runs and the other checks did not, and the project's own
checks (``make checks``) did not either. The committed partition was not
rebuilt. The partition's power for the top's analysis came from a partial
sign-off run of the partition (power and lvs) on the fourth run's layout,
151.2 mW as before. The DRC deck sampled a fifth of the die. The 0.408 um
case was run on VDD only. The 2-column stacks that a 0.216 um strap centred
on a reserved M7 track would allow were not built.
