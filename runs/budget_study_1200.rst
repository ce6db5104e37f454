Budget study at 1.2 GHz
=======================

Release 1.2's routed levels were timed at the 1.2 GHz grade's period of
833 ps with their sign-off parasitics, without any new layout. The partition
ran under the grade's constraints, and the top under its own with the
partition's 1.1 GHz views. The top was ECO 1's top, whose function the grade
builds. Flat timing read both levels linked under ECO 1's hand-off
constraints, with the period, the idle scan budgets (292 and 333 ps) and the
one-period bounds of the grade put in. The shift mode keeps its 10 ns clocks.
The run was ``make period-study`` on commit ``9b2f711``, reading the
sign-off outputs of release 1.2's clean-checkout run of ``76a2d9e``. Each
session lists every setup endpoint within 50 ps of failing, and
``scripts/period_study.py`` groups them by the class of the path.

Failing paths by class
----------------------

.. list-table::
   :header-rows: 1

   * - Class
     - Partition alone
     - Top alone
     - Flat
   * - stage R, from the macros' read data
     - 13, -33.8 ps
     - none
     - 28, -22.9 ps
   * - update loop
     - 12, -22.6 ps
     - none
     - 48, -22.6 ps
   * - issue to the macros
     - none
     - 0, +7.3 ps
     - 0, +7.3 ps
   * - spine transport
     - none
     - 0, +49.9 ps
     - 0, +46.9 ps
   * - event inputs
     - none
     - 7, -33.2 ps
     - 7, -33.2 ps
   * - report outputs
     - 0, +33.6 ps
     - 13, -27.5 ps
     - 12, -24.1 ps
   * - partition boundary
     - 28, -54.5 ps
     - none
     - 0, +11.0 ps
   * - scan shift
     - 0 (+5,695 ps)
     - 0 (+633 ps)
     - not run
   * - worst setup and total, all paths
     - -54.5 ps, -1,100 ps
     - -33.2 ps, -285 ps
     - -33.2 ps, -1,108 ps

Each cell gives the failing endpoints and the worst slack of the class, and
"none" where no endpoint of the class came within 50 ps. The partition's
column is under the grade's new budgets (below). Under release 1.2's budgets
the partition failed at 60 endpoints, worst -57.8 ps from ``cfg_tick_shift``
with the 615 ps control budget, and the scan outputs missed by 34.4 ps. The
design review had estimated 23 ps for those (G2). Flat hold was +16.5 ps at
the slow corner and +4.8 ps at the fast one.

Stage R runs from the state macro's read data through the age compare and
victim choice to the lane's flags. The macro takes 240 ps, and the rest is
about 20 cells of 20 to 40 ps each::

        0.0    0.0   clock clk_core (rise edge)
      342.8  342.8   clock network delay (propagated)
      239.8  582.6 v g_way[3].u_way.u_state_high.u_macro/rdata_out[52] (fakeregfile_128x64)
       59.7  642.3 v _19053_/Y (AO222x2_ASAP7_75t_L)
       ...
       24.4 1120.2 ^ _25106_/Y (OA21x2_ASAP7_75t_L)
      300.1 1133.1   clock network delay (propagated)
      -32.5 1086.5   library setup time
      -33.8   slack (VIOLATED)

The update loop runs from a lane's write data back into the issue stage's
reservation count. Two hold cells at its start take 91 ps::

       91.0  453.6 ^ g_way[0].u_way.u_lane.write_data[22]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       37.0  490.5 ^ hold5177/Y (HB1xp67_ASAP7_75t_R)
       53.9  544.5 ^ hold6236/Y (HB2xp67_ASAP7_75t_R)
       ...
        9.6 1123.7 ^ _24973_/Y (INVx1_ASAP7_75t_SL)
      -22.6   slack (VIOLATED)

The event inputs fail inside the spine's input stage, from a port register
through an adder of RVT cells into an entry of the input buffer::

      111.6  639.4 v g_input[3].u_ev_in.port_data[99]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
       90.0  854.0 ^ _39741_/SN (FAx1_ASAP7_75t_R)
       79.9 1077.7 ^ _39744_/Y (XOR2x2_ASAP7_75t_R)
       65.7 1263.9 v _39840_/SN (FAx1_ASAP7_75t_L)
      -33.2   slack (VIOLATED)

The report outputs fail from ``rpt_ready``, whose 455 ps budget leaves 351 ps,
into the pacer's clock gate enables. The gate's clock arrives 143 ps before
the budget's reference, and its setup time is 55.7 ps::

      455.0  976.5 ^ input external delay
       29.6 1007.6 ^ hold9148/Y (HB1xp67_ASAP7_75t_R)
       51.1 1113.9 v _31780_/Y (OR4x2_ASAP7_75t_SL)
        3.2 1156.8 v u_rpt_pace.u_skid_gate.u_icg/ENA (ICGx8DC_ASAP7_75t_SL)
      379.0 1212.0   clock network delay (propagated)
      -55.7 1129.3   library setup time
      -27.5   slack (VIOLATED)

The partition's boundary fails only against its own budgets. Flat, its
paths have 11 ps to spare. A scan input into the report stage takes two hold
cells after its pin buffers::

      585.0  929.8 v input external delay
       48.4 1008.5 v scan_in_buffer2/Y (BUFx2_ASAP7_75t_R)
       78.6 1087.1 v hold4463/Y (HB2xp67_ASAP7_75t_R)
       56.9 1144.0 v hold5079/Y (HB2xp67_ASAP7_75t_R)
      -54.5   slack (VIOLATED)

Every class fails by less than 60 ps, and each failing path holds cells that
the layout can change. No class needed more than repair at the new period,
so the grade's first run was the stock flow at 833 ps on the new budgets.

Partition budgets of the grade
------------------------------

The budgets were derived from flat timing before the partition's first run
at the new clock, as for release 1.2 (specification, Port budgets). The
spine's share of each interface was read by ``scripts/flat_budgets.tcl`` in
one session a corner, on the same levels and constraints as the flat study.
Each late budget is the worst late share over the four copies plus 30 ps,
rounded up to 5 ps. Every early share is positive but the report outputs',
so the early budgets stay 0, and the spine's hold repair covers the report
outputs as before.

.. list-table::
   :header-rows: 1

   * - Interface
     - Late share (ps)
     - Early share (ps)
     - Budget, 1.1 GHz (ps)
     - Budget, 1.2 GHz (ps)
   * - event inputs
     - 339.2
     - 26.1
     - 380
     - 370
   * - event credit
     - 254.0
     - 53.8
     - 270
     - 285
   * - report outputs
     - 464.4
     - -23.9
     - 360
     - 495
   * - report credit
     - 332.9
     - 21.8
     - 215
     - 365
   * - control inputs
     - 565.0
     - 27.2
     - 615
     - 600
   * - statistics
     - 441.3
     - 16.9
     - 475
     - 475
   * - scan inputs
     - 554.8
     - 14.3
     - 570 (early -5)
     - 585 (early 0)
   * - scan outputs
     - 564.9
     - 25.1
     - 625
     - 595

The 1.1 GHz budgets were measured on the flow of commit ``e423867``, and
the top changed after them. Release 1.2's top crosses 407 ps of wire and
buffers from the partition's ``rpt_data[53]`` pin to the report transport
register. Its report credit reaches the partitions 333 ps after their mean
clock arrival, where the 215 ps budget allowed for 185 ps. Both
links still had slack in flat timing at 909 ps, since the partitions used
less than their budgets. Every
port is also held to the smallest budget, now 285 ps.

Not run
-------

The shift mode was not timed flat, because its clocks and constraints do not
change with the grade. Hold was not grouped by class. The top alone read
the partition's 1.1 GHz views, whose arcs are those of release 1.2's layout.
