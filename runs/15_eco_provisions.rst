Release 1.2: ECO provisions
===========================

Release 1.2 adds the ECO provisions of the specification (section ECO
provisions) to release 1.1: 60 spare groups, a revision field that metal
alone sets, and a metal-only ECO stage, proved on a trial change that is not
released.  The outline, the macro places and orientations, the pins and the
power grid are release 1.0's, and the function is release 1.1's.

The reason for the RTL change is that specification section: a block needs a
revision field that a later fix can set without a new mask set.  The change
is ``rtl/rsc_revision.v`` and the ID register's read path in
``rsc_sequencer``.  The locked bench still reads 0x52534301.  The change was
reviewed before the layout (design review, section Release 1.2, H1 to H11).

Layout runs
-----------

Each row is one run of the whole flow from the RTL, at 4 threads.  The
flow's figures are those of its final report, with extracted wires; the
sign-off's come from a run of its timing, clock and structure checks on
that layout.

=========================  ==========  ==========  ===============  ===============  ==========================
run                        flow setup  flow hold   sign-off setup   sign-off hold    clock arrival at SS
=========================  ==========  ==========  ===============  ===============  ==========================
first spares               +31.3 ps    +7.0 ps     +36.6 ps         -7.4 ps (shift)  +23.9 / +49.9 ps
CLK tied, fine delay       +14.6 ps    +6.2 ps     not run          not run          +150 / -4 ps (flow)
coarse delay first         +3.2 ps     +6.3 ps     +23.9 ps         +1.7 ps          -0.7 / -4.7 ps
=========================  ==========  ==========  ===============  ===============  ==========================

The clock arrival is the mean at the registers of ``clk_core`` and
``clk_reg``, less release 1.1's.  The first run placed the spare groups
but left the spare flops' clock pins open (design review H1), and its
sign-off failed the structure check on them.  Its tree came out 24 ps later
than release 1.1's on ``clk_core``, mostly from a repair buffer on the
trunk, and its ``clk_reg`` delay chain, sized against ``clk_core``, 50 ps
later; the one hold miss, a register-port crossing in ``shift`` at SS
(-7.4 ps), came from that lead of ``clk_reg``.

The clock-tree stage then brought each clock up to a target, release 1.1's
mean latency as the stage estimates it (469.7 and 479.6 ps, for 428.4 and
448.5 ps at sign-off).  In the second run the first delay cell of
``clk_core`` was a BUFx2, which drove the root buffer's long wire so slowly
that the final mean was 150 ps late where the stage had estimated 27 ps.
The third run always puts a BUFx4 first, and came within 5 ps of release
1.1 at every corner.  It is release 1.2's layout.  The runs' overflow was
8, 5 and 9 tracks, and the router left no violation in any.

Spare groups
------------

The spare check (``make spares-check``, ``scripts/check_spares.py``) on the
final layout of the third run::

    groups: 60, 25 spares and 1 tie cell each, 1560 cells in all
    area: spares 178.5 um2 with the tie cells, 1.50% of the other standard cells' 11932.8 um2 (from 1% to 3%): pass
    spread: spare_26_sdfh_0 farthest from its group's center, 3.59 um (at most 5 um): pass
    reach: 75398 cells, farthest 17.77 um (output21139 at (123.90, 1.22) from spare_38), median 7.34 um,
           90% 11.61 um, 99% 14.01 um (at most 30 um): pass
    ties in the layout: 3240 spare inputs, 1500 spare outputs, all inputs on their group's tie net,
                        all outputs open: pass
    revision: value 0x01; one cell of each bit drives, the other is open; pairs at most 0.59 um apart;
              each driver in its own bit's cone and in none of the other 31 read_value cones: pass
    spares check: pass

Its self-test (``make spares-selftest``) passed 14 of 14 cases: the good
layout passes, and it fails for the right reason on a missing file, a group
deleted, a spare output on a real net, a spare input off its tie net, a tie
net shared by two groups, a revision pair 20 um apart, both cells of a bit
driving, a tie cell shared by two bits, a group member moved 10 um, an area
share over 3%, a changed mix, a revision of 0x81 expected, and a reach of
5 um asked.

The groups stand 11 in the west port strip, 18 in channel 1, 9 in the
middle region and 22 in channel 2 (``doc/layout_spares.png``).  At
placement they took 1.66% of the standard-cell area; repair and the tree add
cells after them.  The spares' power in the sign-off's power run is 0.2 uW,
all of it leakage at TT.

Worst paths, read again
-----------------------

Setup at SS is now worst on a path of the regenerator (+23.9 ps,
``u_regen.gen_slot[2].u_slot.active_table`` to ``phase[23]``), and the
``in_valid`` path to ``u_ingest.error_pulse`` of release 1.1 (+10.9 ps) is no
longer worst at any corner.  At TT and FF the worst setup path starts at
``in_valid`` and ends at ``u_ingest.ready`` (+166 and +244 ps), with no hold
buffer on it.  No fix was made for that port, since its path is no longer
the limit.

Hold at FF is now worst on ``scan_in[5]`` into the first flop of chain 5
(+1.7 ps; +3.2 ps at SS and +2.2 ps at TT), where release 1.1's worst was a
scan link between lanes (+3.8 ps).  It meets the limit.  The flow's hold
repair works to a margin of 5 ps on its own estimate, and the sign-off's
extraction reads this port path 3 ps tighter.

Trial metal-only ECO
--------------------

The trial (``eco/trial``) sets the revision to 0x02 and makes a framing
error set STATUS bit 4 in its own cycle and the next one, through a new
register with a synchronous reset (``eco/trial/rtl.patch``).  Its patch
(``eco/trial/patch.txt``) moves the loads of revision bits 0 and 1 to the
other cell of their pairs, and builds the change from spare group 37, 5.5 um
from the status bit's next-state gate: a spare flop on the leaf of the
framing error's register, two INVx1 and two AND2x2.  ``make metal-eco`` then
``make signoff-trial`` ran on the third run's final database::

    patch lines 21, revision bits changed 2, nets with changed pins 13, nets removed 0
    cells added, removed, resized or moved: 0

The own comparison (``scripts/check_metal_eco.py``) found the outline, the
129,479 cells (26,718 fill, 19,416 decap, 6,376 taps, 11 macros and 76,958
others), the 433 pins and the grid equal, 8 nets with changed connections,
5 new nets, and 41 nets whose wires alone the router moved: 54 nets
rerouted, on M2 to M7 and V1 to V6, with nothing on M1 or above M7.  All
11 connections that the patch asked for are present.  Its self-test failed
as it should on a missing connection, a moved cell, a resized cell, a
removed filler, an added decap, a moved pin, a moved grid stripe, a removed
tap, a truncated DEF and a missing DEF.

The trial's sign-off, with its own configuration and folder, reads::

    PASS  lock         2 of 2        PASS  slack        36 of 36
    N/A   antenna      no rules      PASS  routing      6 of 6
    PASS  placement    4 of 4        PASS  clocks       16 of 16
    PASS  structure    7 of 7        PASS  drc          3 of 3
    PASS  frozen       4 of 4        PASS  electrical   13 of 13
    PASS  lvs          7 of 7        PASS  parasitics   3 of 3
    PASS  equiv        6 of 6
    SIGNOFF PARTIAL dibba_rsc_trial (not signed off): 12 passed

``[frozen]`` kept the base layers, the pins, the pin order and the outline
with 0 changes (cells added, removed, resized and moved 0, nets rerouted
54).  Equivalence proved 16,033 registers' next states, among them the new
register on the spare flop, and 172 outputs equal to the netlist that
synthesis made from the trial's RTL.  The checks left out are those of
function (design, bench, coverage, mutants, gate simulation, RTL), which
would run the locked bench that reads the released ID, and with them power,
drop, size, crossings, macros, grid, corners, SDC, constrained paths,
exceptions, goals and record; the trial's bench runs are not judged.

=============  =============  ===============  ==============
corner, mode   setup, 1.2     setup, trial     hold, 1.2 / trial
=============  =============  ===============  ==============
SS, func       +23.9 ps       +23.9 ps         +3.2 / +0.9 ps
TT, func       +166.0 ps      +169.0 ps        +2.2 / +5.0 ps
FF, func       +244.0 ps      +245.0 ps        +1.7 / +2.6 ps
SS, shift      +801.6 ps      +801.6 ps        +3.2 / +0.9 ps
=============  =============  ===============  ==============

The worst hold of both is the ``scan_in[5]`` path above, whose wires the
trial's route moved beside its new nets.

Clock latency
-------------

The mean clock arrival at the registers, in ps, from the sign-off's clock
check of the whole runs with ``--record``, against release 1.1's (run 14):

========  ======  ==========  ==========  ==========  ==========
clock     corner  1.1 frozen  1.2 frozen  1.1 ECO     1.2 ECO
========  ======  ==========  ==========  ==========  ==========
clk_core  SS      428.4       427.7       442.1       438.9
clk_core  TT      309.7       310.5       319.3       318.4
clk_core  FF      241.8       243.7       249.1       249.6
clk_reg   SS      448.5       443.8       452.1       445.3
clk_reg   TT      313.1       308.6       315.5       309.6
clk_reg   FF      236.0       231.3       237.7       232.0
========  ======  ==========  ==========  ==========  ==========

Every mean lies within 7 ps of release 1.1's, within the 10 ps that the
specification sets.  The stage's own report gives ``clk_core`` a tree of
439.8 ps and one BUFx4 at its root (462.2 ps against the target of 469.7),
and ``clk_reg`` a tree of 131.5 ps behind eleven delay buffers, ten BUFx4
and a BUFx2 (474.4 against 479.6).  The tree has 880 buffers on ``clk_core`` where release 1.1's had
1,029, which is most of the 0.9 mW that the clock share fell by.

Whole sign-off
--------------

``make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record`` at commit
e07ccc4 ran in 4,689 s beside other runs and ended in ``make signoff: every
step passed``.  The model checks and the chain test passed (turnaround
344.99 us), both designs gave SIGNOFF PASS (``dibba_rsc`` 28 passed,
``dibba_rsc_eco`` 29 passed, with ``[frozen]`` 9 of 9), the own checks
passed on both layouts, and the views of both were written and read back.
The kit-update ECO, rebuilt on release 1.2's layout with the same script,
replaced 471 banned cells and left none, with the outline, the 6,387 fixed
cells, the 433 pins and the grid unchanged.  ``make compare-release
REFERENCE=DIR``, with DIR release 1.0's build of run 11, found release 1.2's
outline, rows, fixed cells, pins, grid, pin order and LEF abstract equal.

Power comes from ``scripts/power_breakdown.py`` on each run's power report,
as in run record 12.  The spares' part of the leakage is 0.0002 mW on each
layout.  Utilization is the netlist's standard-cell area with scan flops
over the core's free area, as the floorplan check measures it, and with the
spares' 178.5 um2 added.

==================================  ===============  ===============  ===============  ===============
figure                              1.1 frozen       1.2 frozen       1.1 ECO          1.2 ECO
==================================  ===============  ===============  ===============  ===============
power, mW                           83.57            82.88            84.36            83.73
macros (view and 4 mW each)         45.78            45.78            45.78            45.78
registers                           18.73            18.75            18.81            18.85
clock tree and clock gates          7.43             6.54             7.57             6.68
logic, with repair buffers          11.62            11.80            12.19            12.41
leakage, within the above           1.49             1.49             1.48             1.48
spares' leakage                     --               0.0002           --               0.0002
setup func SS / TT / FF             +10.9 / +170.0   +23.9 / +166.0   +11.6 / +163.4   +18.6 / +174.9
                                    / +236.0         / +244.0         / +230.0         / +250.3
hold func SS / TT / FF              +18.0 / +12.0    +3.2 / +2.2      +18.5 / +12.4    +5.2 / +6.8
                                    / +3.8           / +1.7           / +6.7           / +4.4
setup shift SS / TT / FF            +797.3 / +834.8  +801.6 / +838.2  +795.2 / +833.5  +798.7 / +836.4
                                    / +852.5         / +854.8         / +851.4         / +853.4
hold shift SS / TT / FF             as func          as func          as func          as func
port skew at SS, ps                 28.6             20.4             33.2             20.7
clock-pin slew at TT, ps            43.6             45.6             47.3             48.3
cells synthesized                   62,434           63,458           62,434           63,458
cells placed                        74,944           76,958           77,018           79,096
of which spares and their ties      --               1,560            --               1,560
SLVT share, with spares             5.7%             5.6%             5.4%             5.5%
SLVT share, without spares          5.7%             5.7%             5.4%             5.6%
utilization, without spares         55.74%           56.22%           55.74%           56.22%
utilization, with spares            --               57.17%           --               57.17%
drop VDD                            0.92%            0.91%            0.92%            0.91%
drop VSS                            0.80%            0.76%            0.81%            0.76%
RE-antenna cycles, bench            32.201           32.201           32.201           32.201
turnaround, goal                    344.99 us        344.99 us        344.99 us        344.99 us
lines, branches                     100%, 99.8%      100%, 99.8%      100%, 99.8%      100%, 99.8%
mutants, all and control            26/30, 20/20     26/30, 20/20     26/30, 20/20     26/30, 20/20
==================================  ===============  ===============  ===============  ===============

The hold of release 1.1's frozen design at SS and TT (+18.0 and +12.0 ps)
was on a lane's scan link; release 1.2's worst at every corner is the
``scan_in[5]`` port path above.  The synthesized netlist grew by 1,024
cells and 91 um2, although the RTL changed only in the revision bits:
synthesis took another course through the design, and the utilization
without spares rose with it by 0.48 points.

Some of the sign-off's verdict lines of the run, the frozen design on the
left and the ECO on the right::

    PASS  lock         3 of 3        PASS  frozen       9 of 9
    PASS  structure    7 of 7        PASS  structure    7 of 7
    PASS  equiv        6 of 6        PASS  equiv        6 of 6
    PASS  rtl          7 of 7        PASS  rtl          7 of 7
    PASS  slack        36 of 36      PASS  slack        36 of 36
    PASS  clocks       16 of 16      PASS  clocks       16 of 16
    PASS  power        4 of 4        PASS  power        4 of 4
    PASS  ir           2 of 2        PASS  ir           2 of 2
    PASS  drc          3 of 3        PASS  drc          3 of 3
    PASS  mutants      2 of 2        PASS  mutants      2 of 2
    PASS  goals        4 of 4        PASS  goals        4 of 4
    SIGNOFF PASS dibba_rsc: 28 passed
    SIGNOFF PASS dibba_rsc_eco: 29 passed

The record check was not applicable in these runs, which wrote the figures
to ``runs/signoff.csv``; the release run compares with them.
