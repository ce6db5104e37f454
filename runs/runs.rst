Runs
====

One row for each run that reached a stage and was read. Slack is at the slow
corner in ps, with 5% OCV, the 10% macro derate and the setup uncertainty.
Hold is before any hold repair. Overflow is from a global route. Area is the
design area as the placer counts it, macros included. From the first full pass
on, slack and hold are sign-off's, over every mode and corner with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area (um2)
   * - `Trial synthesis <trial_synthesis.rst>`_
     - 15503e1
     - ``dta_slice``, ``dta``
     - synthesis
     - +2 (estimate)
     - 
     - 
     - 
     - 
     - 12,095 (slice, 5 ways)
   * - `First placement <first_placement.rst>`_
     - 5b283e6
     - ``dta_slice``
     - global placement and setup repair
     - -5.5
     - -23.0
     - -8.6
     - 0 (trial)
     - not run
     - 12,994 (54%)
   * - `First placement <first_placement.rst>`_
     - 5b283e6
     - ``dta``
     - global placement and setup repair
     - +45.0
     - 0
     - -8.9
     - 0 (trial)
     - not run
     - 102,830 (86%, slices included)
   * - `First full pass <first_full_pass.rst>`_
     - a831cfa
     - ``dta_slice``
     - GDS and a whole sign-off run
     - +16.4
     - 0
     - +10.1
     - 0
     - 0 (only stock markers)
     - 13,405 (56%)
   * - `First full pass <first_full_pass.rst>`_
     - a831cfa
     - ``dta``
     - GDS and a whole sign-off run
     - met
     - 0
     - met
     - 0
     - 0 router violations, deck not finished
     - 7,124 (own cells, macros aside)
