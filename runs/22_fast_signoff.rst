The grade's sign-off
====================

The grade's layout of run 21 was rebuilt from commit 5bf46d8, which holds
the review's changes to the grade's settings (design review, Speed grade
1,228.8 MHz), and signed off whole with ``--record``::

    make GRADE=fast THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff-grade

Every rebuild gave the same final DEF (SHA-256 c0752de3) and netlist
(0e60bb49): run 21 at 8 and at 4 threads, and the rebuilds before and
after the settings changed.  The GDS differs between rebuilds only in the
dates that its writer stamps into the file.

The run took 37 minutes beside three DRC draws and ended in SIGNOFF PASS
dibba_rsc_fast, 28 passed, with ``record`` not applicable while it writes
the grade's rows of ``runs/signoff.csv``.  Every figure equals that of run
21's sign-off.

==========================  ==============================================
figure                      value
==========================  ==============================================
setup, func                 +16.0 ps at SS, +126.9 at TT, +171.9 at FF
hold, func and shift        +8.9 ps at FF, +16.4 at TT, +24.0 at SS
setup, shift                +543.7 ps at SS
clock-pin slew (TT)         44.9 ps
port skew                   27.5 ps, against 40.7 ps (5% of the period)
clock latency, clk_core     447.8 ps at SS, 329.1 at TT, 259.7 at FF
power (TT, workload)        94.08 mW: macros 51.32, clock 7.80, leakage 1.52
drop                        1.03% (7.22 mV) VDD, 0.86% (6.00 mV) VSS
cells                       65,673 synthesized, 80,947 placed, 12,336 um2
wire                        842,336 um, router violations 0
bench                       12 of 12 runs at 813.802 ps, 32.201 cycles a
                            RE-antenna, symbol 251.57 us, turnaround
                            289.09 us
coverage, mutants           100% lines, 99.8% branches; 26 of 30, control
                            20 of 20
gate simulation             24 of 24 on both netlists
==========================  ==============================================

Some of the sign-off's verdict lines::

    PASS  lock         3 of 3        PASS  slack        36 of 36
    PASS  structure    7 of 7        PASS  clocks       16 of 16
    PASS  crossings    8 of 8        PASS  power        4 of 4
    PASS  equiv        6 of 6        PASS  ir           2 of 2
    PASS  lvs          7 of 7        PASS  gatesim      24 of 24
    PASS  bench        16 of 16      PASS  drc          3 of 3
    PASS  coverage     4 of 4        PASS  mutants      2 of 2
    PASS  rtl          7 of 7        PASS  goals        4 of 4
    SIGNOFF PASS dibba_rsc_fast: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

Own checks
----------

``make GRADE=fast own-checks`` passed every check on the final layout:

=========================  ==================================================
check                      result
=========================  ==================================================
scan shift                 the eight chains flushed, 2,002 to 2,003 flops,
                           within 5% of each other, 8 lockup latches
reset simulation           16 runs at 0.813802 ns, RTL and final netlist, in
                           four states and from three random starts
targets                    SLVT 8.0% (6,504 of 80,947), utilization 57.04%
                           against a bound of 56.20 to 57.10% (release 1.2's
                           56.22%, +0.82 points), outline 1:1.40000
crossing paths             85 pairs between the clocks, all in the crossing
                           report
SRAM clocks                clock-pin slew at most 40.7 ps and gate 37.0 ps at
                           SS, 26.1 and 25.9 at TT, 18.6 and 20.3 at FF
spare check                60 groups, 1,560 cells, 1.47% of the standard
                           cells, farthest cell 17.78 um from a group,
                           revision 0x02
floorplan check            passed, with the grade's bound
metal-only ECO, empty      the stage ran on the final database with the
patch                      empty patch: cells, places and nets equal, and no
                           layer of the GDS differs
=========================  ==================================================

The profile register, ``u_sequencer.profile_filled``, is an ordinary flop on
chain 6.

Views and the chip top
----------------------

``make GRADE=fast views-base`` wrote the grade's GDS, LEF, netlist, SPEF,
both SDC files and the five Liberty models, one session a corner, and read
them back.  The LEF abstract and the pin order equal release 1.2's byte for
byte (``make fast-views-grade-compare``).  ``make GRADE=fast compare-release
REFERENCE=DIR``, with DIR release 1.0's build of run 11, found the outline,
the 2,864 rows, the 6,387 fixed cells (6,376 taps and 11 macros), the 433
pins, the power grid, the pin order and the LEF abstract equal to release
1.0's.  No report showed the floorplan holding the grade back.

Hold against the sign-off's extraction
--------------------------------------

The extracted hold stage padded every end under 6 ps by the flow's
extraction.  Over the 35,034 hold ends at FF the flow reads 0.83 ps more
than the sign-off at the median and 5.18 ps at the 99th percentile, and
186 ends, nearly all data and SRAM pins, differ by more than 6 ps, up to
14.3 ps (design review, K7).  None of those lies near the margin, since the
ends under 20 ps in the flow differ by 4.1 ps at most, and the sign-off's
worst hold is +8.9 ps, on a scan input between neighbouring flops.

DRC draws
---------

Each draw runs the deck on 108 of the die's 540 windows, and the windows
depend on the seed::

    signoff run signoff/dibba_rsc_fast.toml --only drc --seed N -j 2 --out build/fast_drc/seedN

225 of the 540 windows hold standard cells (``scripts/cell_windows.py`` on
the final DEF); the others lie wholly over the macros.  The whole sign-off
and seeds 1 to 15, sixteen draws, all passed with no violation and drew
320 different windows, 210 of the 225 with standard cells
(``scripts/drc_windows.py --split --want``).  Each draw took 27 to 35
minutes of the deck on two threads.  The 15 windows with standard cells
that no draw reached all lie in the westmost column of windows, over the
port strip and its input and output buffers: (0, y) for y = 0, 2, 6, 8,
11 to 16, 21, 22 and 24 to 26, by their indices on the grid.  The draw
seems to pass over that column, as it passed over windows wholly over a
macro in release 1.2.1.  Seeds 16 to 19 were started and stopped
unfinished, for want of time before the release landed, so they give no
result.
