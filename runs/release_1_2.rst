Release 1.2
===========

Release 1.2 is release 1.1 with ECO 1, which resets ``PACE_RATE`` to 64 by
rewiring three pins on release 1.1's routed top (run record ECO 1). Its
sign-off is one clean-checkout run of ``make signoff`` with the release bars,
on commit ``76a2d9e``, which holds the fixes that the run of ``f56a079``
called for (run record Releases 1.1 and 1.2): the ECO's power row recorded
with the partitions counted, and the make rule of the ECO's flat check.

How the run was made
--------------------

The run began from a fresh clone of the repository in a folder beside the
working one, so that sign-off's lock check could run, with ``build/`` a link
to an empty folder, at 8 flow threads::

    taskset -c 0-13 make signoff CPUS=0-7 THREADS=8 SIGNOFF_FLAGS="--release -j 13"

``make signoff`` builds both levels from the RTL to their views, ECO 1 on
the routed top with its views, then runs sign-off on the partition, the top
and the ECO, and ``make checks``. It ran from 01:29 to 03:33 UTC on
25 December, 2 hours 3 minutes, and exited 0.

Results
-------

The flow's stages took about 6 minutes in all (the longest, the slice's
route stage, 127 s). The final DEFs of the slice, the top and the ECO are
byte for byte those of the release run of ``f56a079``. The GDS files differ
in their bytes from that run's; their layouts were not compared apart from
sign-off's own checks of this run.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - IR drop
   * - ``dta_slice``
     - SIGNOFF PASS, 29 checks, record 39 of 39, lock passing
     - +20.3 ps
     - +8.8 ps
     - 0.67%
   * - ``dta``
     - SIGNOFF PASS, 30 checks, record 40 of 40, lock and levels passing
     - +49.2 ps
     - +4.0 ps
     - 1.91% (VDD)
   * - ``dta_eco1``
     - SIGNOFF PASS, 31 checks, record 40 of 40, lock and levels passing
     - +49.2 ps
     - +4.0 ps
     - 1.91% (VDD)

Excerpt of the ECO's sign-off log, the lines of the checks that the ECO adds
or changes and its verdict:

::

   PASS  frozen       15 of 15 items passed, 431 s
   PASS  equiv        6 of 6 items passed, 446 s
   PASS  rtl          7 of 7 items passed, 617 s
   PASS  mutants      2 of 2 items passed, 652 s
           note: survivor 19 (all): .../dta_eco1/src/rtl/rpt_merge.sv:42: bit 1 of a constant inverted in 'last <= 2'(s);', ...
           note: survivor 107 (control): .../dta_eco1/src/rtl/slice_issue.sv:106: '!init_active' stuck at 1, ...
   PASS  routing      6 of 6 items passed, 2945 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       40 of 40 items passed, 0 s
   SIGNOFF PASS dta_eco1: 31 passed; not applicable: antenna, rebuilt, faults

The two survivors are those of release 1.1's top (chapter Testbench,
section Mutants). The rtl check notes that 120 of its 38,060 compare points
rest on 20,000 random cycles and not on a proof, as at the top.

The ECO's sign-off passed frozen with 15 of 15 items (base layers, pins,
pin order, outline, clock tree, and no change on M5 to M9 or V4 to V8) and
goals with 7 of 7, at ``cells_added``, ``cells_removed``, ``cells_resized``
and ``cells_moved`` 0 and ``nets_rerouted`` 5. Its power was 647.83 mW,
against 647.86 mW for release 1.1's top. The partition's sign-off is not
applicable to frozen, antenna, rebuilt, levels and faults, the top's and
the ECO's to antenna, rebuilt and faults (and the top's to frozen).

``make checks`` passed 11 of 11:

::

   check-flat-timing    PASS worst setup 42.8 ps, worst hold 4.8 ps
   check-boundary-hold  PASS worst boundary hold 8.6 ps
   check-clock          PASS tap spread 3.0 ps, insertion delay 520.0 ps, skew 40.6 ps
   check-hold-buffers   PASS hold buffers 4.49% of cell area at most
   check-slvt           PASS SLVT share 7.9% at most
   check-ir             PASS IR drop 2.58% over both levels
   check-utilization    PASS utilization 53.7% at the start, 55.5% final
   check-latency        PASS worst latency 6 cycles
   check-scan           PASS shifted: dta_slice 8 of 8 chains, dta 36 of 36 chains
   check-xprop          PASS unknown control outputs: rtl 0 of 445, netlist 0 of 445
   check-eco1-flat-timing PASS worst setup 42.8 ps, worst hold 4.8 ps

The ECO's testbench runs
------------------------

After the run, in the same clone and build, ``make eco1-bench`` passed all
14 runs of the patched testbench on the patched RTL, ``test=pace_reset``
among them (0.6 s). The patched testbench's ``test=pace_reset`` alone, built
with release 1.1's RTL, failed with 6 errors:

::

   ERROR cycle 170 (155000): PACE_RATE read in the first cycle after reset: acked 1 value 256, expected 64
   ERROR cycle 896 (815000): PACE_RATE (0010) reads 00000100, expected 00000040
   ERROR cycle 9103 (8275000): pace_power_up: 23 reports left in 23 cycles, the bucket allows 22.75
   ERROR cycle 9345 (8495000): PACE_RATE read in the first cycle after a core reset: acked 1 value 256, expected 64
   ERROR cycle 9972 (9065000): PACE_RATE (0010) reads 00000100, expected 00000040
   ERROR cycle 16584 (15075000): pace_core_reset: 23 reports left in 23 cycles, the bucket allows 22.75
   pace_reset: 6 errors
   BENCH FAIL

A first try of that run was given a run list whose line lacked the leading
``+``. The testbench, given no ``+test``, ran its default run, the
workload, and passed, and the bench target reported it under the name
``test=pace_reset``, since it names a run from its line with every ``+``
taken out. The run list was corrected and the run repeated. After the
release, the bench target was changed to fail a line with a word that is
not a plusarg, without running it. On a list of ``test=pace_reset``,
``+test=lone_input`` and ``+test=regs extra`` it printed:

::

   FAIL test=pace_reset    test=pace_reset is not a plusarg
   pass test=lone_input       0.1 s
   FAIL +test=regs extra   extra is not a plusarg

The change touches only the bench target, which sign-off does not use, and
no file of the design or of its sign-off.

DRC of the change
-----------------

The DRC check divides the top's die into 30 by 42 windows (9.73 by 9.80 um)
and draws a fifth of them; the ECO's run drew the same windows as the
top's (both are of the design ``dta``, and neither run gave a seed). The
routed wires of the five rerouted nets lie within x 122.9 to 133.4 um and y 388.1 to 398.0 um in the
ECO's final DEF, in the windows of columns 12 and 13 and rows 39 and 40
(counted from 0), and all four were among the drawn windows
(``window39``, ``window46``, ``window69`` and ``window74`` of the ECO's DRC
folder), which passed::

   $PYTHON_EXE scripts/drc_windows.py build/dta_eco1/final.def build/signoff/dta_eco1 --box 122.9 388.1 133.4 398.0

``scripts/drc_windows.py`` reads a window's place back from its stream: each
layer whose shapes span no more than a window and its margin votes for the
window that holds the middle of its extent. This placed the 252 windows in
249 distinct places, so a few are misplaced.

What failed or went unchecked
-----------------------------

Nothing in the run failed. DRC was drawn on a fifth of each level's
windows, as in every sign-off run (coverage over further seeds in the run
record DRC coverage). ``test=pace_reset`` is not in the sign-off bench,
which takes twelve runs at most, so the ECO's sign-off mutants and coverage
do not see it.
