ECO 1
=====

Chip integration asked for ``PACE_RATE`` (0x0010) to reset to 64 instead of
256. The CPU mirror port's receiver takes at most one report in four cycles
until software has set it up, and with the pacer at 256 after reset a flush,
an aging sweep or a burst of capacity evictions before that point overran
it. ``PACE_DEPTH`` stays at 16, and software writes the rate it wants as
before. The change was made on release 1.1 as a metal-only ECO.

Cells found
-----------

``eco/eco1/eco.tcl`` reads release 1.1's routed top database and finds the
registers and their load gates by query. Each register holds D and drives
only QN, and the write data reaches the load gate from the QN of
``access_wdata``, so a NOR2 of the data and the reset loads 0 in reset and a
NAND2 of the data and the inverted reset loads 1. From the log of the
script:

::

   pace_rate[6]: SDFHx4_ASAP7_75t_R, D from NOR2x1_ASAP7_75t_R _32347_
   pace_rate[8]: SDFHx3_ASAP7_75t_R, D from NAND2x1_ASAP7_75t_R _32369_
   bit 8 with 0 in reset: NOR2x1_ASAP7_75t_R _32435_, loads {u_reg_core.age_limit\[8\]$_DFF_P_/D}

The new value swaps the reset values of bits 6 and 8 (256 is bit 8 alone,
64 is bit 6 alone). The NOR2 ``_32347_`` also loads ``age_limit[6]`` and
``pace_depth[6]``, so it stays. The NAND2 ``_32369_`` loads only
``pace_rate[8]``, and ``_32435_`` already gives bit 8 with 0 in reset, for
``age_limit[8]``. The placed cells can therefore give the new function by
rewiring, with no new cell. The script checks each of these facts (the gate
kinds, that the NAND2's reset input is the inverse of the NOR2's through
buffers, that the NAND2 drives nothing else) and stops if one fails.

Rewiring
--------

::

   u_reg_core.pace_rate\[8\]$_DFF_P_/D: _17450_ -> _17517_
   _32369_/A: _00935_ -> _00933_
   u_reg_core.pace_rate\[6\]$_DFF_P_/D: _17428_ -> _17450_

``pace_rate[8]`` takes the NOR2 of ``age_limit[8]``, the NAND2 takes
``access_wdata[6]`` in place of ``access_wdata[8]``, and ``pace_rate[6]``
takes the NAND2. The five nets that lose or gain a pin (``_00933_``,
``_00935_``, ``_17428_``, ``_17450_``, ``_17517_``) are routed
incrementally. Every other net's wires are held fixed while the router runs:
without that, the router took a V6 cut off each of the H-tree's four second
M7 wires (they are added after release 1.1's routing) and added a patch on
M5, which the sign-off frozen check showed as changes on M5 to M7 and 9
rerouted nets. The router's checker then found 0 violations.

Frozen figures
--------------

The ECO's sign-off configuration freezes the base layers, pins, pin order,
outline and clock tree, and holds M5 to M9 and their cuts unchanged (the
check fails on any change on a listed layer, so the list names the layers
that stay). Its goals follow from the rewiring: no cell added, removed or
moved, and the five nets above rerouted.

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Measured
   * - cells_added, cells_removed, cells_moved
     - 0
     - 0
   * - cells_resized
     - 
     - 0
   * - nets_rerouted
     - at most 5
     - 5

Timing
------

The script's own timing on the extraction of each layout, slow corner for
setup and fast corner for hold, into the two registers:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``pace_rate[6]/D``
     - +580.5 ps
     - +520.6 ps
     - +50.4 ps
     - +46.9 ps
   * - ``pace_rate[8]/D``
     - +540.3 ps
     - +500.4 ps
     - +33.1 ps
     - +38.0 ps
   * - whole top
     - +25.2 ps
     - +25.2 ps
     - +5.4 ps
     - +5.4 ps

Sign-off
--------

A whole sign-off run of ``signoff/dta_eco1.toml`` with ``--record``, in a
worktree whose build held the layouts of release 1.1, passed 28 checks:
frozen (15 of 15 items), goals (7 of 7), equivalence with the patched
netlist (6 of 6), the RTL check on the patched RTL, bench, gate simulation,
coverage, mutants, slack, routing, DRC, LVS and IR among them. Setup is
+49.2 ps and hold +4.0 ps, the same as release 1.1's top, since the worst
paths lie elsewhere. Its levels check failed there only because that build
held no sign-off run of the partition, which ``make signoff`` runs first.
For the same reason that run recorded the ECO's power as 43.4 mW, the spine
alone, and the release run's record check failed on it (run record Releases
1.1 and 1.2), where the partitions counted gave 647.83 mW.

The testbench patch sets ``PACE_RATE`` to 256 in the runs that need full
rate, and adds ``test=pace_reset`` (chapter Testbench, section ECO 1). With
the patched bench, ``make eco1-bench`` passed all 14 runs on the patched
RTL, and ``test=pace_reset`` failed with 6 errors on release 1.1's RTL:

::

   ERROR cycle 170 (155000): PACE_RATE read in the first cycle after reset: acked 1 value 256, expected 64
   ERROR cycle 9103 (8275000): pace_power_up: 23 reports left in 23 cycles, the bucket allows 22.75
   pace_reset: 6 errors
   BENCH FAIL

Not run or open: ``test=pace_reset`` is not in the sign-off bench, which
takes twelve runs at most, so the ECO's sign-off mutants and coverage do not
see it. The ECO was run on release 1.1's layouts only, and no other request
was tried with the same script.
