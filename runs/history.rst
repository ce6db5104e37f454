Release history
===============

Release 1.0, the design of commit ``1f0d0ac``, was not signed off. Its top
missed its IR share (3.38% on VDD and 3.42% on VSS against 2.0%), and its
record is the run record Release 1.0.

Release 1.1 is the design of the flow of commit ``524cbd6``, which passed
sign-off at both levels. Between the two releases:

- the partition's M5 straps became 0.408 um wide and placed by column, and
  the top lands three columns of stacks on each (run record Top IR drop,
  section Wide partition straps);
- flat timing reads the top's hand-off constraints;
- the top's route and ECO stages estimate wires from the kit's extraction
  rules (run record Hold cells of the top);
- the H-tree's trunk and legs have a second M7 wire (run record Second M7
  wires of the H-tree);
- the partition's pins stand in a committed pin plan, and the partition's
  constraints carry the port budgets measured in flat timing (run record
  Partition budgets, fourth run).

The RTL's logic is frozen from commit ``3f61a83``. Commit ``8a2260b``
changed only how its assertions wait for the first reset, and both
synthesized netlists stayed the same.

For release 1.1 the Power section of the specification was given the
macros' measured power, the sign-off DRC was drawn with further seeds (run
record DRC coverage), and the partition's route stage was tried on the
extraction rules, which did not land (run record Partition route stage on
the extraction rules).

Release 1.2 is release 1.1 with ECO 1, which resets ``PACE_RATE`` to 64 as a
metal-only change on the routed top (run record ECO 1).

Planned sizes
-------------

The frozen design differs from the sizes that the requirements estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Frozen design
     - Reason
   * - ways per slice
     - 4
     - 5
     - trial synthesis left room, and the requirements accept 3 to 5
       (specification, Design)
   * - SRAM macros
     - 52 (12 per slice and 4 in the spine)
     - 64 (15 per slice and 4 in the spine)
     - the fifth way adds one key macro and two state macros to each slice
   * - slice cells
     - about 19,000
     - 14,592 at synthesis
     - the table is in macros, so the logic per way is small
   * - top cells of its own
     - about 15,000
     - 26,849 at synthesis
     - the four transports of 146 and 256 bits, the landing buffers of four
       256-bit entries and the input buffers are register-heavy
       (run record Trial synthesis)

Records
-------

.. list-table::
   :header-rows: 1

   * - Record
     - Subject
   * - `Trial synthesis <trial_synthesis.rst>`_
     - trial synthesis and the fifth way
   * - `First placement <first_placement.rst>`_
     - first placements of both levels
   * - `First full pass <first_full_pass.rst>`_
     - the first pass to sign-off
   * - `Release 1.0 <release_1_0.rst>`_
     - the changes that led to release 1.0 and its two release runs
   * - `Top IR drop <top_ir.rst>`_
     - the top's power grid, the partition's wide straps and the drop
   * - `Clock across the hierarchy <clock_hierarchy.rst>`_
     - the clock across the hierarchy, with its causes and runs
   * - `Hold cells of the top <top_hold.rst>`_
     - the top's hold cells
   * - `Second M7 wires of the H-tree <clock_twins.rst>`_
     - the H-tree's second M7 wires
   * - `Partition budgets <partition_budgets.rst>`_
     - partition budgets measured in flat timing, and the pin plan
   * - `Slice DRC at the state macro pin edges <slice_drc.rst>`_
     - the slice's DRC fix
   * - `Partition route stage on the extraction rules <partition_rcx.rst>`_
     - the partition's route stage on the extraction rules
   * - `DRC coverage <drc_coverage.rst>`_
     - the sign-off DRC drawn with further seeds
   * - `ECO 1 <eco1.rst>`_
     - the metal-only change of PACE_RATE
   * - `Releases 1.1 and 1.2 <release_1_1.rst>`_
     - the clean-checkout release run of ``f56a079``
   * - `Release 1.2 <release_1_2.rst>`_
     - the clean-checkout release run of ``76a2d9e``
   * - `Router markers at the end of the top's route <router_markers.rst>`_
     - the 36 markers of the top's route against its held M7 tracks
   * - `Budget study at 1.2 GHz <budget_study_1200.rst>`_
     - release 1.2's routed levels at 833 ps, and the grade's partition budgets
   * - `1.2 GHz grade <grade_1200.rst>`_
     - the grade's runs, the hold estimate trial and its sign-off
