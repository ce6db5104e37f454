Integration
===========

The aggregator is handed to chip integration as one hard block (``dta``),
292.032 x 411.75 um, with its four slices (``u_slice0`` to ``u_slice3``)
already placed inside it as copies of the partition ``dta_slice``. The chip
places ``dta`` from its LEF abstract, times it from its Liberty models and
SDC, and streams it from its GDS, which contains the slices. The partition's
own views are handed over as well, for flat timing and for checks inside the
block. The block is not signed off yet, and the items that are still open
are listed at the end.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - Block
     - Outline (um)
     - Signal layers
     - Pins
     - Supply pins
   * - ``dta``
     - 292.032 x 411.75
     - M1 to M7
     - south and north edges, on M5 and M7
     - M9 straps, 2.0 um wide
   * - ``dta_slice``
     - 119.232 x 200.07
     - M1 to M5
     - west edge, on M4
     - M5 straps, 0.408 um wide, 39 of each net, placed by column (LEF)

The core equals the die at both levels, and both outlines are fixed since
RTL freeze. Every signal pin of ``dta`` lies within the spine, between
x = 119.232 and x = 172.8 um. The clock, ``rst_core_n`` and the four event
links are on the south edge. The report output, the register port,
``clk_reg``, ``rst_reg_n`` and the scan ports are on the north edge. Pins
stand at least two tracks apart, and the LEF gives the place of each one.

The slices are placed MY on the west (``u_slice0`` at the origin,
``u_slice2`` at y = 211.68 um) and R0 on the east (``u_slice1`` and
``u_slice3`` at x = 172.8 um), so every copy faces the spine with its pin
edge. The slice's event pins are at the south end of that edge, its report
pins at the north end, and its clock pin at the middle (y = 100.044 um).

The abstract of each level obstructs every layer that the level uses over
its whole outline, cut back to the outline so that the pins' outer ends stay
free. For ``dta`` that is M1 to M9, except the reserved M7 tracks below. The
chip routes nothing else over the block.

Reserved M7 tracks
------------------

The chip reserves every third M7 track over the whole outline for the
traffic manager's through-buses. In ``dta`` these are the 1,521 tracks at
x = 0.016 + 0.192 *k* um (*k* = 0 to 1520), held by routing obstructions
over the full height of the die. The block's own M7 wires, its H-tree and
the power vias from M8 down to the M5 straps use only the two free tracks
between them.

The LEF abstract leaves each reserved track open with the M7 spacing
(0.032 um) on each side, so its M7 obstruction is one rectangle from
x = 0.064 + 0.192 *k* to x = 0.160 + 0.192 *k* um for each pair of free
tracks. M6 and M8 are obstructed over the whole outline, so a through-bus
crosses the block on M7 alone and changes layer outside it.

Supply
------

``dta`` takes VDD and VSS on its M9 straps, one 2.0 um strap of each net every
10.56 um, with VSS centred at x = 2.000 + 10.56 *i* um (*i* = 0 to 27) and VDD
at x = 7.280 + 10.56 *i* um (*i* = 0 to 26). Below them lie M8 straps of
2.0 um, alternating between the nets every 3.024 um, the spine's M5 straps
and the slices' M5 straps, which the mesh feeds through stacked vias, three
columns on each slice strap. The release 1.0 run drew 648.4 mW in
the block, slices included, at the slow corner. Static IR drop is limited to
3% per rail, of which 2.0% is the top's share and 1.0% the partition's
(Specification, Power).

No bump or pad size is given in the specification or the flow. The bump
plan below is therefore derived from the feed-point rows that the sign-off
drop analysis uses, and it gives the places where the chip's bumps and
redistribution layer must feed the M9 straps, not bumps of a chosen size.
Each pad is taken as wide as its strap and centred on it at one feed row,
and feeds that strap alone.

.. list-table::
   :header-rows: 1

   * - Item
     - VDD
     - VSS
   * - straps fed (M9)
     - 27, at x = 7.280 + 10.56 *i* um
     - 28, at x = 2.000 + 10.56 *i* um
   * - feed rows
     - 15, at y = 20.655 + 26.46 *j* um (*j* = 0 to 14)
     - the same 15 rows
   * - pitch of one rail's pads
     - 10.56 um in x, 26.46 um in y
     - 10.56 um in x, 26.46 um in y
   * - pad size (derived)
     - 2.0 x 2.0 um, centred on the strap
     - 2.0 x 2.0 um, centred on the strap
   * - pads
     - 405
     - 420

The VDD and VSS pads of a row alternate 5.28 um apart, so the plan has one
pad in about 140 um2 for both rails. The row pitch of 26.46 um is an eighth
of the 211.68 um between the south and north slice rows, and rows 3 and 11
(y = 100.035 and 311.715 um) run along the middle of the slice rows, where
the drop analysis draws each slice's current. The top's power grid stage
writes these points (``build/dta/power_sources.toml``), and the top's
sign-off configuration takes the same points as its feed (``[power]``,
``sources.VDD`` and ``sources.VSS``). A chip feed that reaches every strap
at every one of these rows meets the plan.

Clock
-----

``clk_core`` enters at the middle of the south edge (x = 146.028 um, M5). A
scripted H-tree takes it up the spine to one tap for each slice, and the
spine's registers hang on branches of that tree (Specification, Clocking).
``clk_reg`` enters on the north edge (x = 147.228 um, M5) and has a small
tree of its own, asynchronous to ``clk_core``.

The figures below are flat timing of both levels at the slow corner on
extracted parasitics (``make checks`` on the layouts of the flow of commit
``524cbd6``, with the measured partition budgets; the slice's own latency is
from the release 1.0 run and was not measured again). The block
is timed with a ``BUFx2_ASAP7_75t_R`` driving each input, the clock pins
included, which gives 24.6 ps rising and 20.7 ps falling at ``clk_core`` at
the slow corner (measured on the flow of commit ``9da18e5``, whose H-tree
root is the same). The slow timing model gives the pin 2.55 fF.

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - insertion delay, ``clk_core`` pin to the latest register
     - 595 ps
     - 520.0 ps
   * - earliest register
     -
     - 481.8 ps
   * - tap arrival at the four slice clock pins
     -
     - 176.1 to 178.0 ps
   * - clock slew at the cells behind the taps
     -
     - 12.4 to 12.9 ps
   * - tap arrival spread
     - 20 ps
     - 3.0 ps
   * - skew across the hierarchy
     - 100 ps
     - 40.6 ps
   * - clock latency in the slice, from its own pin
     -
     - 357 to 392 ps

The timing models carry the clock tree path from each clock pin to the
block's registers, so every clock-to-output and setup arc counts from the
pin, and the chip can balance its own tree against them.

Resets
------

Both resets are active low and pass through two-flop synchronizers, so the
chip may assert and release them at any time, together or alone, in either
order. Both clocks must run while their resets are low. A reset takes effect
within 5 rising edges of its own clock after its pin falls, and is released
as many edges after the pin rises.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - Clears
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - every core register, in the spine and in all four slices.
       ``evN_ready`` rises at most 134 ``clk_core`` cycles after the pin
       rises.
   * - ``rst_reg_n``
     - 4 ``clk_reg`` cycles
     - the handshake state of the register port, in both clock domains

The lengths are derived in the specification (Resets, Minimum lengths).

Scan
----

The block uses full mux-D scan with 36 chains. In the shift mode,
``scan_en`` is high and both clocks run at 10 ns from one source, because the
shift constraints time the chain links between the two clocks as one clock.
Every clock gate is open while ``scan_en`` is high. The scan ports take
40% of the 10 ns period in and out (4 ns). In function mode ``scan_en`` must
be held low, and the scan inputs are budgeted at 318 ps (35% of the
``clk_core`` period) and the scan outputs at 364 ps (40%).

.. list-table::
   :header-rows: 1

   * - Top chain
     - Contents
     - Length (registers)
   * - 0
     - 65 ``clk_reg`` registers, the lockup latch ``scan_lockup0``, then
       ``clk_core`` registers of the spine
     - 3,037
   * - 1 to 3
     - ``clk_core`` registers of the spine
     - 3,037, 3,037 and 3,035
   * - 4 + 8 *k* + *n* (*k* = 0 to 3, *n* = 0 to 7)
     - chain *n* of ``u_slice``\ *k*, with no top register
     - 638, and 631 for *n* = 7

The lengths are those of the scan stitch of this hand-off's layouts. Every
scan register drives only its inverted output, so a chain may invert. The
stitch writes each level's chain map to ``build/dta/scan_chains.tsv`` and
``build/dta_slice/scan_chains.tsv``, in shift order, with a column that tells
whether each element holds the complement of the bit shifted in. At the
``scan_out`` rows it reads 1 for top chains 0 to 3 and for the four chains
through slice chain 7 (11, 19, 27 and 35).

Views and databases
-------------------

``make views``, which is also the default goal, builds every view below for
both levels from a clean checkout, the partition first (``make slice-views``
and ``make top-views`` build one level). The top's views
read the partition's views of the same corner. Each timing model is written
in a session of its own corner, from the function mode's constraints read
without port drivers, after the extracted parasitics have been read back from
the SPEF. The models carry no derate, since the level above derates the
block as one cell, and they leave out path exceptions given with ``-to`` or
``-through``. The SRAM macros have typical views only, so the timing models
are estimates.

.. list-table::
   :header-rows: 1

   * - View
     - ``dta`` (``build/dta/``)
     - ``dta_slice`` (``build/dta_slice/``)
   * - database
     - ``dta.odb``
     - ``dta_slice.odb``
   * - layout in DEF
     - ``final.def``
     - ``final.def``
   * - GDS
     - ``final.gds``, slices merged in
     - ``final.gds``
   * - LEF abstract
     - ``dta.lef``
     - ``dta_slice.lef``
   * - Liberty, SS (0.63 V, 100 C)
     - ``dta.lib``
     - ``dta_slice.lib``
   * - Liberty, TT (0.70 V, 25 C)
     - ``dta_typical.lib``
     - ``dta_slice_typical.lib``
   * - Liberty, FF (0.77 V, 0 C)
     - ``dta_fast.lib``
     - ``dta_slice_fast.lib``
   * - netlist
     - ``final.v``
     - ``final.v``
   * - SPEF, one for each corner
     - ``dta_slow.spef``, ``dta_typical.spef``, ``dta_fast.spef``
     - ``dta_slice_slow.spef``, ``dta_slice_typical.spef``,
       ``dta_slice_fast.spef``
   * - SDC, function mode
     - ``dta_func.sdc``
     - ``dta_slice_func.sdc``
   * - SDC, shift mode
     - ``dta_shift.sdc``
     - ``dta_slice_shift.sdc``

The database of each level is a copy of its final database, made as the
last stage of that level's flow. It is in the router's own format, and the
DEF beside it holds the same layout for other tools. The SDC of each mode is
written from the routed layout with the slow corner's parasitics, so every
port delay is given against the clock pin of one register that stands at the
mean clock arrival, as the mode's constraints define it. The kit's
extraction rules have no corners of their own, so the three SPEF files of a
level hold nearly the same parasitics.

ECO 1
-----

Release 1.2 is release 1.1 with ECO 1, which resets ``PACE_RATE`` to 64. The
change moves three pins onto gates that are already placed, on M1 to M4 and
the cuts between them, and keeps every cell, pin, the outline and the clock
tree of release 1.1's top. ``make eco1`` builds the ECO's top and its views
in ``build/dta_eco1/``, with the names and kinds of the table above
(``dta.odb``, ``final.def``, ``final.gds`` with the slices merged in,
``dta.lef``, the three Liberty views, ``final.v``, the three SPEF files and
the SDC of both modes). The partitions are release 1.1's and are used as
they are.

1.2 GHz grade
-------------

The 1.2 GHz grade is handed over beside release 1.2, with the same outline,
pins, reserved tracks, supply and bump plan, and with ECO 1's function.
``make grade-1200`` builds its views in ``build/dta_1200/`` and
``build/dta_slice_1200/``, with the names and kinds of the table above. Its
timing views and hand-off constraints are at 833 ps. The hand-off
constraints budget the idle scan inputs at 250 ps in the function mode
(specification, 1.2 GHz grade), and the layout was built against 290 ps on
them, a margin that the hand-off constraints do not carry. The partition's
budgets of the grade stand in the specification's section on the grade.

Partition budgets
-----------------

The spine and each slice share every path across a slice boundary as below,
counted from the mean clock arrival at the copy's registers. The spine's
share was measured in flat timing of both levels (run record Partition
budgets, third run, on the sign-off runs of the flow of commit ``e423867``),
at the worst of the four copies and both corners, and the budgets derived
from it stand in the partition's constraints and sign-off configuration
(specification, Port budgets). The report outputs' early share is below 0
because the report transport registers are clocked after the copy's mean
arrival; their early budget is 0, and the top's hold repair covers the
rest. The partition's pins stand where its pin plan puts them
(specification, Floorplan, Slice), so new budgets leave them in place.
``make flat-budgets`` measures the figures on any sign-off run's folder.

.. list-table::
   :header-rows: 1

   * - ``dta_slice`` ports
     - Direction
     - Spine's share, late / early (ps)
     - Budget, late / early (ps)
     - Flat slack at ``e423867``, setup / hold (ps)
     - Slice's share left / used at ``e423867`` (ps)
   * - ``ev_valid``, ``ev_data``
     - in
     - 345.2 / 20.8
     - 380 / 0
     - 306.9 / 67.0
     - 502 / 233
   * - ``ev_credit``
     - out
     - 236.9 / 66.7
     - 270 / 0
     - 502.9 / 78.7
     - 612 / 143
   * - ``rpt_valid``, ``rpt_data``
     - out
     - 325.6 / -18.2
     - 360 / 0
     - 405.8 / 2.4
     - 522 / 177
   * - ``rpt_credit``
     - in
     - 185.0 / 7.9
     - 215 / 0
     - 511.4 / 51.6
     - 667 / 190
   * - ``rst_core_n``, ``cfg_*``, ``slice_id``
     - in
     - 581.7 / 22.3
     - 615 / 0
     - 129.2 / 60.3
     - 267 / 171
   * - ``st_*``
     - out
     - 443.9 / 17.9
     - 475 / 0
     - 240.1 / 29.6
     - 407 / 226
   * - ``scan_in`` (function mode)
     - in
     - 566.8 / -1.3
     - 570 / -5
     - 85.5 / 55.8
     - 312 / 245
   * - ``scan_out`` (function mode)
     - out
     - 623.6 / 37.2
     - 625 / 0
     - 54.0 / 83.3
     - 257 / 242

The slice's share is the 882 ps left of the period after the setup
uncertainty, less the derived late budget; what it used is the largest,
over the copies and corners, of 882 ps less that copy's late figure and
setup slack. By the derivation the report outputs' early budget would be
-20 ps; it is 0, as listed. In the shift mode every slice port
takes 4,000 ps late and 0 ps early.

Open items
----------

No miss stands in ``signoff/pending``. The figures below come from the
runs on the flow of commit ``524cbd6``: the sign-off runs of both levels,
which passed, and ``make checks``, which passed 10 of 10 (run record
Partition budgets, fourth run).

Sign-off's DRC check draws a fifth of each level's windows, at most 10 um a
side. With further seeds on release 1.1's layouts, which release 1.2 keeps,
every draw passed, and the deck has checked about 58% of the slice's 252
windows (13 draws) and about 50% of the top's 1,260 (7 draws), 82% of the
top's windows that are not wholly under a macro, and the rest not at all
(run record DRC coverage). The four windows that hold ECO 1's rerouted nets
were drawn in the ECO's own sign-off run (run record Release 1.2).

The top's static drop is 1.91% on VDD, at the middle of the partitions' M5
straps, where sign-off's analysis draws each partition's current, within
the top's 2.0% by 0.6 mV. The chip should expect the partitions' straps to
be the limit of the supply, and the bump plan above to be needed in full.
