Release 2.0.1 of the 1,228.8 MHz grade
======================================

Release 2.0.1 sets the speed grade in the ID of the 1,228.8 MHz grade by a
metal-only ECO on release 2.0's layout (specification, Release 2.0.1).
The plan was reviewed before the ECO was built (design review, Release
2.0.1).  Every run below was made in the working build at 8 threads, with
the sources of commit c065a9c (the record's runs/signoff.csv is the next
commit)::

    make GRADE=fast THREADS=8 base-check metal-eco
    make GRADE=fast THREADS=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record signoff-grade
    make GRADE=fast THREADS=8 own-checks hold-ends views id-cross equivalence-release
    make THREADS=8 fast-views-grade-compare

Base and ECO
------------

The working build had stamps of 4 threads, so the stages of release 2.0's
base ran again at 8 threads.  They gave the extracted hold stage's database
byte for byte, so the final stage did not run again, and the base check
found the final DEF c0752de3, release 2.0's.  Its self-test failed on the
DEF with one component moved by one unit, on a missing DEF and on a
missing sum.  The patched RTL's netlist (SHA-256 9f893ee1) has 65,408
cells, 265 fewer than release 2.0's, since any change of logic draws
synthesis anew.  The ECO stage reported::

    patch lines 1, revision bits changed 1, nets with changed pins 2, nets removed 0
    cells added, removed, resized or moved: 0

It ran twice, once more from the mask list's make, and both runs wrote the
same DEF (f329fa6b), which the sign-off read.  Only the two nets of bit 4
differ from the base, both in the window at index (15, 14) of the die cut
evenly into 20 by 27 windows (``make fast-rerouted-windows``):

==========  ==============================  ==============  ==============  ================
net         pins after                      shapes removed  shapes added    layers
==========  ==============================  ==============  ==============  ================
_029702_    u_low L                         5               0               V1, M2
_037013_    u_high H, _098122_ B2 and B3    0               10              V1, M2, V2, M3
==========  ==============================  ==============  ==============  ================

The whole DEF gains 0.63 um of wire (0.49 um on M2, 0.14 um on M3) and 2
vias.  The metal check passed, with the four expected connections present
and the cells, places, pins, outline, rows and special nets equal.  The
mask list names four masks, V1, M2, V2 and M3 (2, 2, 2 and 1 polygons,
0.017 um2 of M2), and every other layer is equal, M1, V0, M8 and M9 among
them.  The spare check passed with every spare tied and free and the
revision 0x12, and failed, as it must, with 0x02 on this layout, with 0x12
on release 1.2.1's, and on a copy with bit 4's masters exchanged.  The
netlist check holds release 2.0's netlist of the grade to 0e60bb49 and
failed on a copy with one changed line and on the patched netlist.

Sign-off
--------

The whole sign-off with ``--record`` took 33 minutes and ended in SIGNOFF
PASS dibba_rsc_fast, 29 passed; not applicable: antenna, rebuilt, levels,
faults, record.  ``frozen`` found 0 changes of base layers, pins, pin order
and outline against release 2.0's final DEF.  The bench passed 12 of 12
runs on the patched RTL, gate simulation 24 of 24 on both netlists, and
coverage and mutants gave 100% of lines, 99.8% of branches, 26 of 30 and 20
of 20 of control.

=================================  ==============================  ==============================
equivalence                        against                         result
=================================  ==============================  ==============================
``equiv`` (sign-off)               the patched RTL's netlist       16,033 of 16,033 registers,
                                                                   172 outputs, 2,937 macro pins
``rtl`` (sign-off)                 the patched RTL                 14,804 of 16,033 registers
                                                                   proved; 1,229 of 51,186 points
                                                                   rest on 64 random runs of
                                                                   20,000 cycles
``make fast-equivalence-release``  the patched RTL                 netlist and ECO'd netlist each
                                                                   EQUIVALENT, 3,364 of 3,364
                                                                   points, registers unpaired
=================================  ==============================  ==============================

The last proof compares the outputs and macro pins of each netlist with
the RTL's over every reachable state, with the registers not paired one to
one, so it covers the 1,229 points that ``rtl`` leaves to random runs
through their effect on the outputs, though it proves no register's next
state by itself.

Release 2.0 against release 2.0.1, from the two sign-offs' reports (run 23
and this run):

=================================  ==================  ==================
figure                             release 2.0         release 2.0.1
=================================  ==================  ==================
setup func SS / TT / FF            +16.0 / +126.9 /    the same
                                   +171.9 ps
hold func SS / TT / FF             +24.0 / +16.4 /     the same
                                   +8.9 ps
setup shift SS / TT / FF           +543.7 / +630.4 /   the same
                                   +677.5 ps
hold shift SS / TT / FF            +24.0 / +16.4 /     the same
                                   +8.9 ps
clock-pin slew                     44.9 ps             44.9 ps
port skew                          27.5 ps             27.5 ps
power, workload at TT              94.08 mW            94.08 mW
static drop VDD / VSS              1.03% / 0.86%       1.03% / 0.86%
cells synthesized / placed         65,673 / 80,947     65,408 / 80,947
wire, vias                         842,336.29 um,      842,336.92 um,
                                   892,167             892,169
changed nets                       none                _029702_ (-5
                                                       shapes), _037013_
                                                       (+10 shapes)
ID register                        0x52534302          0x52534312
=================================  ==================  ==================

``doc/layout_2_0_1.png`` shows ``_098122_`` and the two rerouted nets in
the row of the pair (``make fast-picture-release``).

The arc through B1 of ``_098122_``, which the tie-low held constant, is
timed now (``make fast-eco-cells``): setup +258.8 ps at SS and hold +122.9
ps at FF, from ``u_sequencer.read_select[0]`` to ``read_value[4]``.  The
same report on release 2.0's layout and parasitics lists no timing at B1.

Own checks and views
--------------------

``make fast-own-checks`` passed on the ECO'd layout: the scan flush through
the eight chains (2,002 to 2,003 flops), the four-state reset simulation at
0.813802 ns (16 runs), SLVT 8.0%, the starting utilization 56.92% of the
patched netlist against the bound 56.20 to 57.10% (57.04% of release 2.0's
on the placed layout), the crossing paths (85 of 85), the SRAM clocks, the
spare check, the floorplan check, the metal check, the mask list and the
ECO cell report.  ``make fast-hold-ends`` printed the true worst of the
base's hold ends (run record 25).  ``make fast-id-cross`` passed (runs
verification notes, Release 2.0.1).  The views were written and read back,
and the LEF abstract and pin order equal release 1.2's byte for byte.  Both
SDC files and all five Liberty models equal release 2.0's byte for byte;
the netlist differs in the two pins and the SPEF in the two nets.

DRC draws
---------

Each draw runs the deck on 108 of the die's 540 windows, chosen by the
seed.  Only window (15, 14) holds changed wiring.  On release 2.0's
layout, seeds 2, 4, 5, 6, 9, 10, 12 and 14 had drawn it, and the whole
sign-off and seeds 1 to 15 had drawn 210 of the 225 windows that hold
standard cells, all clean (run record 22); those draws stand for every
window whose wiring did not change.  On the ECO'd layout the whole
sign-off (seed 0) and seeds 2, 16, 17, 18 and 19 were drawn::

    signoff run signoff/dibba_rsc_fast.toml --only drc --seed N -j 2 --out build/r201_drc/seedN

All six draws passed with no violation, each in 28 to 32 minutes of the
deck on two threads:

=================  =========================  ==============================
draw               changed window (15, 14)    westmost windows left by 2.0
=================  =========================  ==============================
whole sign-off     no                         none
seed 2             drawn                      none
seed 16            no                         none
seed 17            drawn                      (0, 15)
seed 18            drawn                      (0, 8)
seed 19            drawn                      none
=================  =========================  ==============================

The six draws reached 243 different windows of the ECO'd layout
(``scripts/drc_windows.py --split``).  The changed window was drawn clean
four times on the ECO'd layout.  With
release 2.0's draws for the windows whose wiring did not change, 212 of
the 225 windows that hold standard cells have been drawn, every seed from
0 to 19 has been drawn once on one of the two layouts, and the draws stop
there.  The 13 windows never drawn are (0, y) for y = 0, 2, 6, 11 to 14,
16, 21, 22 and 24 to 26.  All lie in the westmost column, over the port
strip of the RE streams and its input and output buffers, and hold no
wire of the ECO.  The draw seems to pass over that column, as it passed
over windows wholly over a macro in release 1.2.1.
