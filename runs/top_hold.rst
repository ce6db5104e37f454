Hold cells of the top
=====================

On the flow of commit ``c95067e`` the top's hold cells came to 8.5% of its
cell area (8,213 hold buffers, 616.5 of 7,239.0 um2), against the 8% target,
where release 1.0 had 7.1%. This record finds the cause and gives the fix.

Where the cells went
--------------------

The route stage repairs hold on the global routes' wire estimates, at the
slow and fast corners together, with a margin of 4 ps. On that flow its
repair found 1,732 endpoints and put in 7,550 hold buffers; the worst was
-53.3 ps at ``u_rpt_transport3.first_data[212]``, a report transport register
that captures a partition's report output.

The clock stage's database was timed again in a session of its own: the
route stage's layers and global route, then ``estimate_parasitics
-global_routing`` and ``report_checks -path_delay min`` at the fast corner.
It showed 1,647 register data pins below 0 ps of hold slack, about two
thirds of them on the transport registers of the four partitions (worst
-19.0 to -53.3 ps a group).

The same path was then read in the routed layout, on the fast corner's
extracted parasitics that the views stage writes:

.. list-table::
   :header-rows: 1

   * - At the fast corner (ps)
     - Global routes, the platform's layer values
     - Global routes, the extraction rules
     - Routed layout, extracted
   * - ``clock_branch_3`` buffer
     - 46.2
     - 37.7
     - 39.6
   * - ``clkbuf_1_3__f_clk_core``
     - 38.1
     - 27.9
     - 28.9
   * - ``clkbuf_leaf_20_clk_core``
     - 57.4
     - 34.3
     - 39.9
   * - ``clkbuf_leaf_7__13535_``
     - 39.7
     - 27.9
     - 30.5
   * - clock at the register
     - 427.6
     - 354.9
     - 365.8
   * - data at the register, hold cells left out
     - 373.2
     - 349.7
     - 355.0
   * - hold slack, hold cells left out
     - -53.3
     - -6.4
     - -12.7

The extracted figure was read off the routed path, which has four hold
buffers: the data reached the partition pin at 354.6 ps and the pin's wire
adds 0.4 ps, and the register required it no earlier than 367.7 ps.

On the platform's layer values alone (``setRC.tcl``), the global routes'
estimate put the clock of the spine's branches 40 to 60 ps later than
extraction does, mostly on the leaf nets of the branch trees. The launch
side, inside the partition's timing view, does not move with it. So the route
stage repaired hold misses on the boundary paths that the routed layout does
not have: this path ended with 107.5 ps of hold slack at the fast corner.

Fix
---

The route and ECO stages of the top read the kit's extraction rules with
``set_extraction_rules_file`` before any estimate, so that the global routes'
estimate follows extraction (the commit that adds this record). With the rules,
the same global routes read 163 register data pins below 0 ps, worst -6.4 ps.
The ECO, which repairs hold on extracted parasitics, takes what is left.

Results
-------

On the flow with the fix, against the flow of commit ``c95067e``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``c95067e``
     - with the rules
   * - route stage: endpoints found below the 4 ps margin
     - 1,732
     - 503
   * - route stage: hold buffers put in
     - 7,550
     - 4,263
   * - hold buffers in the final layout
     - 8,213
     - 5,872
   * - hold cell area, share of the top's cell area (``make checks``)
     - 616.5 um2, 8.52%
     - 388.8 um2, 5.56%
   * - top's cell area (sign-off)
     - 7,239.0 um2
     - 6,992.9 um2
   * - sign-off setup and hold slack
     - +17.2 ps, +5.4 ps
     - +28.1 ps, +4.4 ps
   * - sign-off power
     - 648.4 mW
     - 648.4 mW

The sign-off run of the fix (partition, then top, without ``--record``)
passed every check but ``record``, whose recorded cell area and wire length
(7,239 um2 and 608,150 um) are those of ``c95067e``; the top's wire length
fell to 593,560 um.

What is left
------------

The final layout's hold buffers were counted by the register pin that each
chain ends on. The largest groups: 1,705 before the input units'
``g_input`` registers, behind the event input ports; 790 and 694 before the
report transport registers of ``u_slice3`` and ``u_slice2``; 343 to 394
before each event transport; and 252 before the report pacer. On a path from
an event input port, the port's reference is the register at the mean clock
arrival of the top's registers, early-derated, while the input register's
clock is late-derated without a common path to take back. This is the
specification's port budget (0 ps early at the mean arrival), and was not
changed. At the fast corner the path from ``ev0_data[5]`` ends with four hold
buffers and 32.7 ps of hold slack on the final extraction; whether the route
stage's 4 ps margin, the repair at both corners or the estimate of the
buffers' own wires adds the rest was not analysed.

The partition's route stage still repairs hold on the platform's layer
values. Its hold cells are 6.3% of its cell area, and it was not changed.
