First full pass
===============

Both levels were taken from placement through scan stitching, the clock
trees, routing, an ECO round and the stream to GDS, and the sign-off command
was run whole on each. The slice went first, and its views stood in for the
partitions at the top.

.. image:: dta_slice_routed.png
   :width: 300

The picture is the routed slice, with its M3 and M4 wires.

Flow figures
------------

The figures below are the flow's own, at the slow corner on extracted
parasitics, from the layouts of commit ``a831cfa``.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Hold buffers (share of cell area)
     - SLVT
     - Overflow
     - Router violations
   * - ``dta_slice``
     - 21,625
     - 4,265 (10.1%)
     - 4.2%
     - 0
     - 0
   * - ``dta``, own cells
     - 41,625
     - 10,085 (11.7%)
     - 4.2%
     - 0
     - 0

The H-tree lands its four taps within 0.3 ps of each other in the flow's
estimate (229.7 and 230.0 ps). On extracted wires the taps read 124.3 ps
late and 104.1 ps early, the same at all four, while the spine's registers
average 298 ps. The spine branch was balanced on placement estimates, so it
is now early against the partitions, and skew across the hierarchy was not
measured in this pass.

Sign-off of the slice
---------------------

The first whole run of the slice failed hold at the fast corner by 13.5 ps
on 175 paths into the state macros' write data, had two M4 spacing
violations where a net passed the edge of two state macros, and lacked a
buffer on three input ports::

    FAIL  slack        34 of 36 items passed
          fail hold/func/FF: -0.013505 ns, g_way[3].u_way.u_lane.write_data[22]
          to g_way[3].u_way.u_state_high.u_macro/wdata_in[22]; 175 of 11722 endpoints miss
    FAIL  routing      5 of 6 items passed
          fail rules/Metal_Spacing/M4: 2

The routing repairs at both corners together, the south macros turned over
and the gap rows cut back removed both. The second run passed 26 checks, with
setup at +16.4 ps and hold at +10.1 ps over every mode and corner, IR drop
0.26%, and only stock markers in DRC. It failed electrical alone::

    FAIL  electrical   10 of 13 items passed
          fail slew/func/SS: 1 pins over; worst g_way[0].u_way.report_key[105]$_DFF_P_/SI
          0.3271 ns (at most 0.32)
          fail port_buffers: 2 ports meet logic with no buffer or pad between: cfg_flush, ev_valid

.. list-table::
   :header-rows: 1

   * - Figure
     - Second run
   * - setup slack, worst mode and corner
     - +16.4 ps
   * - hold slack, worst mode and corner
     - +10.1 ps
   * - clock latency, skew
     - 335 ps, 38 ps
   * - utilization
     - 56.2%
   * - power, of which macros
     - 151.3 mW, 146.1 mW
   * - IR drop, worst rail
     - 0.26% (1.6 mV)

Sign-off of the top
-------------------

The first whole run of the top stopped its power, IR and gate-level checks
on a cell and a net that the H-tree script had both named ``clock_spine``,
and failed hold in shift mode by 354 ps on 27 paths from the registered
register bundle into the core. The second run, with the buffer renamed and
the shift crossings freed of hold, passed setup and hold in both modes at
every corner, with parasitics, clocks, equivalence, the RTL comparison, the
gate-level runs, LVS, power and routing. It failed five checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Finding
     - Fix
   * - structure
     - 23 unread inputs (``reg_addr[1:0]``, ``reg_wdata[31:11]``)
     - listed, with the interface's reason
   * - crossings
     - the register port's crossings and resets had no entry
     - listed as synchronizers, qualified data and resets
   * - constrained
     - the scan links of chain 0 in func mode and the register port
       crossings in shift mode had no bound once false paths removed them
     - max-delay bounds with no hold check
   * - electrical
     - no buffer on ``reg_req``, ``rpt_ready`` and ``rst_reg_n``
     - placement buffers every input
   * - ir
     - 19.7% on VDD at ``u_slice1`` and 22.7% on VSS at ``u_slice3``,
       against 1.5%
     - open

The DRC and mutation checks of that run were stopped before they ended, so
that the fixes could be built. The fixes are in commit ``8636b40``, whose
layouts were not yet signed off in this pass. The top's IR drop is the
largest open item: the slices draw their own run's power through stacked
vias on single free M7 tracks, and the feed from the M9 bumps down to the
slices' M5 straps has not been analysed yet.

Third runs
----------

With the fixes of commit ``8636b40`` built, the slice was run whole again.
Its port buffers now pass, and 25 checks pass, with DRC, IR drop, power and
the gate-level runs among them. Two fail by a few picoseconds, and both are
listed as open::

    FAIL  clocks       8 of 10 items passed
          fail slew/func/TT: 63.263 ps (at most 60), u_report.g_entry[3].data[149]$_DFF_P_/CLK
    FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 4 pins over; worst g_way[0].u_way.forward_write$_DFF_P_/SE
          0.3226 ns (at most 0.32)

The scan-enable pins sit on the scan_en tree, which the ECO round's repair
does not reach. In the top's third run, structure, crossings, slack in both
modes at every corner, routing and power pass, and electrical fails only on
``scan_in[0]``, which the placement buffers before the chains are stitched.
Its IR drop fell from 22.7% to 7.8% on VDD and 6.9% on VSS, now worst at the
report queue macro ``u_rpt_queue.g_bank[0]``, still far over its 1.5%. Its
DRC and level checks had not ended when this record was written.

