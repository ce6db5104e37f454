First placement
===============

Both levels were taken through synthesis, the scan flop swap, the floorplan,
the power grid and timing-driven global placement with setup repair, with the
RTL at five ways. The slice was placed first, and its placed view stood in for
the partitions at the top.

.. image:: first_placement_slice.png
   :width: 300

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - ``dta_slice``
     - 119.232 x 200.07
     - 54%
     - -5.5
     - -23.0
     - -8.6
   * - ``dta``
     - 292.032 x 410.94
     - 86% (slices included)
     - +45.0
     - 0
     - -8.9

The slice misses by 5.5 ps. Its five worst paths all run in stage R, from a
state macro's read data through forwarding, the age compare and the victim
choice to the report way register, 18 to 21 levels::

    [INFO LPN-0116] The worst path runs from g_way\[4\].u_way.u_state_high.u_macro/rclk
    to u_lookup.update_report$_DFF_P_/D, with slack -5.479.

The issue-to-macro address paths of finding R8 have 148 to 232 ps of slack, so
no address stage is needed. The remaining stage R miss is left to the clock
tree and post-route repair of the first full pass, since it is under 1% of the
period.

Two floorplan decisions came from these runs. With five ways a 24 um gap
between the key macros of the west column left a trial global route 547
tracks short at the gap's east mouth, so the gap is 32 um and the slice 200 um
tall. At the top, spine logic placed in the channels between the slice rows
missed timing by 225 ps; with those rows cut back to the spine the top met.

A trial global route of each level found no overflow (23% of the slice's
resources used, the tightest cell at 124%). Hold was not repaired, detailed
routing and DRC were not run, and the clock was ideal.
