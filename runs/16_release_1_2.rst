Release 1.2 from a clean checkout
=================================

Release 1.2 is commit 49a2c18.  It was cloned into an empty folder beside
the project, with ``build`` linked to an empty folder, and built and signed
off in one run::

    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

The run took 5,064 s, with DRC draws sharing the machine, and ended in
``make signoff: every step passed`` (exit 0).  The checkout was left with no
changed file.

=============================  ==================================================================
step                           result
=============================  ==================================================================
model checks, chain test       passed; turnaround 344.99 us
sign-off, frozen design        SIGNOFF PASS, 29 passed, release: true; not applicable: frozen,
                               antenna, rebuilt, levels, faults; record 20 of 20
own checks, frozen design      scan shift through 8 chains; four-state reset; targets (SLVT 5.6%,
                               utilization 56.22%, 1:1.40000, chains 2,001 to 2,004); crossing
                               paths 85 of 85; SRAM clocks at SS, TT and FF; spare check and its
                               self-test (14 of 14)
kit-update ECO                 0 banned cells left (471 replaced); outline, 6,387 fixed cells, 433
                               pins and the power grid unchanged
sign-off, ECO                  SIGNOFF PASS, 30 passed, release: true; not applicable: antenna,
                               rebuilt, levels, faults; frozen 9 of 9; record 20 of 20
own checks, ECO                the same as the frozen design's, SLVT 5.5%, spare check passed
views, frozen and ECO          written and read back: netlist and SDCs at SS, TT and FF, the
                               ``func`` models, the ``shift`` models at SS and FF
=============================  ==================================================================

Every figure of both sign-offs equals that of the runs with ``--record`` of
run record 15, except the RTL simulation's time.  The final DEF of the
frozen design (SHA-256 9f02abf6), its synthesized netlist (a0a182b1) and the
ECO's DEF (386ab451) equal those of the working build.

``make compare-release REFERENCE=DIR`` then ran in the same checkout, with
DIR the build of release 1.0 of run 11: the outline, the rows, the 6,387
fixed cells, the 433 pins and the power grid, the pin order and the LEF
abstract all equal release 1.0's.

Some of the sign-off's verdict lines of the run, the frozen design on the
left and the ECO on the right::

    PASS  lock         3 of 3        PASS  lock         2 of 2
    PASS  structure    7 of 7        PASS  frozen       9 of 9
    PASS  equiv        6 of 6        PASS  equiv        6 of 6
    PASS  rtl          7 of 7        PASS  rtl          7 of 7
    PASS  slack        36 of 36      PASS  slack        36 of 36
    PASS  clocks       16 of 16      PASS  clocks       16 of 16
    PASS  power        4 of 4        PASS  power        4 of 4
    PASS  ir           2 of 2        PASS  ir           2 of 2
    PASS  gatesim      24 of 24      PASS  gatesim      24 of 24
    PASS  drc          3 of 3        PASS  drc          3 of 3
    PASS  mutants      2 of 2        PASS  mutants      2 of 2
    PASS  goals        4 of 4        PASS  goals        4 of 4
    PASS  record       20 of 20      PASS  record       20 of 20
    SIGNOFF PASS dibba_rsc: 29 passed
    SIGNOFF PASS dibba_rsc_eco: 30 passed

CI (``.ci/run``, which runs ``make ci``) passed from a clean clone of
commit f500617 with an empty home folder in 1,104 s, beside the release
run.

DRC draws
---------

The sign-off's DRC runs the kit's deck on 108 of the die's 540 windows of
10 um in each run, drawn by its seed.  Besides the whole runs' own draw
(seed 0 below, the same in runs 15 and 16), each layout of release 1.2 had
twelve more runs of ``signoff run CONFIGURATION --only drc --seed N -j 2``,
N = 1 to 12, each in a folder of its own, 27 to 35 minutes each with four
side by side.  Every run passed with no violation.  ``scripts/drc_windows.py``
counted the different windows over the runs, and mapped each drawn window
to the 10 um grid by the median center of its small shapes::

    $PYTHON_EXE scripts/drc_windows.py RUN_SEED0 RUN_SEED1 ... RUN_SEED12

=====  =========================  =========================
seed   frozen: new, in all        ECO: new, in all
=====  =========================  =========================
0      108, 108                   108, 108
1      51, 159                    52, 160
2      27, 186                    27, 187
3      22, 208                    21, 208
4      16, 224                    15, 223
5      14, 238                    15, 238
6      10, 248                    10, 248
7      10, 258                    10, 258
8      6, 264                     6, 264
9      8, 272                     8, 272
10     12, 284                    12, 284
11     7, 291                     7, 291
12     13, 304                    13, 304
=====  =========================  =========================

The count had not stopped growing after thirteen draws: the last five seeds
still found 6 to 13 new windows each on both layouts, so the rule of three
seeds in a row without a new window was not met.  The draws stopped there,
with the release's time spent.  Each layout had 304 different
windows checked of 540, and 236 were never drawn.  The windows drawn stand
on 270 places of the 10 um grid of the frozen layout, mapped below with north
up and x from 0 (``#`` drawn, ``.`` never drawn).  The draws favour the
channels and the middle region, where the cells are; most windows never
drawn lie over the macros, whose insides the deck does not see, and at the
die's edges::

     260  .#..#..#....##.#...
     250  ..#.##..#...####...
     240  ....##......#####..
     230  #...##.#....####.#.
     220  .#..##.#....####...
     210  .#.###.##...####...
     200  #...##......#####..
     190  #.#####...#.#####.#
     180  #..###.####.####...
     170  #...#####.#.####...
     160  ..#######...#####..
     150  ..#.#######.#####..
     140  ...######.#.######.
     130  .#########..####...
     120  ..#######.#.#####..
     110  .#.######...#####.#
     100  #...#####.#.####...
      90  #..######.#.####...
      80  ...###......####...
      70  ...####..#..#####.#
      60  ...###......####.##
      50  ....##.#..#.#######
      40  #...##.#.#..####..#
      30  #..###......####...
      20  ##.###......####...
      10  ....##......####...
       0  ....###.....####...

The ECO's map differs in two places, also 270 in all: it lacks the place at
x 150, y 260 and has one at x 60, y 80 that the frozen layout lacks.  The
output of both analyses is in the build folder of the draws, which is not
committed.

