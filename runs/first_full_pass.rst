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
``scan_in[0]``, whose buffer from the scan stitch the setup repair of the
clock stage took out again.
Its IR check read 7.8% on VDD and 6.9% on VSS, worst at the report queue
macro ``u_rpt_queue.g_bank[0]``, but that figure leaves out the slices: the
slice's third run was going at the same time and had emptied its report, so
the top's power check gave each partition 0 W (power/instances.tsv). It is
the spine's own drop, not a fall from the second run's 19.7%. The top's DRC
and level checks had not ended when the record was first written.

The drop analysis of sign-off draws each partition's current at the middle
of each of its M5 supply straps. OpenROAD's drop analysis, run outside
sign-off on the third run's layout with every partition at 0.151 W, gave
19.7% again, and its current map showed the cause: 2.8 mA flows along
6.8 um of a 0.12 um strap from the nearest stacked via to the strap's
middle, about 73 mV. With the
straps cut into 10 um pieces in that analysis, so that the current is drawn
along each strap, the top read 5.8%, worst at the report queue banks, with
1.9% over the slices and 2.2% in the spine. Both models are over the top's
1.5%, so the mesh, its feed points and the banks' macro grid must all be
strengthened.


Fourth runs
-----------

The fourth runs build both levels from the flow of commit ``cdf873b`` and
the checks of ``801c325``. The changes behind them:

- The buffers between the input ports and the logic are kept through every
  repair, since the clock stage's setup repair had taken out the one on
  ``scan_in[0]``.
- The placement buffers ``scan_en`` with its case lifted, with a 10% slew
  margin, and the ECO repairs slew again after its hold repair.
- Slice clock leaves drive at most 32 registers.
- Hold repair may use the kit's hold delay cells, with a 4 ps margin up to
  global routing. The ECO keeps 3 ps in the slice, because its state macros
  missed hold at the fast corner by 0.4 ps with none.
- The top's mesh has 2.0 um straps every 10.08 um on M8 and every 10.56 um
  on M9, an M8 pair across the middle of each slice row, macro grids with
  dense M5 straps over the report queue banks, 405 and 420 feed points, and
  stacks of at most 7 cuts, which keep the deck's V6 spacing and M6 height.

The slice passes every check of its sign-off run and is recorded. The top
passes 25 checks, setup and hold among them, and stays open on IR drop and
DRC. Its remaining failures are three pending rows that nothing fails under
any more (``port_buffers``, ``levels`` and ``record``), which are now removed::

    SIGNOFF PASS dta_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
    OPEN  ir           0 of 2 items passed
          fail drop/VDD: 5.3881 % (at most 1.5), 33.9 mV at u_slice1 (191.218, 100.128)
          fail drop/VSS: 5.7092 % (at most 1.5), 36 mV at u_slice1 (190.985, 99.908)
    OPEN  drc          3 of 4 items passed
          fail rule/M4.S.2: 18 of 'Min. horizontal spacing between M4 : 40nm' at (31.78, 136.33) in dta
    SIGNOFF FAIL dta (not signed off): 25 passed; failed: electrical, levels, record; open: ir, drc

.. image:: dta_routed.png
   :width: 300

The picture is the routed top, with its M7 wires in the spine and its M8
straps, a pair across the middle of each slice row.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``dta_slice``
     - ``dta``
   * - setup slack, worst mode and corner
     - +19.9 ps
     - +19.1 ps
   * - hold slack, worst mode and corner
     - +10.9 ps
     - +0.8 ps
   * - clock latency, skew (own registers)
     - 368 ps, 32 ps
     - 472 ps, 58 ps
   * - power
     - 151.2 mW
     - 647.7 mW, slices included
   * - IR drop, worst rail
     - 0.26%
     - 5.71%
   * - cells (final, fill aside)
     - 20,340
     - 43,831
   * - hold cells, share of cell area
     - 2,778 (5.5%)
     - 8,939 (8.3%)
   * - SLVT share
     - 6.0%
     - 4.4%
   * - router violations, overflow
     - 0, 0
     - 0, 0

The flow's figures at each stage are in `the stage table <stages.rst>`_.

The project's own checks ran on these layouts (``make checks``). The scan
shift simulation passes on all 8 chains of the slice and all 36 of the top,
no control output is unknown after reset in the RTL or the netlist, latency
is 6 cycles on all 16 pairs, SLVT is at most 6.0% and the slice's
utilization is 53.7% at the start and 55.6% routed. The H-tree's taps land
within 5.1 ps of each other. These miss, and each stands in
``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Check
     - Target
     - Measured
   * - flat setup, function mode, slow corner
     - met
     - -61.3 ps, slice registers to the idle ``scan_out`` ports
   * - flat hold
     - met
     - -57.2 ps (slow), -48.5 ps (fast)
   * - hold across a partition boundary
     - met
     - -39.4 ps into ``u_slice1``, -36.3 ps into ``u_slice0`` (fast)
   * - skew across the hierarchy
     - 100 ps
     - 153.6 ps (slow)
   * - insertion delay
     - 595 ps
     - 611.8 ps (slow)
   * - hold cells
     - 8% of cell area
     - 8.3% at the top
   * - IR drop of both levels
     - 3%
     - 5.97%

The flat sessions show what the slice's timing views hide. The slow view
gives the slice's clock tree path as 240 to 301 ps (early and late) at its
sharpest clock edge and up to 347 ps at its slowest, while flat timing reads
387 ps from the tap to the latest slice register. The spine branch is
balanced to the view, so it is early against the slice registers, and the
top alone, timed by the same view, does not see it. That skew sets the
boundary hold misses and the skew across the hierarchy. With 32 registers a
leaf the slice's tree also grew from 335 to 368 ps, which puts the insertion
delay over its target. The next pass must make the view's clock latency
agree with flat timing before the spine branch is balanced again. The M4 spacing markers lie at the east
pin edge of the state macro ``g_way[3].u_state_low`` inside ``u_slice0``. The
slice's own deck passed on the windows that it drew, in its run and in a
second draw (``--seed 7``), and the top's deck sampled 252 of 1,260 windows,
so other copies of the same spot may carry it too.

The fault tests of these checks (``make check-faults``) pass except
``test_undamaged_databases_pass``, which runs the cell counts on the latest
databases and expects every target met, so it fails while the top's hold
cells stay at 8.3%.
