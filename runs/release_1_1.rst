Releases 1.1 and 1.2
====================

Release 1.1 is the design whose layouts the flow of commit ``524cbd6``
made, with the records and documents of items that changed no layout, and
release 1.2 is release 1.1 with ECO 1. One clean-checkout run of
``make signoff`` with the release bars, on commit ``f56a079``, built and
signed off both.

How the run was made
--------------------

The run began from a fresh clone of the repository in a folder beside the
working one, so that sign-off's lock check could run, with ``build/`` a link
to an empty folder, at 8 flow threads::

    taskset -c 0-13 make signoff CPUS=0-7 THREADS=8 SIGNOFF_FLAGS="--release -j 13"

``make signoff`` builds both levels from the RTL to their views, ECO 1 on
the routed top with its views, then runs sign-off on the partition, the top
and the ECO, and ``make checks``.

Results
-------

The run rebuilt the final DEFs of both levels byte for byte as the flow of
commit ``524cbd6`` had made them, and the ECO's as the worktree run of ECO 1
had.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup
     - Hold
     - IR drop
   * - ``dta_slice``
     - SIGNOFF PASS, 29 checks, record 39 of 39
     - +20.3 ps
     - +8.8 ps
     - 0.67%
   * - ``dta``
     - SIGNOFF PASS, 30 checks, record 40 of 40, lock passing
     - +49.2 ps
     - +4.0 ps
     - 1.91% (VDD)

The flow took about 10 minutes, the partition's sign-off ended at 22:15 UTC
and the top's at 23:06 UTC.

The ECO's sign-off ended at 23:52 UTC with SIGNOFF FAIL: 30 checks passed
(frozen, goals, levels, lock, equivalence with the patched netlist, the RTL
check on the patched RTL, bench, mutants, slack, routing, DRC, LVS and IR
among them), and the record check failed on one figure:

::

   FAIL  record       39 of 40 items passed
         fail power_mw: 647.83, recorded as 43.364 (within 0.867)
   SIGNOFF FAIL dta_eco1 (not signed off): 30 passed; failed: record

The recorded figure came from the worktree run of ECO 1, whose build held no
sign-off run of the partition, so that its power counted the spine alone.
The release run counted the partitions and measured 647.83 mW, the top's
figure of release 1.1 (647.86 mW). The power check, run again alone on the
release build with ``--record``, wrote 647.83 mW, and that row was
committed (``cc29a3c``).

``make checks`` ended at 00:04 UTC. Its ten checks of release 1.1 passed
with the figures of the flow of ``524cbd6`` (flat +42.8 ps setup and +4.8 ps
hold, boundary hold 8.6 ps, insertion 520.0 ps, skew 40.6 ps, tap spread
3.0 ps, hold buffers 4.49% and 4.28%, SLVT 7.9% and 4.6%, IR 2.58%,
utilization 53.7% and 55.5%, latency 6 cycles, 44 scan chains shifted, no
unknown control output). The new ``check-eco1-flat-timing`` stopped: it set
``TOP`` for the flat sessions, which also moved the ECO stage's start onto
the ECO's own database, so the stage ran again on its own output and the
script stopped at its check of the load gates. It now sets a variable of
its own (``225d2f9``). Run again on the release build, it passed with
+42.8 ps setup and +4.8 ps hold, the ECO's top timed flat with the
unchanged partitions.

The run took 2 hours 12 minutes, from 21:52 to 00:04 UTC.

The ECO's sign-off with the release bars was then run again on the same
build, in the clone updated to ``cc29a3c``, with ``make checks`` after it.
It is not a clean-checkout run: the release bars and the layouts are the
same, but the build came from ``f56a079``. From 00:10 to 01:04 UTC it gave
SIGNOFF PASS for the ECO with 31 checks (levels, lock, frozen, goals 7 of 7
and record 40 of 40 among them), and ``make checks`` then passed 11 of 11 by
01:15, ``check-eco1-flat-timing`` with +42.8 ps setup and +4.8 ps hold.

Comparison
----------

A clean checkout of commit ``9d75d46``, run in the same way with
``-j 12``, took 68 minutes and gave SIGNOFF PASS at both levels (29 and 30
checks, the lock check passing, the record check 39 of 39 and 40 of 40) and
``make checks`` 10 of 10, with slice setup +20.3 ps and hold +8.8 ps, top
setup +49.2 ps and hold +4.0 ps, IR 0.67% and 1.91%, and flat timing
+42.8 ps and +4.8 ps.

This run took the same course with the ECO's sign-off and flat check added,
and the two levels' verdicts, check counts and figures are the same.

What failed or went unchecked
-----------------------------

The lock check ran at every level, since the clone stood beside the lock.
The ECO was not signed off by the clean-checkout run itself. Its PASS comes
from the repeat on the same build after the fixes. A clean-checkout run of
commit ``76a2d9e`` then signed off release 1.2 (run record Release 1.2).
DRC was drawn on a fifth of each level's windows, as in every sign-off run
(coverage over further seeds in the run record DRC coverage).
