Partition route stage on the extraction rules
=============================================

The partition's route stage estimates the parasitics of its global routes
from the platform's layer values, where the top's route and ECO stages use
the kit's extraction rules (run record Top hold). In analysis sessions on
the flow of commit ``524cbd6`` the layer values gave the partition's global
routes 14 hold endpoints under 0 (worst -18.2 ps), and the rules gave 3
(worst -3.1 ps), so the partition repairs hold that its routed layout may not
need. This run tried the rules at the partition's route and ECO stages.

Change and run
--------------

``set_extraction_rules_file`` with the kit's rules was added to the
partition's route stage, before the global route, and to its ECO stage, as
at the top. Nothing else changed. The run was a worktree of commit
``9d75d46`` with that change, uncommitted, rebuilt from the partition's
floorplan at 8 threads: the partition to its views, then the top from
synthesis on the new views, then ``make signoff`` without the release bars
and ``make checks``, from 18:13 to 19:52 UTC.

Results
-------

The partition improved. On the global routes, before repair, the worst hold
went from -22.2 ps to -9.9 ps and the worst setup from -17.5 ps to -3.5 ps,
and its final layout has 2,089 hold buffers instead of 2,296. It passed
sign-off, with 13.6 ps more setup slack.

The top did not close. Its ECO stage read the new partition views and went
from a hold miss to a setup miss:

::

   round 1: worst hold -3.21 ps, worst setup 51.55 ps on the final extraction
   round 2: worst hold 5.09 ps, worst setup -0.87 ps on the final extraction
   round 3: worst hold 5.09 ps, worst setup -0.71 ps on the final extraction

Sign-off of the top then failed on setup:

::

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.013914 ns (at least 0), u_slice1/rpt_data[42]
         to u_rpt_transport1.first_data[42]$_DFF_P_/D; 25 of 25422 endpoints
         miss, by 0.1646 ns in all
   SIGNOFF FAIL dta (not signed off): 27 passed; failed: slack, record

The failing path leaves ``u_slice1`` 513.6 ps after the clock at the
partition's pin, with a 169 ps slew into 10.2 fF, and crosses the spine
through 24 slew and repair buffers to the report transport register. The
partition's new report outputs arrive later and drive more weakly than the
views that the top's floorplan, placement and budgets were built on, and the
top's setup repair, given only the ECO's rounds, could not take back the
difference. Flat timing showed the same path (-12.3 ps).

.. list-table::
   :header-rows: 1

   * - Figure
     - Layer values (flow of ``524cbd6``)
     - Extraction rules (this run)
   * - slice sign-off
     - PASS, setup +20.3 ps, hold +8.8 ps
     - PASS, setup +33.9 ps, hold +8.8 ps
   * - slice hold buffers
     - 2,296, 146.5 um2, 4.49% of cell area
     - 2,089, 129.4 um2, 3.98%
   * - slice cell area
     - 3,263.0 um2
     - 3,249.0 um2
   * - top sign-off
     - PASS, setup +49.2 ps, hold +4.0 ps
     - FAIL, setup -13.9 ps, hold +5.0 ps
   * - top hold buffers
     - 4,523, 4.28%
     - 5,168, 4.77%
   * - flat setup and hold
     - +42.8 ps, +4.8 ps
     - -12.3 ps (FAIL), +5.0 ps
   * - boundary hold
     - +8.6 ps
     - +10.6 ps
   * - skew across the hierarchy
     - 40.6 ps
     - 76.8 ps
   * - SLVT share, slice
     - 7.9%
     - 4.2%
   * - IR drop over both levels
     - 2.58%
     - 2.58%

Decision
--------

The change did not land, since the top no longer passes sign-off or flat
timing with it. The partition's route and ECO stages keep the layer values,
and release 1.1 keeps the layouts of commit ``524cbd6``. The change would
need the top to be rebuilt against the new partition views with setup
margin on the report paths (their port budgets measured again), which did
not fit in this session. The partition's hold estimate stays a listed
weakness.
