Stages of the latest flow run
=============================

This file is written by scripts/stage_table.py from the flow's logs of commit ``524cbd6``.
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
     - 47.09
     - 0.00
     - 4.40
     -
     -
     - 13,004 (55%)
   * - ``dta_slice``
     - clock tree
     - 36.04
     - 0.00
     - 12.58
     -
     -
     - 13,093 (55%)
   * - ``dta_slice``
     - global route
     - 28.32
     - 0.00
     - 4.70
     - 0
     -
     -
   * - ``dta_slice``
     - detailed route
     - 18.39
     -
     - 6.16
     -
     - 0
     - 13,211 (55%)
   * - ``dta_slice``
     - ECO
     - 18.39
     - 0.00
     - 8.87
     -
     - 0
     - 13,233 (55%)
   * - ``dta``
     - placement
     - 42.69
     - 0.00
     - 3.73
     -
     -
     - 102,887 (86%)
   * - ``dta``
     - clock tree
     - 28.32
     - 0.00
     - 11.20
     -
     -
     - 103,094 (86%)
   * - ``dta``
     - global route
     - 13.28
     - 0.00
     - 5.28
     - 0
     -
     -
   * - ``dta``
     - detailed route
     - 32.38
     -
     - 5.08
     -
     - 36
     - 103,328 (86%)
   * - ``dta``
     - ECO
     - 25.19
     - 0.00
     - 5.44
     -
     - 36
     - 103,451 (86%)
