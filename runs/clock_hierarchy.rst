Clock across the hierarchy
==========================

The fourth runs of the first full pass met timing at each level alone but
missed in flat timing: insertion 611.8 ps against 595, skew 153.6 ps against
100, boundary hold -39.4 ps, flat setup -61.3 ps and hold -57.2 ps, and 8.3%
of the top's cell area in hold cells. The runs below were made in this
session. Flat figures are from ``make checks`` on sign-off's netlists and
parasitics, without derates for the clock figures.

Causes
------

The partition's timing view gave its clock tree path as 240 to 301 ps at the
slow corner (rise, sharpest slew), where sign-off and a plain timing session
on the partition's own SPEF read 348 to 383 ps. The view session extracted
the wires and wrote the model in one go, and its timer used the extracted
wires only once they were read back from the SPEF. The top balanced the
spine to that view, so the spine came about 100 ps early, and the top's own
sign-off saw boundary hold met where flat timing did not. The view now reads
its SPEF back before the model is written (340 to 383 ps).

The spine hung on one branch from the clock pin, so a boundary path shared
only the root buffer, and with 5% on-chip variation each side's 500 ps of
separate path cost about 25 ps in setup and in hold.

Fixes
-----

The H-tree is now its own script, with SLVT buffers and the bar's 0.160 um
M6 rule, and the spine hangs on five branches (specification, Clocking): one
beside each partition's tap for the transport and landing registers that
serve it, and one beside the centre buffer for the rest. Each branch is built
by the tree builder with the clock port moved to the branch buffer for the
time, then balanced with delay buffers to the tap arrival plus the view's
latency at the tap's slew.

The first run of this needed 7,576 hold cells on scan hops within and
between branches (top hold cells 12.15%), since the chains were stitched by
location alone; the chains are now stitched branch by branch. Its SLVT delay
buffers, balanced at the slow corner, made the central branch late at the
fast one (event input hold -12.9 ps flat), so the branches now use the LVT
buffers of the partitions' own trees. Branches balanced to the mean put a
landing register at 606.5 ps, so each branch now stops short of the
partitions' latest register.

.. list-table:: Flat timing, slow corner unless named
   :header-rows: 1

   * - Figure
     - Limit
     - Fourth runs (``cdf873b``)
     - Branches, SLVT delays
     - Branches, LVT, capped
     - Landing buffers central (``dc0e270``)
   * - insertion delay
     - 595 ps
     - 611.8
     - 606.5
     - 600.2
     - 581.1
   * - skew across the hierarchy
     - 100 ps
     - 153.6
     - 69.6
     - 59.6
     - 54.7
   * - tap spread
     - 20 ps
     - 5.1
     - 6.0
     - 4.1
     - 3.7
   * - boundary hold (fast corner)
     - met
     - -39.4
     - +25.7
     - +33.6
     - +30.7
   * - flat setup (function mode)
     - met
     - -61.3
     - -9.7
     - +10.9
     - -6.5
   * - flat hold (fast corner)
     - met
     - -48.5
     - -12.9
     - -3.2
     - -7.3
   * - top hold cells
     - 8%
     - 8.3%
     - 8.76%
     - 8.54%
     - 8.32%

The capped column came from the flow before the routing allowance of 20 ps;
with the allowance, a slew repair in the top's ECO strung eight buffers on a
report output and missed setup by 234.6 ps, so the ECO now repairs setup
again after legalizing. Sign-off then found the landing buffers' paths into
the report queue 8.9 ps short in setup and 1.7 ps in hold across branches,
so the landing buffers moved to the central branch (last column). There the
worst flat setup is on the idle scan inputs in function mode (-6.5 ps), and
sign-off's worst hold is one landing-to-queue endpoint at the fast corner
(-8.0 ps), which the flow's ECO read at +1.8 ps.

The capped column's hold miss is at the report outputs (``rpt_data``) at the
fast corner: their budget counts from the mean clock arrival of the whole
block, which flat timing takes at a partition register (385 ps), while the
pacer's registers on the central branch are clocked at 323 ps. The branch's
delay buffers and the partitions' trees do not scale alike from the slow
corner to the fast one (design review C5).

Partition tree
--------------

Three builds of the partition's own tree were tried at its clock stage, from
the same placed database, against the stock tree of LVT ``BUFx4`` to
``BUFx12`` at 369 to 385 ps:

.. list-table::
   :header-rows: 1

   * - Tree
     - Latency at placement
     - Result
   * - SLVT ``BUFx4`` to ``BUFx12``
     - 259 to 275 ps
     - setup -72.5 ps after repair on global routes, with clock gates clocked
       about 150 ps before their registers; the detailed route stopped with
       613 violations, and 53 after two further rounds
   * - LVT ``BUFx8`` to ``BUFx16f``
     - 282 to 305 ps
     - not routed, for the same risk at the gates
   * - a built trunk from the pin to the registers' centroid, with the tree
       builder on the centroid net and each clock gate's net
     - 192 to 476 ps
     - gated branches not balanced

The partition keeps the stock LVT tree, which routes clean and meets its own
sign-off, so its 368 to 388 ps stay the largest part of the insertion delay.

Not run or left open
--------------------

The trunk and legs of the H-tree were single minimum-width M7 wires in these
runs, since a routing rule cannot give the plan's pair of joined wires
(design review V2). The second wires were added later (run record Second M7
wires).

Sign-off of the final layouts
-----------------------------

Whole runs on the flow of commit ``dc0e270``, the partition first, excerpts:

::

    dta_slice  PASS  slack        36 of 36 items passed, 84 s
    dta_slice  PASS  clocks       10 of 10 items passed, 175 s
    dta_slice  PASS  drc          3 of 3 items passed, 382 s
    dta_slice  SIGNOFF PASS dta_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    dta  OPEN  slack        34 of 36 items passed, 149 s
    dta          fail hold/func/FF: -0.007968 ns (at least 0), g_landing[3].u_rpt_landing.g_entry[0].stored[172]$_DFF_P_/QN to u_rpt_queue.g_bank[2].u_bank.u_macro/
    dta          fail hold/shift/FF: -0.007968 ns (at least 0), g_landing[3].u_rpt_landing.g_entry[0].stored[172]$_DFF_P_/QN to u_rpt_queue.g_bank[2].u_bank.u_macro
    dta  OPEN  ir           0 of 2 items passed, 682 s
    dta          fail drop/VDD: 5.3881 % (at most 2), 33.9 mV at u_slice1 (191.218, 100.128)
    dta          fail drop/VSS: 5.7092 % (at most 2), 36 mV at u_slice1 (190.985, 99.908)
    dta  PASS  clocks       16 of 16 items passed, 838 s
    dta  PASS  drc          3 of 3 items passed, 1166 s
    dta  PASS  levels       1 of 1 items passed, 0 s
    dta  SIGNOFF OPEN dta (not signed off): 27 passed; open: ir, slack; not applicable: frozen, antenna, rebuilt, faults, record
