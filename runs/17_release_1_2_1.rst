Release 1.2.1: the PROFILE rule as a metal-only ECO
===================================================

Release 1.2.1 is the first metal-only ECO on release 1.2 (commit 49a2c18,
run record 16).  A PROFILE read now returns 0 until the first symbol after
the last core reset has ended, and the ID reads 0x52534302 (the interface
document, sections Register port and Collisions; the specification, ECO
provisions, Release 1.2.1).  The reason for the RTL change is that the
interface left PROFILE undefined before the first symbol, and a host could
not tell the macro's contents from taps.  Every base layer of release 1.2
is kept, on both of its layouts: the block's own and the kit-update ECO's.

Base layouts
------------

``rtl/`` holds release 1.2.1.  The build makes release 1.2's RTL from it by
taking back ``eco/release_1_2_1/rtl.patch``, synthesizes it, and runs the
whole flow and the kit-update ECO as release 1.2 did.  The synthesized
netlist is release 1.2's (SHA-256 a0a182b1), so every stage gives release
1.2's database.  ``make base-check`` compares the two base DEFs with the
sums in ``eco/release_1_2_1/base.sha256``, those of run record 16 (final DEF
9f02abf6, kit-update DEF 386ab451): both equal.  Its self-test (``make
base-check-selftest``) passed its six cases: the DEFs as built pass, and a
component moved by one database unit in either DEF, the two DEFs swapped, a
missing sum and a missing file each fail.

The patch
---------

``eco/release_1_2_1/patch.txt`` connects six spares of two groups and moves
revision bits 0 and 1 to the other cell of their pairs.  The same patch
serves both layouts, whose instance and net names agree at every point it
names.

===============  ======================================================  ============================
spare            use                                                     left in its group
===============  ======================================================  ============================
spare_57_sdfh_0  ``profile_filled``, CLK on ``clknet_leaf_96_clk_core``  group 57: sdfh 2, and2 1,
spare_57_and2_0  QN AND the symbol counter's hold select (``_043049_``)  nor2 2, buf 1, or2 2, inv 4,
spare_57_nor2_0  NOR of the logic reset (``net21673``) and the AND2,     nand2 3, ao21 2, ao22 2,
                 the register's D                                        xor2 1, tiehi 1
spare_57_buf_0   QN over 70 um to group 51
spare_51_nor2_0  P AND ``profile_filled``, to pin C of ``_093076_``      group 51: nor2 2, or2 1,
spare_51_or2_0   its inverse, to pin A of ``_094115_``                   and2 2, buf 2, inv 4, nand2
                                                                         3, sdfh 3, ao21 2, ao22 2,
                                                                         xor2 1, tiehi 1
===============  ======================================================  ============================

The spare check (``make spares-check`` and ``spares-check-eco``, with the
patch) lists these six as used, with every patched pin off its tie net and
every used output driving, all other spare inputs still tied and all other
outputs open, and the revision 0x02 from one cell of each pair.  Its new
case, the patch named on the base layout where nothing is connected, fails
as it should (``make spares-selftest``, 15 of 15).

Layout runs
-----------

Each run applies the patch to both base databases (``make metal-eco
metal-eco-eco``, 4 threads each, about 95 s for both with the GDS).

=====  ==========================================================  =========================================
run    patch                                                       result
=====  ==========================================================  =========================================
1      D = OR2(NOR2(reset, QN), ``_043049_``), QN to group 51      0 cells changed; equivalence failed on
                                                                   both layouts: 21 registers differ and
                                                                   ``profile_filled`` has no partner
2      D = NOR2(reset, AND2(QN, ``_043049_``))                     equivalence passed on both; the whole
                                                                   sign-off of the kit-update layout failed
                                                                   on slew, 322.1 ps at both group 51 gates'
                                                                   B pins at SS against 320 ps, and both
                                                                   runs were stopped
3      as run 2, with spare_57_buf_0 driving QN to group 51        equivalence, electrical and slack passed
                                                                   on both; whole sign-off below
=====  ==========================================================  =========================================

The first plan took net ``_043049_`` for the symbol counter's increment
enable.  The review of the plan, which ran beside the first layout, traced it
to the counter's hold select, NOT (logic reset OR ``symbol_end``) (design
review, Release 1.2.1, J1), and the first layout's equivalence failure
agreed.  The flop's own QN then drove 70 um of wire and three loads.  On the
kit-update layout, with the late kit's libraries, the far end's slew went
2 ps over the limit, and a spare BUFx2 of group 57 now drives the far end.

In run 3 the pins of 17 nets changed on each layout: the 6 new nets of the
patch, the profile address term and its inverse, the leaf net, the logic
reset's and the hold select's nets, the four nets of revision bits 0 and 1,
and the two groups' tie nets.  The router moved wires of one more net on the
block's own layout and of four more on the kit-update layout, so 18 and 21
nets were rerouted.  No cell was added, removed, resized or moved: the
stage's own check, and ``make metal-check``, which compares every
component, pin and grid shape with the base DEF and finds the 19 expected
connections.

Masks
-----

``make mask-list`` and ``make mask-list-eco`` compare each 1.2.1 GDS with its
release 1.2 base, layer by layer (``scripts/mask_list.py``, an XOR of the
flat layouts in 20 um tiles, about 85 s each).  Both pass: only metal and
via layers differ, and the same twelve masks are made again for either
layout.

=====  ===================  ===================
mask   polygons, own        polygons, kit ECO
=====  ===================  ===================
V1     53                   49
M2     107                  91
V2     144                  132
M3     98                   93
V3     94                   92
M4     54                   53
V4     28                   28
M5     14                   18
V5     2                    8
M6     2                    9
V6     2                    10
M7     1                    4
=====  ===================  ===================

Every other layer, the wells, fins, gates, active, selects, LIG, LISD, the
threshold layers, M1, V0 and M8 to M9, is equal.  The self-test (``make
mask-list-selftest``) gives the expected verdict on all nine of its inputs:
a via moved and a box added on M1 pass as metal-only, and one cell moved by
one site, a box on the active layer, a new layer, an identical copy, a
renamed top cell, a truncated file and a missing file each fail.

Sign-off
--------

Both ECO'd layouts went through the whole sign-off with ``--record``
(``signoff run signoff/dibba_rsc.toml -j 6 --record`` and the same for
``dibba_rsc_eco.toml``, side by side, 43 and 44 minutes).  Both ended in
SIGNOFF PASS with 29 checks passed, and ``runs/signoff.csv`` holds their
figures.  The verdict lines of the block's own layout, and the same for the
kit-update layout::

    PASS  lock         2 of 2        PASS  frozen       4 of 4
    PASS  design       14 of 14      PASS  equiv        6 of 6
    PASS  bench        16 of 16      PASS  rtl          7 of 7
    PASS  coverage     4 of 4        PASS  slack        36 of 36
    PASS  mutants      2 of 2        PASS  clocks       16 of 16
    PASS  gatesim      24 of 24      PASS  electrical   13 of 13
    PASS  power        4 of 4        PASS  drc          3 of 3
    PASS  ir           2 of 2        PASS  lvs          7 of 7
    PASS  goals        4 of 4        PASS  routing      6 of 6
    SIGNOFF PASS dibba_rsc: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS dibba_rsc_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``[frozen]`` found 0 changes of the base layers, pins, pin order and outline
against each layout's own base.  Equivalence proved 16,033 of 16,033
registers' next states and 172 of 172 outputs equal to the netlist
synthesized from ``rtl/`` (63,737 cells), with the spare flop paired with
``profile_filled`` by function.  The rtl check proved 14,816 (own) and
14,820 (kit-update) of the 16,033 registers of the synthesized netlist
against the RTL and left the others to its random runs, as the figures of
run 23 give them; eqcheck proves that netlist equal to ``rtl/`` at every
output and macro pin (``make equivalence-release``, run record 24).  The bench passed its twelve runs on the RTL, and
gatesim passed all 24 runs on the synthesized and final netlists of each.
Coverage was 100% of lines (1,111) and 99.8% of branches (543 of 544), and
the mutant draw caught 26 of 30 and 20 of 20; the four survivors are
release 1.2's.  The bench's changes against release 1.2's bench, and the
eight mutants of the new register that ``make profile-mutants`` runs since
the draw did not pick it, are listed in the verification runs, section
Release 1.2.1.

Before and after
----------------

The tables below come from ``scripts/compare_signoff.py``, which reads two
sign-off reports: release 1.2's whole runs of run record 15 against release
1.2.1's above.  Slack is in each mode at each corner with the worst path;
the arrivals are the sign-off's mean clock arrival at the port registers.

The block's own layout::

    ===============================================  =========  =========  ====================================================================================================
    figure                                           before     after      worst path or change
    ===============================================  =========  =========  ====================================================================================================
    setup, func SS                                   +23.9 ps   +23.9 ps   u_regen.gen_slot[2].u_slot.active_table$_DFF_P_/QN to u_regen.gen_slot[2].u_slot.phase[23]$_DFF_P_/D
    hold, func SS                                    +3.2 ps    +3.2 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, func TT                                   +166.0 ps  +168.8 ps  in_valid to u_ingest.ready$_SDFF_PP0_/D
    hold, func TT                                    +2.2 ps    +4.9 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, func FF                                   +244.0 ps  +244.0 ps  in_valid to u_ingest.ready$_SDFF_PP0_/D
    hold, func FF                                    +1.7 ps    +1.7 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, shift SS                                  +801.6 ps  +801.6 ps  rst_core_n to u_core_reset.capture$_DFF_P_/D
    hold, shift SS                                   +3.2 ps    +3.2 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, shift TT                                  +838.2 ps  +838.2 ps  rst_core_n to u_core_reset.capture$_DFF_P_/D
    hold, shift TT                                   +2.2 ps    +4.9 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, shift FF                                  +854.8 ps  +854.8 ps  rst_core_n to u_core_reset.capture$_DFF_P_/D
    hold, shift FF                                   +1.7 ps    +1.7 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    port registers' mean arrival clk_core, func SS   427.7 ps   427.7 ps   +0.0 ps
    port registers' mean arrival clk_reg, func SS    443.8 ps   443.8 ps   +0.0 ps
    port registers' mean arrival clk_core, func TT   310.5 ps   310.5 ps   +0.0 ps
    port registers' mean arrival clk_reg, func TT    308.6 ps   308.6 ps   +0.0 ps
    port registers' mean arrival clk_core, func FF   243.7 ps   243.7 ps   +0.0 ps
    port registers' mean arrival clk_reg, func FF    231.3 ps   231.3 ps   +0.0 ps
    port registers' mean arrival clk_core, shift SS  427.7 ps   427.7 ps   +0.0 ps
    port registers' mean arrival clk_reg, shift SS   443.8 ps   443.8 ps   +0.0 ps
    port registers' mean arrival clk_core, shift TT  310.5 ps   310.5 ps   +0.0 ps
    port registers' mean arrival clk_reg, shift TT   308.6 ps   308.6 ps   +0.0 ps
    port registers' mean arrival clk_core, shift FF  243.7 ps   243.7 ps   +0.0 ps
    port registers' mean arrival clk_reg, shift FF   231.3 ps   231.3 ps   +0.0 ps
    clock-pin slew                                   45.6 ps    45.6 ps
    port skew                                        20.4 ps    20.4 ps
    power, total                                     82.88 mW   82.88 mW   +0.00 mW
    power, macros                                    45.78 mW   45.78 mW   +0.00 mW
    power, registers                                 18.75 mW   18.75 mW   +0.00 mW
    power, clock tree and clock gates                6.54 mW    6.55 mW    +0.00 mW
    power, logic                                     11.80 mW   11.80 mW   +0.00 mW
    power, leakage, within the above                 1.49 mW    1.49 mW    -0.00 mW
    static drop VDD                                  0.905%     0.905%
    static drop VSS                                  0.756%     0.756%
    placed cells                                     76,958     76,958     0
    cell area, um2                                   12,111.3   12,111.3   0.0
    wire length, um                                  835,720    835,827    106
    vias                                             863,863    863,932    69
    router violations                                0          0          0
    DRC violations                                   0          0          0
    ===============================================  =========  =========  ====================================================================================================

The kit-update layout::

    ===============================================  =========  =========  =================================================================================================================
    figure                                           before     after      worst path or change
    ===============================================  =========  =========  =================================================================================================================
    setup, func SS                                   +18.6 ps   +18.6 ps   u_tap_array.gen_lane[2].u_lane.magnitude_i[3]$_DFF_P_/QN to u_tap_array.gen_lane[2].u_lane.qi_low_r[22]$_DFF_P_/D
    hold, func SS                                    +5.2 ps    +6.5 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, func TT                                   +174.9 ps  +174.9 ps  in_valid to u_ingest.ready$_SDFF_PP0_/D
    hold, func TT                                    +6.8 ps    +6.8 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, func FF                                   +250.3 ps  +250.3 ps  in_valid to u_ingest.ready$_SDFF_PP0_/D
    hold, func FF                                    +4.4 ps    +4.4 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, shift SS                                  +798.7 ps  +798.7 ps  rst_core_n to u_core_reset.capture$_DFF_P_/D
    hold, shift SS                                   +5.2 ps    +6.5 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, shift TT                                  +836.4 ps  +836.4 ps  rst_core_n to u_core_reset.capture$_DFF_P_/D
    hold, shift TT                                   +6.8 ps    +6.8 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    setup, shift FF                                  +853.4 ps  +853.4 ps  rst_core_n to u_core_reset.capture$_DFF_P_/D
    hold, shift FF                                   +4.4 ps    +4.4 ps    scan_in[5] to u_regen.gen_slot[2].u_slot.phase[4]$_DFF_P_/SI
    port registers' mean arrival clk_core, func SS   438.9 ps   438.9 ps   +0.0 ps
    port registers' mean arrival clk_reg, func SS    445.3 ps   445.3 ps   +0.0 ps
    port registers' mean arrival clk_core, func TT   318.4 ps   318.4 ps   +0.0 ps
    port registers' mean arrival clk_reg, func TT    309.6 ps   309.6 ps   +0.0 ps
    port registers' mean arrival clk_core, func FF   249.6 ps   249.6 ps   +0.0 ps
    port registers' mean arrival clk_reg, func FF    232.0 ps   232.0 ps   +0.0 ps
    port registers' mean arrival clk_core, shift SS  438.9 ps   438.9 ps   +0.0 ps
    port registers' mean arrival clk_reg, shift SS   445.3 ps   445.3 ps   +0.0 ps
    port registers' mean arrival clk_core, shift TT  318.4 ps   318.4 ps   +0.0 ps
    port registers' mean arrival clk_reg, shift TT   309.6 ps   309.6 ps   +0.0 ps
    port registers' mean arrival clk_core, shift FF  249.6 ps   249.6 ps   +0.0 ps
    port registers' mean arrival clk_reg, shift FF   232.0 ps   232.0 ps   +0.0 ps
    clock-pin slew                                   48.3 ps    48.3 ps
    port skew                                        20.7 ps    20.7 ps
    power, total                                     83.73 mW   83.73 mW   +0.00 mW
    power, macros                                    45.78 mW   45.78 mW   +0.00 mW
    power, registers                                 18.85 mW   18.85 mW   +0.00 mW
    power, clock tree and clock gates                6.68 mW    6.69 mW    +0.00 mW
    power, logic                                     12.41 mW   12.41 mW   +0.00 mW
    power, leakage, within the above                 1.48 mW    1.48 mW    -0.00 mW
    static drop VDD                                  0.908%     0.909%
    static drop VSS                                  0.759%     0.759%
    placed cells                                     79,096     79,096     0
    cell area, um2                                   12,305.1   12,305.1   0.0
    wire length, um                                  845,952    846,061    110
    vias                                             891,551    891,616    65
    router violations                                0          0          0
    DRC violations                                   0          0          0
    ===============================================  =========  =========  =================================================================================================================

The ECO moved no figure of the sign-off beyond its last digits.  The worst
hold at FF stays on ``scan_in[5]``, +1.7 and +4.4 ps, whose wires the patch
does not touch; the route did not take it below its release 1.2 value.  At
TT the block's own layout reads +4.9 ps where release 1.2 read +2.2 ps on
the same path, and the kit-update layout +6.5 ps at SS where it read +5.2;
the port budget's reference register is chosen anew on each run's
extraction.

The patch's cells
-----------------

``make eco-cells`` and ``eco-cells-eco`` time the cells that the patch
connects at each corner, on the sign-off's parasitics
(``flow/report_eco_cells.tcl``).  Skew is the new flop's arrival less the
mean arrival at the other 34 sinks of its leaf; slacks are the worst over the
patch's pins.

==========  =====================  =====================  =====================  =====================
corner      flop arrival, slew     leaf range, skew       worst setup            worst hold
==========  =====================  =====================  =====================  =====================
own, SS     475.0, 35.1 ps         474.3 to 475.1, +0.2   +231.4 ps              +113.7 ps
own, TT     342.2, 24.4 ps         341.5 to 342.3, +0.2   +439.3 ps              +72.9 ps
own, FF     265.8, 19.0 ps         265.1 to 266.0, +0.3   +553.1 ps              +47.9 ps
kit, SS     485.7, 36.0 ps         485.0 to 485.9, +0.2   +219.9 ps              +112.9 ps
kit, TT     349.4, 24.7 ps         348.7 to 349.5, +0.3   +431.6 ps              +72.5 ps
kit, FF     271.0, 19.5 ps         270.2 to 271.2, +0.3   +547.5 ps              +47.4 ps
==========  =====================  =====================  =====================  =====================

The worst setup runs from the register port's address flops through the
profile term's inverter and spare_51_or2_0 into the tap address registers,
and the worst hold is the register's own loop through spare_57_and2_0 and
spare_57_nor2_0.  No path through the patch comes near the design's worst.

Own checks
----------

Every own check passed on both layouts (``make own-checks`` and ``make
own-checks-eco``): the scan flush through the eight chains, which the spare
flop does not join; the four-state and random-start reset simulation of each
final netlist, whose passthrough case reads PROFILE before the first symbol;
the targets (utilization, SLVT, chains); the 85 crossing paths; the SRAM
clocks; the ECO cells above; the spare check with the patch; the metal-only
comparison and the mask list with their self-tests; and, on the kit-update
layout, the check that no banned cell is left.  ``make base-check`` passed
with its self-test.

Views
-----

``make views-base views views-eco views-compare`` wrote the views of
release 1.2 and of both 1.2.1 layouts and read each back at SS, TT and FF,
with the ``shift`` models at SS and FF.  The LEF abstract and the pin order
of both 1.2.1 layouts equal release 1.2's byte for byte.  The two SDC files
are equal as well.  The Liberty models differ in 0.9 to 3.9% of their values, by
at most 0.42 ps, except one table of the block's own slow model, whose
breakpoints the writer placed anew (at most 2.0 ps there).

DRC over the rerouted windows
-----------------------------

The sign-off's DRC cuts the die evenly into 20 x 27 windows of 9.5 x 9.9 um
and runs the kit's deck on 108 of them in each run; ``--seed N`` draws
others.  ``make rerouted-windows`` and ``rerouted-windows-eco``
(``scripts/rerouted_windows.py --split``) list the windows that hold wiring
of a net that the ECO changed: on the block's own layout 16, 11 of them
holding the changed wiring itself, and on the kit-update layout 31, 13 of
them the changed wiring itself.  All lie in channel 2 between groups 57
and 51, except six windows of the kit-update layout over column C, which
hold only wiring that the ECO left in place, of nets that it rerouted
elsewhere.

Each draw is ``signoff run CONFIG --only drc --seed N -j 2 --out FOLDER``,
about 31 minutes.  The whole sign-off's draw of release 1.2.1 drew the same
places of the wanted windows as release 1.2's draw with seed 0 on both
layouts, so a seed draws the same windows on a layout that changed only in
metal, and the seeds were chosen from release 1.2's thirteen draws (run
record 16) to cover the wanted windows.  ``scripts/drc_windows.py --split
--want FILE`` then counted the windows that the draws of release 1.2.1
drew.

==========  =====================  ==========  ======================  ====================
layout      draws                  windows     changed wiring drawn    all wanted drawn
==========  =====================  ==========  ======================  ====================
own         whole run, seeds 1,    194 of 540  11 of 11                16 of 16
            10
kit ECO     whole run, seeds 2,    213 of 540  13 of 13                30 of 31
            3, 6
==========  =====================  ==========  ======================  ====================

Every draw passed with no violation.  Every window that holds a rerouted
wire was drawn at least once on each layout (``--require-all`` passed on
the windows of the changed wiring).  One window of the kit-update layout,
column 10 and row 14 (x 95.1 to 104.6 um, y 138.0 to 147.9 um), over the
SRAMs of column C, holds only wiring that the ECO left in place, and was
drawn by none of these draws, nor by any of release 1.2's thirteen.
Seven further draws on the kit-update layout, seeds 13 to 19, which no
draw of release 1.2 had used, passed with no violation and did not draw it
either: eleven draws on that layout, 284 different windows of 540, all
clean, and 30 of the 31 wanted windows drawn.  Counting the thirteen draws
of release 1.2, whose seeds draw the same windows, all twenty seeds from 0
to 19 leave it out, so the draw seems to avoid windows that lie wholly over
a macro.  The window stays undrawn; it holds no changed wiring.

Review of release 1.2
---------------------

The hold of ``scan_in[5]``
~~~~~~~~~~~~~~~~~~~~~~~~~~

At FF, sign-off reads +1.7 ps on ``scan_in[5]`` into the first flop of
chain 5, and the flow's final report +5.0 ps.  Both time the same DEF with
the same SDC, corner, derates and uncertainty, and on the same parasitics
the two timers agree within 0.01 ps, so the 3.2 ps lie in the extraction.
The flow extracts with the layout tool's own extractor, the sign-off with
OpenROAD's, both from the kit's rules.  Term by term, on this path:

=====================================================  ===========
term                                                   on slack
=====================================================  ===========
the input buffer's output net: 14.9 fF in the flow's   +2.1 ps
extraction against 12.6 fF in sign-off's, which slows
the buffer on an early path
the capture clock, 2.7 ps earlier on the flow's        +0.6 ps
extraction, from small clock nets whose capacitance
differs by up to 16%
the register that the port budget takes as its         +0.5 ps
reference, chosen over both scenes in the flow and
over FF alone in sign-off
=====================================================  ===========

Resistance agrees within 1 to 2.5% on every net of the path.  The flow's
hold repair never saw the path near its 5 ps margin: placement estimates
read it at +9.8 ps, global-route estimates at +16.3 ps, and the repair runs
on those alone, with no repair after the extraction.  Over all 35,212 hold
endpoints the flow's extraction reads 0.8 ps more slack than sign-off's at
the median and 5.5 ps at the 99th percentile.  The final stage also reads
the functional SDC before any wires are loaded, so its port budget is
measured from a register picked on unwired timing (12.1 ps on this path in
``func`` mode against 5.0 ps with the SDC read after the parasitics).

A release that changes cells should therefore read the SDC after the
parasitics in the routing and final stages, and add a hold repair on the
routed, extracted design with a margin of at least 6 ps, which covers the
measured gap; about 19 endpoints read under 10 ps on this layout, so the
cost is small.  Release 1.2.1 changes no cell and took none of these
measures.  The analysis was run on release 1.2's database and sign-off
files, in separate sessions, and changed no project file.

The 1,024 cells of release 1.2's synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis of release 1.1 and of release 1.2, each from its own commit with
the flow's command, gives 62,445 and 63,469 cells (11 macros included):
1,024 more, 90.8 um2.  Both netlists have the same 16,021 flip-flops under
the same names, so nothing was merged or split.  The growth is in logic
(+881 cells) and inverters (+118).  Giving each cell to the registers that
its output reaches, the tap array takes +998, of which the four lanes +989
(lane 0 -168, lane 1 +553, lane 2 +102, lane 3 +502); the sequencer, whose
RTL changed, keeps its count.

The lane products are the design's critical path at synthesis (3 ps to spare
in release 1.1, 0 ps in 1.2).  Synthesis builds each product either from
rows of AND gates or from radix-4 digits, and its choice follows a planning
figure that every line of its choice report carries.  That figure was the
same in all 21 builds without tie cells in the ID read path and moved by
0.6% in all 21 with them.  With it, the eight 16 x 7 products of lanes 1
and 3 went from radix-4 digits to AND rows (+331 and +309 cells), and their
16 x 8 products grew by about 170 cells each.  The same RTL with the
revision as a plain constant gives release 1.1's netlist exactly, so the
revision cells, opaque to synthesis by design, caused the whole growth.

A small change can move synthesis that far.  The tool repeats itself byte
for byte: a renamed wire, a comment or another thread count leaves the
netlist unchanged.  Any change of logic draws the build anew: 1.1 with its
ID constant changed gave +1,239 cells at seed 0, and between 62,305 and
62,630 at seeds 1 to 7.  Release 1.2's growth is not such a draw: over
eight seeds its mean is 823 cells above 1.1's, and every 1.2 build is above
every 1.1 build.  With 1.2 as the base, revision 0x02 moves +94 at seed 0,
within the spread.  No measure tried holds the count: keeping units as
modules costs about 900 cells and scatters the seeds over up to 1,434 cells;
keeping the sequencer alone stops the planning figure from moving but costs
651 cells; best of four seeds, building like 1.1, and a fixed seed do not
undo a change of plan.  A release with a new base should therefore measure
the movement: synthesize the new commit twice and require the same netlist,
compare flip-flops by name and unit and cells by class, unit and lane with
the base release, record the planning figure and the product forms, and
build both commits at seeds 0 to 7, so that a gap inside the base's spread
reads as a draw and one that holds on every seed as a cause to name.
Release 1.2.1 builds no new base, and its layouts are release 1.2's.

Open points
-----------

- The new register is on no scan chain.  Its QN, unknown to a pattern,
  gates the profile address term, so about 50 to 80 stuck-at faults of the
  profile access start and the tap address registers' load go untested by
  scan (an estimate from the structure; no pattern generation was run).
- PROFILE reads of an entry that no symbol has written since power-up still
  return the macro's power-up contents once the first symbol has ended; the
  rule covers only the time before that symbol.
- The bench does not catch a register set one cycle late, and its access in
  the symbol-end cycle rests on a case tuned to the RTL's timing
  (verification runs, Release 1.2.1).
- The hold of ``scan_in[5]`` stays +1.7 ps at FF, and the flow's repair does
  not see it, for the reasons above.
- The sign-off's mutant draw did not pick the new register; the eight
  mutants of ``make profile-mutants`` stand in for it.
