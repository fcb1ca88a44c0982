Release 1.2.1 from a clean checkout
===================================

Release 1.2.1 is commit 1d923d9.  It was cloned into an empty folder beside
the project, with ``build`` linked to an empty folder and ``HOME`` set to an
empty folder, and built and signed off in one run::

    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

The run took 6,133 s, with DRC draws sharing the machine, and ended in
``make signoff: every step passed`` (exit 0).  The checkout was left with no
changed file.

=============================  ==================================================================
step                           result
=============================  ==================================================================
model checks, chain test       passed; turnaround 344.99 us
PROFILE register mutants       8 of 8 caught, the unmutated copy passed
base check                     both base DEFs equal release 1.2's (9f02abf6, 386ab451); self-test
                               6 of 6
sign-off, own layout           SIGNOFF PASS, 30 passed, release: true; not applicable: antenna,
                               rebuilt, levels, faults; frozen 4 of 4; record 20 of 20
own checks, own layout         scan flush through 8 chains; four-state reset; targets (SLVT 5.6%,
                               1:1.40000, chains 2,001 to 2,004); crossing paths 85 of 85; SRAM
                               clocks and the ECO cells at SS, TT and FF; spare check with the
                               patch and its self-test (15 of 15); metal-only comparison and its
                               self-test; mask list (V1 to M7) and its self-test (9 of 9)
sign-off, kit-update layout    SIGNOFF PASS, 30 passed, release: true; not applicable: antenna,
                               rebuilt, levels, faults; frozen 4 of 4; record 20 of 20
own checks, kit-update layout  the same, SLVT 5.5%; mask list (V1 to M7); no banned cell left
views                          release 1.2's and both 1.2.1 layouts' written and read back at SS,
                               TT and FF with the ``shift`` models at SS and FF; LEF abstract and
                               pin order of both equal release 1.2's
=============================  ==================================================================

Every figure of both sign-offs equals that of the runs with ``--record`` of
run record 17, to the last digit of the comparison table.  The DEFs of both
ECO'd layouts (SHA-256 b539653b and f19b016e) and the netlist synthesized
from ``rtl/`` (1735206a) equal those of the working build.

``make compare-release REFERENCE=DIR`` then ran in the same checkout, with
DIR the build of release 1.0 of run 11: the outline, the 2,864 rows, the
6,387 fixed cells, the 433 pins and the power grid of release 1.2.1's own
layout, its pin order and its LEF abstract all equal release 1.0's.

Some of the sign-off's verdict lines of the run, the block's own layout on
the left and the kit-update layout on the right::

    PASS  lock         2 of 2        PASS  lock         1 of 1
    PASS  frozen       4 of 4        PASS  frozen       4 of 4
    PASS  equiv        6 of 6        PASS  equiv        6 of 6
    PASS  rtl          7 of 7        PASS  rtl          7 of 7
    PASS  bench        16 of 16      PASS  bench        16 of 16
    PASS  gatesim      24 of 24      PASS  gatesim      24 of 24
    PASS  slack        36 of 36      PASS  slack        36 of 36
    PASS  clocks       16 of 16      PASS  clocks       16 of 16
    PASS  power        4 of 4        PASS  power        4 of 4
    PASS  ir           2 of 2        PASS  ir           2 of 2
    PASS  drc          3 of 3        PASS  drc          3 of 3
    PASS  mutants      2 of 2        PASS  mutants      2 of 2
    PASS  goals        4 of 4        PASS  goals        4 of 4
    PASS  record       20 of 20      PASS  record       20 of 20
    SIGNOFF PASS dibba_rsc: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS dibba_rsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

A first attempt at commit fb24abf stopped before any layout: make had
expanded the sign-off targets' prerequisites before the Makefile named
release 1.2.1's build files, so the sign-off ran on no layout and failed.
Commit 1d923d9 names them first and changes nothing else.  A second attempt
at 1d923d9 stopped when the machine's disk filled; the run above started
again from an empty folder.
