Slice DRC at the state macro pin edges
======================================

The top's sign-off DRC of the fourth run found M4.S.2 (40 nm end to end on
M4) at (31.78, 136.33) um in the merged GDS. That point lies in ``u_slice0``,
which is placed MY at the die's origin, so in the slice's own coordinates it
is (87.45, 136.33) um, at the east pin edge of
``g_way[3].u_way.u_state_low.u_macro`` (placed FN at x 79.152 um, pins at
x 87.488 to 87.512 um). The slice's own sign-off had passed because its deck
ran on sampled windows only.

Whole-slice deck run
--------------------

The flow's KLayout deck for ASAP7 was run over the whole slice GDS, before and
after the fix, with its rules unchanged. It ran on two threads, over a copy of
the GDS without the front-end layers (layer numbers below 19, and the implant
and threshold layers). In the first whole run with every layer, the latch-up
rule ACTIVE.LUP.1, which sizes every device region by 30 um, ran for over 25
minutes and grew past 19 GB without finishing, and that run was stopped. The
rules from M1 upwards took 58 minutes on each GDS.

Before the fix, the deck found 48 M4.S.2 places (96 marker edges), all at
x 87.453 to 87.488 um, 12 on the east pin edge of each state macro of ways 2
and 3:

.. list-table::
   :header-rows: 1

   * - Macro
     - Markers at y (um)
   * - ``g_way[2].u_way.u_state_low``
     - 4.00 to 32.41
   * - ``g_way[2].u_way.u_state_high``
     - 37.60 to 66.01
   * - ``g_way[3].u_way.u_state_low``
     - 134.02 to 162.43, 136.32 among them
   * - ``g_way[3].u_way.u_state_high``
     - 167.62 to 196.03

No other edge of any macro, and no place away from the macros, had a marker
beyond the stock rules.

Cause
-----

Each place is a VDD via of the power grid against a signal wire. The M5 strap
at x 87.396 to 87.516 um covers the ends of the macro's M4 supply pins, which
reach x 87.464 um, and the power grid centres its M4 to M5 via on that overlap
at x 87.430 um. The via's M4 pad then ends at x 87.453 um, 35 nm from the wire
that enters the signal pin on the same track at x 87.488 um. The 48 places are
the rows where a signal pin shares its track with a VDD supply pin:
``rdata_out`` bits 8, 24, 40 and 56, ``wdata_in`` bits 11, 27, 43 and 59 and
``wmask_in`` bits 6, 22, 38 and 54 of each of the four macros. From the routed
DEF::

    NEW M4 0 + SHAPE STRIPE ( 87430 136320 ) VIA45
    NEW M4 ( 87500 136332 ) ( 87900 * )

The router reported no violation, in the route or in the ECO. In the macro's
abstract the supply pin itself ends 24 nm from the signal pin, and the router
does not count the short gap. The stream holds the macros as empty cells, so
the deck sees the via pad and the wire but not the pins. The other macro pin
edges are clear, because no strap covers them, or the overlap there is too
narrow for a via (the key macros' edges, where the power grid warns that it
inserted none).

Fix
---

The power grid stage of the slice now moves each M4 to M5 via whose M4 pad
ends less than 40 nm from a macro signal pin on the same track. The via
moves along the supply pin, away from the signal pin, until the gap is 40 nm.
All 48 vias moved by 5 nm to x 87.425 um, where the cut still lies on the
supply pin and the strap, and the grid check finds every shape of VDD and VSS
connected. The log reads::

    vias moved clear of macro pins: 48
    [INFO PSM-0040] All shapes on net VDD are connected.

No via was removed, and the straps, pins and routing are unchanged.

Results
-------

The slice was built again from the power grid stage to its GDS on two
threads (the earlier build ran on eight). Placement, the clock tree, routing
and the ECO came out identical to the earlier build, and the final DEF differs
only in the 48 vias.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - M4.S.2, whole-slice deck
     - 96 edges at 48 places
     - 0
   * - other rules, whole-slice deck (all stock)
     - 3,933
     - 3,837
   * - router violations (route, ECO)
     - 0, 0
     - 0, 0
   * - setup slack, flow's, SS and FF on extracted wires
     - +12.89 ps
     - +12.89 ps
   * - hold slack, same
     - +11.72 ps
     - +11.72 ps
   * - TNS
     - 0
     - 0
   * - design area
     - 13,270 um2 (56%)
     - 13,270 um2 (56%)

The stock rules found after the fix were M4.S.3 (301), M4.S.4 (69),
M4.S.5 (3,262), V4.M5.AUX.2 (178), V2.M3.AUX.2 (1, in a via cell) and M1.S.2
(26, inside the scan flop cells). The 96 fewer M4.S.3 markers are the same
via pads. V4.M5.AUX.2 marks every single via on a strap, the 48 moved ones at
their old and new places alike.

Not run
-------

The front-end rules of the deck were not run over the whole slice. The
slice's sign-off, the IR analysis, the views and the top were not run again,
and the top's pending DRC row stays until the top's GDS is merged from the
new slice GDS and its sign-off is run.
