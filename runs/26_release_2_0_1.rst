Release 2.0.1 from a clean checkout
===================================

Release 2.0.1 is commit 12bfd74.  It was cloned into an empty folder beside
the project, with ``build`` linked to an empty folder, and built and signed
off in one run::

    make signoff THREADS=4 SIGNOFF_JOBS=6 SIGNOFF_ARGS=--release

The run made the released kit and then ran the two grades side by side,
each in its own make and build folders.  It took 7,182 s, with the CI
check of a later commit sharing the machine for part of it, and ended in
``make signoff: both grades passed every step`` (exit 0).  The checkout was
left with no changed file.  ``make netlist-check`` in the same checkout
afterwards found the netlists a0a182b1, 1735206a and 0e60bb49, as released.
Later commits change only documents, a comment and the rule of the layout
picture.

1,228.8 MHz grade, release 2.0.1
--------------------------------

=============================  ==================================================================
step                           result
=============================  ==================================================================
chain test at 813.802 ps       passed; turnarounds 251.574, 289.081 and 254.714 us, bound
                               289.086 us
PROFILE mutants at 813.8 ps    the unmutated copy passed its six runs, all eight mutants caught
base check                     release 2.0's final DEF of the grade rebuilt equal, c0752de3; its
                               self-test 4 of 4
hold ends                      the true worst of each stage's ends under its margin
sign-off                       SIGNOFF PASS dibba_rsc_fast, 30 passed, release: true; frozen 4
                               of 4; record 20 of 20
ID cross runs                  passed, on both RTLs, release 2.0's netlist of the grade, the
                               patched RTL's netlist and the ECO'd netlist, and 8 revision
                               mutants
own checks                     scan shift through 8 chains (2,002 to 2,003 flops); four-state
                               reset at 0.813802 ns; targets (SLVT 8.0%, utilization 56.92%);
                               crossing paths 85 of 85; SRAM clocks at SS, TT and FF; spare
                               check (revision 0x12, every spare free); floorplan check; metal
                               check; mask list (V1, M2, V2, M3); ECO cells at SS, TT and FF
equivalence of the release     the patched RTL's netlist and the ECO'd netlist each EQUIVALENT
                               to the patched RTL, 3,364 of 3,364 points
views                          written and read back; LEF abstract and pin order equal to release
                               1.2's, byte for byte
=============================  ==================================================================

The ECO'd DEF (f329fa6b) and the patched RTL's netlist (9f893ee1) equal
those of run record 24, and every figure of the sign-off equals that run's:
setup +16.0 ps at SS, hold +8.9 ps at FF, 94.08 mW, drop 1.03%, 65,408
cells synthesized and 80,947 placed, turnaround 289.09 us.

1,105.92 MHz grade, release 1.2.1
---------------------------------

=============================  ==================================================================
step                           result
=============================  ==================================================================
model checks, chain test       passed; turnaround 344.99 us
PROFILE mutants                the unmutated copy passed, all eight mutants caught
base check                     release 1.2's DEFs rebuilt equal, 9f02abf6 and 386ab451; its
                               self-test 8 of 8
sign-off, own layout           SIGNOFF PASS dibba_rsc, 30 passed, release: true; record 20 of 20
own checks, own layout         scan shift, four-state reset, targets, crossing paths, SRAM
                               clocks, spare check and its self-test, ECO cells, metal check and
                               its self-test, mask list (V1 to M7) and its self-test, with the
                               cases on V0 and M8
sign-off, kit-update layout    SIGNOFF PASS dibba_rsc_eco, 30 passed, release: true; record 20
                               of 20
own checks, kit-update layout  as the own layout's, with no banned cell left and the mask list
                               V1 to M7
equivalence of the release     release 1.2.1's netlist EQUIVALENT to ``rtl/``, 3,364 of 3,364
                               points
views                          release 1.2's and both 1.2.1 layouts' written and read back;
                               abstracts and pin orders equal
=============================  ==================================================================

The base DEFs, the ECO'd DEF of the own layout (b539653b) and the netlist
of ``rtl/`` (1735206a) equal run 23's, and every figure of release 1.2.1
is unchanged: setup +23.9 / +18.6 ps, hold +1.7 / +4.4 ps, 82.88 / 83.73
mW.
