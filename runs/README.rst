Layout runs
===========

Each row is one run of the layout flow that decided something; its record has
the same number.  Setup is at the slow corner and hold at the fast one, on
global routes unless the stage is the final one, where the wires are
extracted.  Overflow is the first global route's tracks over the adjusted
capacity, and the area counts standard cells without fill.

===  ==========================  ===============  =========  ===========  ==========  ========  =========  ==========
run  record                      stage reached    WNS (ps)   TNS (ps)     hold (ps)   overflow  DRC        area (um2)
===  ==========================  ===============  =========  ===========  ==========  ========  =========  ==========
01   first layout                detailed route   -508.4     -4,684.8     -33.6       1,610     3,332      12,750.0
02   early SRAM clock            global route     -214.5     -3,645.5     +10.1       436       --         12,200.7
03   first route to the end      final            +11.9      0            +3.6        7         30         12,014.3
04   bands above the columns     global route     +3.9       0            +4.9        14        --         12,136.8
05   selection in channel 2      global route     +28.9      0            +6.2        0         --         11,813.8
06   first clean route           final            +35.9      0            +6.4        0         0          11,813.8
07   shift-mode hold             final            +29.6      0            +7.8        2         0          11,765.1
07   same, chains in clk_core    final            +27.6      0            +4.8        6         0          11,791.2
09   kit-update ECO              final            +18.8      0            +7.1        --        0          11,989.7
11   release, frozen design      final            +31.9      0            +5.3        6         0          11,791.9
11   release, ECO                final            +18.8      0            +7.1        --        0          11,989.7
13   1.1: x2 SRAM gates          global route     +14.9      0            +6.5        --        --         --
13   1.1: gates and buffers      final            +20.2      0            +3.0        --        0          11,887.5
13   1.1: test enable repaired   final            +16.5      0            +7.4        --        --         11,854.6
13   1.1: outline held           final            +10.9      0            +3.8        4         0          11,834.3
14   release 1.1, frozen design  final            +10.9      0            +3.8        4         0          11,834.3
14   release 1.1, ECO            final            +11.6      0            +6.7        --        0          12,025.0
15   1.2: first spares           final            +31.3      0            +7.0        8         0          12,246.4
15   1.2: fine delay first       final            +14.6      0            +6.2        5         0          12,130.5
15   1.2: coarse delay first     final            +3.2       0            +6.3        9         0          12,104.6
15   1.2, frozen design          final            +23.9      0            +1.7        9         0          12,111.3
15   1.2, ECO                    final            +18.6      0            +4.4        --        0          12,305.1
15   1.2, trial metal-only ECO   final            +23.9      0            +0.9        --        0          12,111.3
17   1.2.1 on the own layout     metal-only ECO   +23.9      0            +1.7        --        0          12,111.3
17   1.2.1 on the kit-update     metal-only ECO   +18.6      0            +4.4        --        0          12,305.1
20   grade: first layout         final            -18.5      -142.0       +8.8        3         0          12,361.0
21   grade: SDC read on wires    final            +10.6      0            +9.7        3         0          12,329.7
21   grade, sign-off             final            +16.0      0            +8.9        3         0          12,336.3
24   grade 2.0.1, metal ECO      final            +16.0      0            +8.9        --        0          12,336.3
===  ==========================  ===============  =========  ===========  ==========  ========  =========  ==========

Runs 01 and 02 used the netlist before the bus narrowing, run 03 the one with
only the symbol buffer narrowed, and runs 04 to 07 the netlist of commit
3b3af9b.  Run 08 is the static drop estimate that kept the strap pitch, and
has no row.  Rows 09 and 11 give the sign-off's figures of the final layouts.  The ECO
repairs the routed database, so it has no first global route, and run 11
rebuilt the layout of run 07's second row and its ECO from a clean checkout.

The rows of record 13 are the layout runs of release 1.1.  Its second and
fourth rows give the sign-off's figures of a whole run, its third the flow's
final report, and its first the flow's global route; the runs that the record
names but that stopped early have no row.

Records 09 to 11 follow the layout runs.  Record 09 is the whole sign-off of
the kit-update ECO, record 10 the worst paths of the final sign-off of both
layouts and the check of the crossings, and record 11 the run of ``make
signoff`` from a clean checkout.  Records 12 to 14 belong to release 1.1:
record 12 is where release 1.0's power goes, the reason for the SRAM clock
gates, record 13 the layout runs, the SRAM clocks at each corner, the whole
sign-off of both configurations against release 1.0 and the further DRC
draws, and record 14 the release run of 1.1 from a clean checkout.  Records
15 and 16 belong to release 1.2: record 15 the ECO provisions, the layout
runs, the trial metal-only ECO and the whole sign-off of both
configurations against release 1.1, and record 16 the release run of 1.2
from a clean checkout and the DRC draws.  The first three rows of record 15
give the flow's final report; its last three give the sign-off's figures, the
trial's with the hold of SS, where its worst lies.  Records 17 and 18
belong to release 1.2.1: record 17 the metal-only ECO on both layouts of
release 1.2, its masks, its whole sign-off against release 1.2, the DRC
draws over the rerouted windows and the review of release 1.2, and record
18 the release run of 1.2.1 from a clean checkout.  The rows of record 17
give the sign-off's figures of the ECO'd layouts, which have no global
route of their own.  Records 19 to 22 belong to the 1,228.8 MHz grade:
record 19 its synthesis against release 1.2.1's, record 20 its first
layout, whose port paths missed setup after extraction, record 21 the
layout with the constraints read on the wires and its whole sign-off, whose
figures the last row gives, and record 22 the same layout's sign-off with
``--record``, its own checks, views and DRC draws.  Record 23 is the
release run of release 2.0 from a clean checkout, which signs off both
grades side by side.  Records 24 to 26 belong to release 2.0.1: record 24
the metal-only ECO on release 2.0's layout of the grade, its sign-off with
``--record``, its own checks and DRC draws, whose row gives the sign-off's
figures of the ECO'd layout, which has no global route of its own, record
25 the extracted hold repair of release 2.0 read again, and record 26 the
release run of release 2.0.1 from a clean checkout.
``signoff.csv`` holds the main figures of
the whole runs of both configurations, which the sign-off's record check
compares with each new run.  ``synthesis_lanes.rst`` compares the lane counts
at synthesis, and ``verification.rst`` the bench, coverage and mutant runs.
