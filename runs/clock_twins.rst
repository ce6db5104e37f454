Second M7 wires of the H-tree
=============================

The specification (Clocking) plans the trunk and legs of the ``clk_core``
H-tree as two minimum-width M7 wires on the two free tracks between reserved
tracks, and design review V2 found them built as single wires. This record
gives the construction, the tries and the tree before and after.

Construction
------------

The deck allows no bend on M6 or M7 (M6.AUX.3, M7.AUX.3) and wants 45 nm
between V6 cuts (V6.S.1-2-3); the technology LEF asks 34 nm. Cuts on two
neighbouring M7 tracks stand 64 nm apart centre to centre, 32 nm edge to
edge, so two wires cannot be joined by a via on each at the same place.
Each join is therefore one 0.160 x 0.160 um M6 plate (160 nm is an odd
multiple of the 32 nm width, which M6.W.3 allows) under both tracks, with
the cut onto the router's wire 48 nm below its middle and the cut onto the
second wire 48 nm above it: the cuts then stand 72 nm apart edge to edge.
A stretch of the second wire runs between two joins, one near each end of
the router's M7 stretch.

``flow/dta/twins.tcl`` adds the wires at the end of the top's ECO stage, after
its last detailed route, and writes the final database again. A join goes only
where no other M6 shape lies within 0.1 um of the plate and no V6 cut within
0.06 um of its cuts, and the second wire only where no other M7 shape lies on
its track. The router's checker then runs over each piece, and any marker
stops the stage. With the clearances switched off (a copy of the script, on
the final database of the flow of ``bae8a3e``), the checker found 14 markers
and the stage stopped.

Tries
-----

The router chooses which track it lays the single wire on, so the track
beside it must be kept free while the top is routed. Each try below ran the
top from its clock stage on the flow of ``bae8a3e``, 8 threads, with the
partition unchanged.

.. list-table::
   :header-rows: 1

   * - Try
     - Second wire beside the router's M7 stretches
     - What limited it
   * - none held; the script alone on the final database
     - 321.6 of 663.1 um
     - other nets on the neighbouring tracks
   * - a spacing rule of one track on M7 for the trunk and legs
     - none
     - the reserved tracks stand one track away, so the router kept the
       trunk off M7 and laid it on M5
   * - the east track of the buffers' own pair held
     - 230.4 of 666.3 um
     - the router laid the trunk 0.4 to 0.5 um west of that pair
   * - every free track within 1 um held but the west one of the pair
     - 420.0 of 639.3 um
     - the east leg's pair lay over a spine grid strap at x 169.824 um,
       whose VIA78 landings on M7 pushed the leg aside
   * - as before, with the legs on pairs clear of the grid's M7 landings
     - 354.6 of 632.6 um
     - the global router, short of M7 room in the held gcells, sent the
       legs 1.1 to 2.4 um aside
   * - the east track of every pair within 3 um held (built)
     - 552.8 of 567.9 um
     - the joins stand inside each stretch's ends; and the east leg, see
       below

The lengths count the router's M7 stretches longer than 5 um, since shorter
ones get no second wire. In the built form the trunk has its second wire
over 202.1 um (both segments), the west leg over 191.5 um and the east leg
over 159.3 um, in 12 stretches. Between y 171.5 and 237.3 um the east leg
runs in 3 um pieces that alternate between the tracks at x 171.728 and
171.920 um, beside the grid strap at 171.936 um and its landings, and that
part (about 66 um) has a single wire. Holding pairs clear of the grid along
the whole window was not tried.

The tree before and after
-------------------------

Flat timing of both levels (``make checks``, clock check) on sign-off's
parasitics, before on the flow of ``bae8a3e`` and after on the flow of
``e423867``; the partition is the same in both:

.. list-table::
   :header-rows: 1

   * - Figure
     - Single wires
     - Second wires
   * - tap arrival at SS
     - 195.8 to 199.3 ps
     - 175.5 to 178.3 ps
   * - tap slew at SS
     - 13.9 to 14.5 ps
     - 12.4 to 13.0 ps
   * - tap arrival at FF
     - 143.2 to 146.8 ps
     - 121.8 to 124.9 ps
   * - tap slew at FF
     - 10.5 to 11.0 ps
     - 8.9 to 9.6 ps
   * - tap spread
     - 3.6 ps
     - 3.1 ps
   * - insertion delay (latest register, SS)
     - 565.5 ps
     - 544.0 ps
   * - skew across the hierarchy
     - 75.0 ps
     - 66.3 ps
   * - flat setup, hold
     - +25.2 ps, +3.6 ps
     - +34.4 ps, +2.4 ps

The slew at the trunk's own buffers was read in a session of the top alone
at SS, on the views stage's extraction: at the input of ``clock_trunk``
51.1 ps before and 36.5 ps after, and at ``clock_centre`` 42.6 and 36.0 ps.

Sign-off
--------

The top's sign-off run on the flow of ``e423867`` passed routing, DRC on its
252 sampled windows, LVS and timing (setup +36.4 ps, hold +3.7 ps). It failed
``levels``, since the partition's GDS had been written again in that build
folder after the partition's own run had judged it, and so its power and IR
figures left the partitions out, and ``record``, whose figures were those of
``c95067e``. Those checks were run again on the final layouts (README,
Status).

Sign-off of the final layouts
-----------------------------

The flow of commit ``ce839c7`` (the same as ``e423867`` for the layouts)
was signed off with ``--record``, the partition first, and then ``make
checks`` ran; excerpts:

::

    dta_slice  PASS  slack        36 of 36 items passed, 84 s
    dta_slice  PASS  drc          3 of 3 items passed, 353 s
    dta_slice  PASS  ir           2 of 2 items passed, 429 s
    SIGNOFF PASS dta_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    dta        PASS  slack        36 of 36 items passed, 318 s
    dta        PASS  ir           2 of 2 items passed, 874 s
    dta        PASS  drc          3 of 3 items passed, 1444 s
    dta        PASS  routing      6 of 6 items passed, 2872 s
    dta        PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS dta: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    check-flat-timing    PASS worst setup 34.4 ps, worst hold 2.4 ps
    check-clock          PASS tap spread 3.1 ps, insertion delay 544.0 ps, skew 66.3 ps
    check-hold-buffers   PASS hold buffers 6.28% of cell area at most
    check-ir             PASS IR drop 2.51% over both levels

The top's figures: setup +36.4 ps, hold +3.7 ps, IR drop 1.91% (12.04 mV)
on VDD, 648.3 mW, cell area 6,995.1 um2, wire 595,604 um. All ten
project checks passed.
