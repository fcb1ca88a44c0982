Release 2.0 from a clean checkout
=================================

Release 2.0 is commit b960960.  It was cloned into an empty folder beside
the project, with ``build`` linked to an empty folder, and built and signed
off in one run::

    make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

The run made the released kit and then ran the two grades side by side,
each in its own make and build folders, with six sign-off jobs each.  It
took 7,499 s, with DRC draws of the grade and the CI check of the same
commit sharing the machine for part of it, and ended in ``make signoff:
both grades passed every step`` (exit 0).  The checkout was left with no changed file.

1,228.8 MHz grade
-----------------

=============================  ==================================================================
step                           result
=============================  ==================================================================
PROFILE mutants at 813.8 ps    the unmutated copy passed its six runs, all eight mutants caught,
                               ``set_early`` on ``dmrs_sizes_fast``
sign-off                       SIGNOFF PASS dibba_rsc_fast, 29 passed, release: true; not
                               applicable: frozen, antenna, rebuilt, levels, faults; record 20
                               of 20
own checks                     scan shift through 8 chains (2,002 to 2,003 flops); four-state
                               reset at 0.813802 ns; targets (SLVT 8.0%, utilization 57.04%
                               against 56.20 to 57.10%); crossing paths 85 of 85; SRAM clocks at
                               SS, TT and FF; spare check; floorplan check; the metal-only ECO
                               stage with the empty patch, its metal check and mask list
views                          written and read back: netlist, SDC files and both kinds of
                               Liberty models
abstract and pin order         equal to release 1.2's, byte for byte
=============================  ==================================================================

The grade's final DEF (SHA-256 c0752de3) and synthesized netlist (0e60bb49)
equal those of the working build, and every figure of its sign-off equals
run record 22's: setup +16.0 ps at SS, hold +8.9 ps at FF, 94.08 mW, drop
1.03%, 65,673 cells synthesized and 80,947 placed, turnaround 289.09 us.

1,105.92 MHz grade, release 1.2.1
---------------------------------

=============================  ==================================================================
step                           result
=============================  ==================================================================
model checks, chain test       passed; turnaround 344.99 us
PROFILE mutants                the unmutated copy passed, all eight mutants caught
base check                     release 1.2's DEFs rebuilt equal, 9f02abf6 and 386ab451; its
                               self-test 6 of 6
sign-off, own layout           SIGNOFF PASS dibba_rsc, 30 passed, release: true; frozen 4 of 4;
                               record 20 of 20
own checks, own layout         scan shift, four-state reset, targets, crossing paths 85 of 85,
                               SRAM clocks, spare check and its self-test, ECO cells, metal
                               check and its self-test, mask list (V1 to M7) and its self-test
sign-off, kit-update layout    SIGNOFF PASS dibba_rsc_eco, 30 passed, release: true; frozen 4 of
                               4; record 20 of 20
own checks, kit-update layout  as the own layout's, with no banned cell left and the mask list
                               V1 to M7
views                          release 1.2's and both 1.2.1 layouts' written and read back; both
                               ECO'd layouts have release 1.2's LEF abstract and pin order
=============================  ==================================================================

The ECO'd DEFs (b539653b, f19b016e) and the netlist of ``rtl/`` (1735206a)
equal those of run 18, and every figure of both sign-offs equals run 18's:
setup +23.9 / +18.6 ps at SS, hold +1.7 / +4.4 ps at FF, 82.88 / 83.73 mW,
drop 0.91% on both.

Afterwards, in the same checkout, ``make fast-compare-release
REFERENCE=DIR``, with DIR release 1.0's build of run 11, found the grade's
outline, 2,864 rows, 6,387 fixed cells, 433 pins, power grid, pin order and
LEF abstract equal to release 1.0's.

Some of the sign-offs' verdict lines of the run, the own layout, the
kit-update layout and the grade from left to right::

    PASS  lock         3 of 3        PASS  lock         2 of 2        PASS  lock         3 of 3
    PASS  frozen       4 of 4        PASS  frozen       4 of 4        PASS  equiv        6 of 6
    PASS  equiv        6 of 6        PASS  equiv        6 of 6        PASS  slack        36 of 36
    PASS  slack        36 of 36      PASS  slack        36 of 36      PASS  clocks       16 of 16
    PASS  clocks       16 of 16      PASS  clocks       16 of 16      PASS  power        4 of 4
    PASS  power        4 of 4        PASS  power        4 of 4        PASS  ir           2 of 2
    PASS  gatesim      24 of 24      PASS  gatesim      24 of 24      PASS  gatesim      24 of 24
    PASS  drc          3 of 3        PASS  drc          3 of 3        PASS  drc          3 of 3
    PASS  record       20 of 20      PASS  record       20 of 20      PASS  record       20 of 20
    SIGNOFF PASS dibba_rsc: 30 passed
    SIGNOFF PASS dibba_rsc_eco: 30 passed
    SIGNOFF PASS dibba_rsc_fast: 29 passed
