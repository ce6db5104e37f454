Trial synthesis
===============

The slice was synthesized at the slow corner with the project's synthesis
settings (registers kept by name, RVT and LVT, 909 ps) for three values of
``WAYS``, and the top once with the slices as black boxes. The counts were
compared with the estimates of about 19,000 cells per slice and 15,000 at the
top, as finding R9 asks.

.. list-table::
   :header-rows: 1

   * - Level
     - ``WAYS``
     - Cells
     - Registers
     - Area (um2, macros included)
     - Estimated slack
   * - ``dta_slice``
     - 3
     - 11,377
     - 4,422
     - 7,772
     - +4 ps
   * - ``dta_slice``
     - 4
     - 13,035
     - 4,759
     - 9,941
     - +8 ps
   * - ``dta_slice``
     - 5
     - 14,607
     - 5,097
     - 12,095
     - +2 ps
   * - ``dta``
     - 
     - 27,038
     - 12,146
     - 
     - 0 ps

Five ways come nearest the slice's estimate, so ``WAYS`` is 5, and each
slice holds 15 macros. The top's own logic is 80% over its estimate. Most of
that is registers: the landing buffers hold four reports per slice (4,144
flops), where the plan had two, and the input buffers (2,512), report
transport (2,064) and event transport (1,248) follow the plan's widths. The
whole block is about 85,500 cells, against about 91,000 planned. Both levels
stay under their locked cell ceilings (38,000 and 30,000).

The slack figures are synthesis's own estimate of the layout, with ideal
clocks. The slice's latest path ran from a state macro's read data to the
report way choice, in stage R.
