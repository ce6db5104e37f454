DRC coverage
============

Sign-off's DRC check runs the flow's deck on a draw of the die's 10 um
windows: 51 of 252 in the slice and 252 of 1,260 at the top, a fifth at each
level. Its ``--seed`` option draws other windows. To cover more of both
layouts before release 1.1, the check was run alone with further seeds on
the final layouts of the flow of commit ``524cbd6``, which are release
1.1's, each run in its own folder::

    signoff run signoff/dta_slice.toml --only drc --seed N --out ... -j 7
    signoff run signoff/dta.toml --only drc --seed N --out ... -j 7

Every run passed, with no marker of a rule that stock blocks do not break.

.. list-table::
   :header-rows: 1

   * - Level
     - Seed
     - Windows drawn
     - Verdict
     - Markers of stock rules (not judged)
     - Time
   * - ``dta_slice``
     - none (the sign-off run)
     - 51
     - pass
     - 22,327
     - 287 s
   * - ``dta_slice``
     - 1 to 8
     - 51 each
     - pass, all eight
     - 18,114 to 22,241
     - 269 to 346 s each
   * - ``dta``
     - none (the sign-off run)
     - 252
     - pass
     - 330,964
     - 1,131 s
   * - ``dta``
     - 1
     - 252
     - pass
     - 335,467
     - 1,431 s
   * - ``dta``
     - 2
     - 252
     - pass
     - 343,517
     - 1,564 s

Coverage
--------

Which windows a run drew was read back from the window streams that it
leaves in its folder: each window's grid cell is taken from the middle of
the shapes in its stream. This mapping gave 50 or 51 cells for the slice's
51 windows and 245 to 249 for the top's 252, so the figures below may be a
few windows low.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows drawn at least once
   * - ``dta_slice``
     - 9 (the sign-off run and seeds 1 to 8)
     - 138 of 252, about 55%
   * - ``dta``
     - 3 (the sign-off run and seeds 1 and 2)
     - 420 of 1,260, about 33%

The draws overlap more than independent draws of a fifth would: the slice's
ninth draw added 7 new windows, where an independent draw of a fifth would
add about 24 of the 121 not yet drawn. So further seeds add coverage slowly, and full coverage of either
level was not reached. About 45% of the slice's windows and 67% of the
top's have not been checked by the deck. The top's own windows contain the
slices, so the slices' layout is also checked there, in other windows.

What was not run: no further seed of the top (each takes about 25 minutes
on 7 cores), and the deck was not run over the whole die at either level.
