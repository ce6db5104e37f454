Router markers at the end of the top's route
============================================

The stage table (Stages of the latest flow run) gives 36 router violations
at the end of the top's detailed route and of its ECO stage, and the run
record Top IR drop says that the top routed with no violation. The run
record is of the flow of commit ``c95067e``. The second M7 wires of the H-tree
came later, in commit ``e423867``, and with them the obstructions that hold
the second wire's track while the top routes. The 36 are markers of the router
against those obstructions. They stay in the route and ECO databases and are
gone from the final layout.

Cause
-----

While the top routes, the clock stage holds the east track of every free M7
pair within 3 um of the trunk and of each leg, in 93 obstructions of one
wire's width. The trunk's 31 run from the lower edge of the ``clk_core`` pin
(y = -0.042 um) up to the die's centre, and so they also cover the south
edge where the event inputs stand. Twelve event input pins on M7 lie on held
tracks between x 143.184 and 148.944 um. The router's wire leaves each of
them on an M7 stub from y 0.016 to 0.080 um and a V6 cut onto M6 at its upper
end, inside the held obstruction. Neither the pin nor the obstruction can
move, so each pin gives one short and two end-of-line keep-out markers, the
latter on the 42 nm of the obstruction below the die edge. The route stage's
report gives three markers a pin, and the ECO stage's report is the same::

   violation type: Lef58EolKeepOut
       srcs: net:ev3_data[64] obstruction:
       bbox = (143.1680, -0.0420) - (143.1680, 0.0000) on Layer M7
   violation type: Short
       srcs: net:ev3_data[64] obstruction:
       bbox = (143.1680, 0.0000) - (143.2000, 0.1070) on Layer M7

When markers are left, the detailed route step runs the router twice more.
In each stage both runs ended with the same 36 (``violations left after the
route: 36``), at about 10 s a stage. The second-wire step at the end of the
ECO stage then removes the held obstructions, and the final database and DEF
are written without them.

The stage table reads the router's last count in each stage's log, and that
count is the router's own final one. The checker of the second-wire step,
whose markers against the removed obstructions are not counted, reports in
another form that the table does not read. The table was written from the
logs of commit ``524cbd6``, which were not found on the machine. Release 1.2's
logs (commit ``76a2d9e``, with the same final DEFs as release 1.1) give it
again with every figure the same, so ``scripts/stage_table.py`` and the stage
table were left as they are.

Final layout
------------

The router's checker was run alone, in fresh sessions, on the databases of
release 1.2's clean-checkout run, over the whole die and over the box of the
pins (x 142.8 to 149.4 um, y -0.2 to 1.6 um)::

   read_db final.odb
   drt::check_drc -output_file pins.rpt -box {142800 -200 149400 1600}

.. list-table::
   :header-rows: 1

   * - Database
     - Held obstructions
     - Markers at the 12 pins
     - Markers over the die
   * - top, route stage
     - 93
     - 36 (12 shorts, 24 end-of-line)
     - 623
   * - top, final
     - none
     - 0
     - 0
   * - ECO 1, final
     - none
     - 0
     - 0

The 587 markers of the route database beyond the 36 are of the grid's M7
pads, closer to the held obstructions than the spacing rule allows, along the
trunk and legs (x 121.1 to 172.9 um), and the router does not count them. The pins and
their wires are the same in the ECO's final DEF as in the top's. None of the
36 is a violation of release 1.2's final layout, at either the top or the
ECO.

Sign-off's deck also covered the place. The top's die is divided into 30 by
42 windows of 9.73 by 9.80 um, and the pins fall in row 0 of two columns.
``scripts/drc_windows.py`` with ``--box 143.0 -0.1 149.1 0.2`` on the release
build's sign-off folders of the top and of ECO 1, and on the top's seed
folders, gave:

.. list-table::
   :header-rows: 1

   * - Window
     - Pins
     - Drawn by
   * - column 14, x 136.28 to 146.02 um
     - ``ev3_data[64]``, ``ev3_data[50]``, ``ev3_data[45]``,
       ``ev0_data[57]``, ``ev2_data[81]``, ``ev3_data[81]``, ``ev3_data[1]``
     - the top's and ECO 1's sign-off runs, seeds 1 and 3 to 6
   * - column 15, x 146.02 to 155.75 um
     - ``ev0_data[70]``, ``ev3_data[46]``, ``ev1_data[8]``, ``ev1_data[4]``,
       ``ev0_data[50]``
     - the top's and ECO 1's sign-off runs, seeds 1 to 6

Every one of these runs passed. The streams of the sign-off run's two windows
hold all 12 stubs, and the deck's markers within 0.3 um of the edge between
x 142.8 and 149.4 um are all of stock rules on M4, M5, V2, V4 and V5, with
none on M6, V6 or M7. The end-of-line markers lie below the die edge, where
the layout has no M7.

Partition
---------

The partition's rows of the stage table also read the router's final counts,
0 at the end of the route and of the ECO stage. Its route and ECO reports are
empty, its logs give no uncounted marker, and it has no held tracks.

Fix
---

The trunk's held obstructions need not reach the pins. The router's trunk
starts at y 1.04 um, and its second wire at 1.36 um. Starting the held
obstructions 1 um above the clock pin, where the root buffer stands, or
leaving out held tracks under an M7 pin, should let the top's route and ECO
stages close with no marker. This was not changed, because it changes the
top's clock stage and every stage after it, and no flow was run.

What was read and what was not
------------------------------

The route and ECO logs and reports of both levels and ECO 1's log were read
in release 1.2's build, together with the route and final DEFs of the top and
the ECO's final DEF. The checker sessions above and ``scripts/drc_windows.py``
were run. No flow stage and no sign-off check was run. The 587 uncounted
markers were counted and placed by layer and extent but not read one by one.
In the pins' box the checker also counts 12 cuts at tight line ends by a
stricter reading, which it does not mark, at the route and final databases
alike. These were not looked into further. The deck was not run over the pins
beyond the windows that sign-off drew.
