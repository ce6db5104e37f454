Stages of the latest flow run
=============================

This file is written by scripts/stage_table.py from the flow's logs of commit ``ce839c7``.
Slack is the flow's own at the slow corner in ps, and hold is at the slow and fast
corners from the global route on. The detailed route's slack is on extracted wires,
before the ECO. Overflow is the global route's, violations are the router's at the end
of the stage, and area is the design area with the macros.
An empty cell is a figure that the stage does not report.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - Router violations
     - Area (um2)
   * - ``dta_slice``
     - placement
     - 42.62
     - 0.00
     - 4.42
     -
     -
     - 12,995 (54%)
   * - ``dta_slice``
     - clock tree
     - 25.37
     - 0.00
     - 5.97
     -
     -
     - 13,091 (55%)
   * - ``dta_slice``
     - global route
     - -4.16
     - -4.16
     - 4.35
     - 0
     -
     -
   * - ``dta_slice``
     - detailed route
     - 15.21
     -
     - 2.58
     -
     - 0
     - 13,252 (56%)
   * - ``dta_slice``
     - ECO
     - 15.21
     - 0.00
     - 7.28
     -
     - 0
     - 13,303 (56%)
   * - ``dta``
     - placement
     - 57.05
     - 0.00
     - 3.64
     -
     -
     - 102,914 (86%)
   * - ``dta``
     - clock tree
     - 8.03
     - 0.00
     - 13.55
     -
     -
     - 103,091 (86%)
   * - ``dta``
     - global route
     - 14.78
     - 0.00
     - 5.89
     - 0
     -
     -
   * - ``dta``
     - detailed route
     - 23.62
     -
     - -0.89
     -
     - 36
     - 103,366 (86%)
   * - ``dta``
     - ECO
     - 42.97
     - 0.00
     - 4.48
     -
     - 36
     - 103,440 (86%)
