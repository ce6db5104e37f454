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

The run goes on to the ECO's sign-off and ``make checks``; their verdicts
are added here when it ends.

Comparison
----------

A clean checkout of commit ``9d75d46``, run in the same way with
``-j 12``, took 68 minutes and gave SIGNOFF PASS at both levels (29 and 30
checks, the lock check passing, the record check 39 of 39 and 40 of 40) and
``make checks`` 10 of 10, with slice setup +20.3 ps and hold +8.8 ps, top
setup +49.2 ps and hold +4.0 ps, IR 0.67% and 1.91%, and flat timing
+42.8 ps and +4.8 ps.

This run took the same course with one more sign-off, and the two levels'
verdicts, check counts and figures are the same.

What failed or went unchecked
-----------------------------

The lock check of both levels ran, since the clone stood beside the lock.
DRC was drawn on a fifth of each level's windows, as in every sign-off run
(coverage over further seeds in the run record DRC coverage).
