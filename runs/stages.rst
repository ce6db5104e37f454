Stages of the latest flow run
=============================

This file is written by scripts/stage_table.py from the flow's logs of commit ``1f0d0ac``.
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
     - 43.24
     - 0.00
     - 4.39
     -
     -
     - 13,043 (55%)
   * - ``dta_slice``
     - clock tree
     - 20.17
     - 0.00
     - 13.33
     -
     -
     - 13,090 (55%)
   * - ``dta_slice``
     - global route
     - 20.72
     - 0.00
     - -9.46
     - 0
     -
     -
   * - ``dta_slice``
     - detailed route
     - 12.89
     -
     - 2.52
     -
     - 0
     - 13,245 (56%)
   * - ``dta_slice``
     - ECO
     - 12.89
     - 0.00
     - 11.72
     -
     - 0
     - 13,270 (56%)
   * - ``dta``
     - placement
     - 38.96
     - 0.00
     - 4.36
     -
     -
     - 102,896 (86%)
   * - ``dta``
     - clock tree
     - 11.06
     - 0.00
     - 13.89
     -
     -
     - 103,121 (86%)
   * - ``dta``
     - global route
     - 2.80
     - 0.00
     - 5.25
     - 0
     -
     -
   * - ``dta``
     - detailed route
     - -1.11
     -
     - 5.33
     -
     - 0
     - 103,577 (86%)
   * - ``dta``
     - ECO
     - 16.71
     - 0.00
     - 5.33
     -
     - 0
     - 103,634 (86%)
