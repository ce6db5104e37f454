Partition budgets
=================

The slice's port budgets were measured in flat timing of both levels, so that
they can be set from the spine's real delays rather than from the 600 ps
estimate. The layouts are those of a sign-off timing run (``--only timing``) written
outside ``build/``. The top came from the flow of commit ``724d603`` (before its 20 ps routing allowance) and the
slice from the flow of commit ``8753de0`` (the parent of ``f625cd6``). Both
corners were timed in function mode, with the constraints and derates of
the top and the extracted parasitics of every slice copy, by
``make flat-budgets`` with ``SIGNOFF_OUT`` set to that run's folder. Each session took about
15 seconds on one thread.

Method
------

Every figure counts from the mean clock arrival of the copy's registers at
that corner, midway between early and late, as the specification defines it
(Clocking, Port budgets). The memories are left out of the mean. The four
means are 555.2 to 559.4 ps at SS and 356.9 to 361.0 ps at FF, over 5,097
registers in each copy.

.. list-table::
   :header-rows: 1

   * - Figure
     - Input pins
     - Output pins
   * - late
     - largest arrival less the mean
     - mean + period - setup uncertainty - smallest required time
   * - early
     - smallest arrival less the mean
     - mean + hold uncertainty - largest hold required time

The required time at a pin is its arrival plus its setup slack, or its
arrival less its hold slack, taken for each edge. The output figures are in
the terms of ``set_output_delay``. With an output delay of ``-max D`` the
slice's setup check requires the data at the pin by mean + period -
uncertainty - D, and with ``-min D`` its hold check requires the data no
earlier than mean + uncertainty - D. Solving each for D gives the spine's
share. An early output figure is therefore negative when the spine needs the
data later than the hold edge, and the early budget must not exceed it.

A partition pin takes the arrival of the cell that drives its net. An input
figure thus ends at the spine's last driver, and an output figure counts the
whole wire up to the spine register as the spine's. The interfaces are the
port groups of the slice's function mode constraints. Both ``slice_id`` pins
are tied off in the top, carry no timing and are left out of the control
group. The scan ports are idle in this mode but are timed, so they are
listed too.

Measured figures
----------------

Each figure is the worst over the four copies and both corners, with the copy
and corner where it occurs. The slack is the worst flat slack of any path
through the group. The late figures all occur at SS and the early ones at FF,
except the early figure of the report link.

.. list-table::
   :header-rows: 1

   * - Interface
     - Late (ps)
     - Early (ps)
     - Setup slack (ps)
     - Hold slack (ps)
   * - event link, ``ev_valid``, ``ev_data``
     - 364.6 (``u_slice2`` SS)
     - 32.4 (``u_slice0`` FF)
     - 319.4 (``u_slice2`` SS)
     - 64.9 (``u_slice0`` FF)
   * - event credit, ``ev_credit``
     - 247.4 (``u_slice3`` SS)
     - 47.1 (``u_slice1`` FF)
     - 431.0 (``u_slice3`` SS)
     - 81.9 (``u_slice1`` FF)
   * - report link, ``rpt_valid``, ``rpt_data``
     - 551.0 (``u_slice3`` SS)
     - -22.4 (``u_slice3`` SS)
     - 70.3 (``u_slice3`` SS)
     - 33.6 (``u_slice3`` FF)
   * - report credit, ``rpt_credit``
     - 285.0 (``u_slice1`` SS)
     - 22.1 (``u_slice3`` FF)
     - 367.0 (``u_slice1`` SS)
     - 75.7 (``u_slice3`` FF)
   * - control, ``rst_core_n``, ``cfg_*``
     - 548.2 (``u_slice1`` SS)
     - 24.0 (``u_slice3`` FF)
     - 127.1 (``u_slice0`` SS)
     - 74.4 (``u_slice3`` FF)
   * - statistics, ``st_*``
     - 375.9 (``u_slice1`` SS)
     - 28.5 (``u_slice2`` FF)
     - 281.0 (``u_slice1`` SS)
     - 62.2 (``u_slice2`` FF)
   * - scan input, ``scan_in``
     - 602.8 (``u_slice1`` SS)
     - 11.2 (``u_slice2`` FF)
     - 49.8 (``u_slice1`` SS)
     - 55.0 (``u_slice2`` FF)
   * - scan output, ``scan_out``
     - 639.1 (``u_slice0`` SS)
     - 24.7 (``u_slice3`` FF)
     - 16.6 (``u_slice1`` SS)
     - 74.6 (``u_slice3`` FF)

Against the present budgets of 600 ps late and 0 early, the spine keeps 49 to
353 ps on the late side of every functional interface. The report link is
the exception on the early side. The clock of its spine registers arrives
later than the slice's mean, so the spine needs the data 22.4 ps later than a
budget of 0 allows. The slice's own hold check does not cover this, although the flat
hold slack is still 33.6 ps. The scan output takes 39 ps more than its
budget, and the scan input 3 ps more, because both include the top's 364 ps
scan port budget.

The slowest interfaces are the report link of the north slices and the
control inputs of the south slices, whose configuration registers stand at
the north end of the spine. The worst report path runs from
``u_slice2/u_report.rpt_data[162]`` through nine spine buffers to
``u_rpt_transport2.first_data[162]``.

Three figures were checked by hand against ``report_checks`` through one pin
at SS::

    input  u_slice2/ev_data[23] rise: 919.76 ^ load_slew20862/Y, mean 555.20
           late = 919.76 - 555.20 = 364.56
    output u_slice2/rpt_data[162] rise: 812.04 ^ u_slice2/hold5438/Y, slack 82.32
           late = 555.20 + 909 - 27 - (812.04 + 82.32) = 542.84
    output u_slice3/rpt_data[248] fall: 689.23 v u_slice3/_15940_/Y, slack 101.92
           early = 556.94 + 8 - (689.23 - 101.92) = -22.37

Each agrees with the script's figure to 0.01 ps.

Proposed budgets
----------------

Each late budget is the measured late figure plus a margin of 30 ps, rounded
up to 5 ps. Each early budget is the measured early figure less 30 ps,
rounded down to 5 ps, and at most 0. The margin is the skew bound that the
tree builder holds at both levels. A rebuilt tree can move a spine register
by that much against the copy's mean, and the spine's share moves with it.
The slice gets the rest of the period less the 27 ps setup uncertainty.

The scan links take their measured late figure without a margin, because
their flat slack (16.6 and 49.8 ps) is smaller than a margin on each side.
They carry data only in shift mode.

.. list-table::
   :header-rows: 1

   * - Interface
     - Late (ps)
     - Early (ps)
     - Slice share (ps)
     - Slice now (ps)
     - Slice hold now (ps)
   * - event link
     - 395
     - 0
     - 487
     - 228
     - -32
   * - event credit
     - 280
     - 0
     - 602
     - 206
     - -34
   * - report link
     - 585
     - -55
     - 297
     - 261
     - -42
   * - report credit
     - 315
     - -10
     - 567
     - 239
     - -50
   * - control
     - 580
     - -10
     - 302
     - 223
     - -51
   * - statistics
     - 410
     - -5
     - 472
     - 225
     - -34
   * - scan input
     - 605
     - -20
     - 277
     - 254
     - -41
   * - scan output
     - 640
     - -10
     - 242
     - 230
     - -47

The slice share is 882 ps less the late budget. The slice now column is the
largest share that the slice takes in flat timing today, from the late
figure and the setup slack of each copy and corner (882 - late - slack). The
slice hold column is the lowest early budget that the slice meets today
without new hold buffers (early - hold slack). Under these budgets every
slice share still exceeds what the slice takes, by 12 ps on the scan output
and 36 ps on the report link, and by more elsewhere. The cap at 0 applies to
the event credit alone, whose early figure less the margin is 17 ps. The
report link is the only group whose early budget asks the slice for more hold
delay than it has, about 13 ps.

Note that the sign-off configuration of the slice holds every function mode
``-max`` at 600 ps or more and every ``-min`` at 0 or less. The late budgets
below 600 ps therefore need that port entry lowered to the smallest of them,
with an entry for each interface that raises it again.

Runs with the budgets
---------------------

The proposal above was tried in a slice run (synthesis to the ECO, 4 threads).
Its report outputs' early budget of -55 ps took 792 hold cells in the ECO,
whose route then stopped with 4 violations after its three calls, and
extraction found 7 shorts. A second run took the early budgets without the
30 ps margin (-25 ps on the report outputs, 0 ps elsewhere) and the same late
ones; its ECO took 697 hold cells, and its route still had 16 violations in
the third call when it was stopped. The constraints keep 600 ps late and
0 ps early, and the derived budgets stand in the specification's Port
budgets section and the integration notes, with the reason.

Budgets in the constraints, third run
-------------------------------------

After the top's hold repair was moved onto the extraction rules and the
H-tree got its second M7 wires, flat timing met with margin, so the budgets
were measured again and put into the slice's constraints once more. The
figures come from ``make flat-budgets`` on the sign-off runs of the flow of
commit ``e423867`` (the partition as at ``c95067e``, the top of
``e423867``), worst over the four copies and both corners; the copies' mean
clock arrivals were 514.6 to 517.5 ps at SS and 319.9 to 323.0 ps at FF.

.. list-table::
   :header-rows: 1

   * - Interface
     - Late (ps)
     - Early (ps)
     - Setup slack (ps)
     - Hold slack (ps)
     - Budget tried, late / early (ps)
   * - event link
     - 345.2 (``u_slice2`` SS)
     - 20.8 (``u_slice0`` FF)
     - 306.9
     - 67.0
     - 380 / 0
   * - event credit
     - 236.9 (``u_slice2`` SS)
     - 66.7 (``u_slice0`` FF)
     - 502.9
     - 78.7
     - 270 / 0
   * - report link
     - 325.6 (``u_slice2`` SS)
     - -18.2 (``u_slice3`` FF)
     - 405.8
     - 2.4
     - 360 / 0
   * - report credit
     - 185.0 (``u_slice3`` SS)
     - 7.9 (``u_slice1`` FF)
     - 511.4
     - 51.6
     - 215 / 0
   * - control
     - 581.7 (``u_slice0`` SS)
     - 22.3 (``u_slice3`` FF)
     - 129.2
     - 60.3
     - 615 / 0
   * - statistics
     - 443.9 (``u_slice1`` SS)
     - 17.9 (``u_slice2`` FF)
     - 240.1
     - 29.6
     - 475 / 0
   * - scan input
     - 566.8 (``u_slice1`` SS)
     - -1.3 (``u_slice2`` FF)
     - 85.5
     - 55.8
     - 570 / -5
   * - scan output
     - 623.6 (``u_slice0`` SS)
     - 37.2 (``u_slice3`` FF)
     - 54.0
     - 83.3
     - 625 / 0

The late budgets took the share plus 30 ps, rounded up to 5 ps (the scan
ports their share rounded up), as before. The report link's early share is
below 0, and its early budget was left at 0, so that the spine's own hold
repair covers it and the partition's ECO gets none of the hold cells that
stopped the two runs above; the sign-off configuration held each interface
to its own budget.

The run (``make views``, 8 threads) took the partition from synthesis
(14,638 cells against 14,592) through its ECO, with its hold cells at 4.46%
of its cell area and the flow's final slack at +37.3 ps setup and +9.8 ps
hold. But the partition's pins are placed from its netlist in its
floorplan stage, and 373 of its 460 pins moved, by up to 61.6 um
(``rpt_data[129]``). The top, rebuilt around them, ended its ECO's three
rounds with the setup slack on its final extraction at +28.6, -0.03 and
-31.1 ps, and after the third round's repairs at -93.5 ps, on the function
mode path from ``u_slice1/scan_out[6]`` to the port ``scan_out[18]``,
through 18 buffers and 387 ps of spine. The constraints were put back to
600 ps late and 0 ps early, and ``dta_rebudget`` stays in
``signoff/pending``. The layouts of that run were not signed off.

The run shows a weakness beyond the budgets: the partition's pin plan is
not frozen with its outline, so a change of its constraints or netlist
moves the pins under the top.

Budgets in the constraints, fourth run
--------------------------------------

The third run's budgets were put into the partition's constraints and
sign-off configuration once more, unchanged, after the partition's pins were
frozen in its pin plan (commit ``7232106``; specification, Floorplan, Slice).
The plan was written by the pin placer under the floorplan's pin regions on
the netlist of commit ``ba12d09``, and the flow with it rebuilt both levels
to the same DEF at every stage as the flow of ``ce839c7``.

The floorplan's plan reader was seen to stop on four bad plans, each in a
floorplan run into a scratch folder: a port left out (``ev_credit``), a line
for a port that does not exist, a pin given twice, and a line of two words.

The run (``make views`` at 8 threads, in a worktree of its own, on commit
``5aeffc2`` with the budgets; the stage reports that came in after it left
every DEF the same on the flow of ``ce839c7``) took the
partition from synthesis (14,638 cells) through its ECO with the flow's final
slack at +18.4 ps setup and +8.9 ps hold, and no pin moved: the PINS section
of its final DEF is the same as on the flow of ``ce839c7``. The top was
rebuilt around the new views and its ECO closed in one round (+25.2 ps setup
and +5.4 ps hold on the final extraction), where the flow of ``ce839c7``
took three. Both levels then passed whole sign-off runs with ``--record``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of ``ce839c7``, budgets of 600 / 0 ps
     - Fourth run, measured budgets
   * - ``dta_slice`` sign-off
     - PASS, 28 checks
     - PASS, 28 checks
   * - slice setup / hold slack (ps)
     - +12.4 / +8.6
     - +20.3 / +8.8
   * - slice cell area (um2)
     - 3,333.4
     - 3,263.0
   * - slice IR drop
     - 0.60%
     - 0.67%
   * - slice power (mW)
     - 151.25
     - 151.12
   * - ``dta`` sign-off
     - PASS, 29 checks
     - PASS, 29 checks
   * - top setup / hold slack (ps)
     - +36.4 / +3.7
     - +49.2 / +4.0
   * - top cell area (um2)
     - 6,995.1
     - 6,955.4
   * - top IR drop (VDD)
     - 1.91% (12.04 mV)
     - 1.91% (12.03 mV)
   * - top power (mW)
     - 648.3
     - 647.9

``make checks`` on the same builds passed 10 of 10, as on the flow of
``ce839c7``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Flow of ``ce839c7``
     - Fourth run
   * - flat setup / hold (ps)
     - +34.4 / +2.4
     - +42.8 / +4.8
   * - hold across the partition boundaries (ps)
     - +2.4
     - +8.6
   * - insertion delay / skew (ps, slow corner)
     - 544.0 / 66.3
     - 520.0 / 40.6
   * - tap spread (ps)
     - 3.1
     - 3.0
   * - hold cells, slice / top
     - 6.28% / 5.61%
     - 4.49% / 4.28%
   * - SLVT cells, slice / top
     - 4.8% / 3.9%
     - 7.9% / 4.6%
   * - placed cells, slice / top
     - 20,925 / 40,416
     - 19,890 / 39,350
   * - IR drop, both levels added
     - 2.51%
     - 2.58%
   * - utilization, start / final (slice)
     - 53.7% / 55.8%
     - 53.7% / 55.5%

The slice has 572 more SLVT cells (1,575 against 1,003) and 933 fewer hold
cells; which paths took them was not traced. The worst boundary hold is on
``u_slice3/rpt_data[250]`` in the shift mode at the fast corner, and the
latest register is now ``u_slice1/g_way[4].u_way.u_lane.done_data[62]`` at
520.0 ps.

A clean-checkout ``make signoff`` of commit ``524cbd6`` (the budgets, the
pin plan and the shared stage reports) with the release bars, 14:54 to
16:16 UTC on 14 cores, rebuilt the same final DEFs at both levels, gave
SIGNOFF PASS at both, and its ``make checks`` passed 10 of 10 with the
figures above.

The budgets stand in the constraints from this run on, and ``dta_rebudget``
has left ``signoff/pending``. The report outputs keep an early budget of
0 ps, above their measured share of -18.2 ps, for the reason given in the
third run; the top's hold repair covers the difference.

Not checked
-----------

The budgets in the proposal were not tried beyond that one run. In the slice's own timing the
delays count from the reference register that ``at_mean_arrival`` picks, with
the derates applied to its clock, and not from the mean itself. How much that
adds on each side was not measured.

The glob that selects the fast libraries matches two versions of the simple
RVT library, and the timer takes the delays of those cells from the later
one. Flat timing at FF has always done so, and it was not compared with
sign-off's choice.
