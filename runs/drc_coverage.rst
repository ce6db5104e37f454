DRC coverage
============

Sign-off's DRC check runs the flow's deck on a draw of the die's windows,
at most 10 um a side (12 by 21 in the slice, 30 by 42 at the top): 51 of
252 in the slice and 252 of 1,260 at the top, a fifth at each level. Its ``--seed`` option draws other windows. To cover more of both
layouts before release 1.1, the check was run alone with further seeds on
the final layouts of the flow of commit ``524cbd6``, which are release
1.1's, each run in its own folder::

    signoff run signoff/dta_slice.toml --only drc --seed N --out ... -j 7
    signoff run signoff/dta.toml --only drc --seed N --out ... -j 7

Every run passed, with no marker of a rule that stock blocks do not break.

After release 1.2's clean-checkout run (run record Release 1.2), whose
final DEFs of both levels are byte for byte those of release 1.1, the check
was run in the same way on that run's build with seeds 1 to 12 in the slice
and 1 to 6 at the top, two runs at a time. Seeds 1 to 8 and 1 and 2 were
run again because the earlier runs' folders were no longer on the machine;
each gave the same number of markers as before, and every run passed.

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
   * - ``dta_slice``
     - 9 to 12, release 1.2's build
     - 51 each
     - pass, all four
     - 19,620 to 22,097
     - 222 to 251 s each
   * - ``dta``
     - 3 to 6, release 1.2's build
     - 252 each
     - pass, all four
     - 328,746 to 349,729
     - 1,298 to 1,390 s each

Coverage
--------

Which windows a run drew was read back from the window streams that it
leaves in its folder, by ``scripts/drc_windows.py``: each layer whose shapes
in a stream span no more than one window and a margin votes for the window
that holds the middle of its extent. This placed the slice's 51 windows in
50 or 51 places and the top's 252 in 244 to 249, so the figures below may
be a few windows low. The earlier figures (138 and 420) were counted by a
simpler reading of the same streams, and the new one gives them again
after the same draws::

    $PYTHON_EXE scripts/drc_windows.py build/dta_slice/final.def build/signoff/dta_slice RUN_FOLDERS... --lef MACRO_LEFS...

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows drawn at least once
   * - ``dta_slice``
     - 9 (the sign-off run and seeds 1 to 8)
     - 138 of 252, about 55%
   * - ``dta_slice``
     - 13 (the sign-off run and seeds 1 to 12)
     - 146 of 252, about 58%
   * - ``dta``
     - 3 (the sign-off run and seeds 1 and 2)
     - 420 of 1,260, about 33%
   * - ``dta``
     - 7 (the sign-off run and seeds 1 to 6)
     - 632 of 1,260, about 50%

New windows per draw fell from 21 to 1 or 2 in the slice (seeds 1 to 12)
and from 96 to 35 at the top (seeds 1 to 6), far below the fifth of the
undrawn windows that an independent draw would add. In the slice no draw
took a window under a memory macro: none of the 146 drawn windows lies
wholly (95% or more) under one of the 15 macros, and 40 of the 106 undrawn
windows do; 16 undrawn windows have no macro and 50 have one in part. At
the top, 386 of the 632 drawn windows lie wholly under the four slices or
the four queue macros (the slices' layout is checked in them), and of the
628 undrawn windows 574 lie wholly under macros, 12 have no macro and 42
have one in part. So of the top's 300 windows that are not wholly under a
macro, 246 (82%) have been drawn.

Full coverage was not reached at either level: about 42% of the slice's
windows and 50% of the top's have not been checked by the deck, the
slice's own windows wholly under its macros among them, and further seeds
add few windows. The deck was not run over the whole die at either level.

1.2 GHz grade
-------------

The grade's layouts of the run record 1.2 GHz grade (commit ``161f8c4``) were
drawn with further seeds in the same way, on 25 December from 09:53 to 11:11
UTC, the partition's seeds 1 to 5 and the top's seeds 1 to 3, each in its own
``--out`` at 7 cores. Every draw passed.

.. list-table::
   :header-rows: 1

   * - Level
     - Draws
     - Windows drawn at least once
     - Of the windows not wholly under a macro
   * - ``dta_slice_1200``
     - 6 (the sign-off run and seeds 1 to 5)
     - 119 of 252, about 47%
     - 119 of 212, about 56%
   * - ``dta_1200``
     - 4 (the sign-off run and seeds 1 to 3)
     - 475 of 1,260, about 38%
     - 224 of 300, about 75%

As in release 1.2, no draw took a partition window wholly under a memory
macro (40 such windows), and the undrawn windows are about 53% of the
partition's and 62% of the top's, most of the top's wholly under the
partitions and the queue macros.
