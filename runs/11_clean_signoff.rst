Release run from a clean checkout
=================================

Commit a131d2c was cloned into an empty folder, its ``build/`` pointed at an
empty folder, and the whole sign-off was run once with the thread counts
pinned and the release bars on::

    make signoff THREADS=4 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--release

It rebuilt synthesis, the frozen layout to GDS, the ECO from that layout,
both sign-offs, the own checks of both layouts and the hand-off views of
both, and ended after 4,643 s of wall time with every step passed::

    make signoff: every step passed
    make signoff exit 0, wall 4643 s, end 2026-12-25T08:52:51Z

The rebuilt frozen DEF and synthesized netlist are byte for byte those of the
earlier whole run (SHA-256 97685027 and 139c1f2f), and so is the rebuilt ECO
DEF (ad16a2a2).  So the layout flow and the ECO repeat exactly at four
threads, and the record check found every main figure of both designs equal
to ``runs/signoff.csv``.

Verdicts
--------

::

    signoff run signoff/dibba_rsc.toml -j 8 --release
    SIGNOFF PASS dibba_rsc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    signoff run signoff/dibba_rsc_eco.toml -j 8 --release
    SIGNOFF PASS dibba_rsc_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both reports carry ``"release": true``.  The pending list was empty.

=============  ===================  ===================
check          frozen               ECO
=============  ===================  ===================
lock           2 of 2               1 of 1
design         14 of 14             14 of 14
bench          16 of 16             16 of 16
coverage       4 of 4               4 of 4
mutants        2 of 2               2 of 2
gatesim        24 of 24             24 of 24
size           2 of 2               2 of 2
equiv          6 of 6               6 of 6
rtl            7 of 7               7 of 7
structure      7 of 7               7 of 7
crossings      8 of 8               8 of 8
frozen         not applicable       9 of 9
placement      4 of 4               4 of 4
macros         7 of 7               7 of 7
grid           7 of 7               7 of 7
routing        6 of 6               6 of 6
power          4 of 4               4 of 4
ir             2 of 2               2 of 2
drc            3 of 3               3 of 3
lvs            7 of 7               7 of 7
corners        11 of 11             17 of 17
parasitics     3 of 3               3 of 3
slack          36 of 36             36 of 36
clocks         16 of 16             16 of 16
electrical     13 of 13             13 of 13
sdc            21 of 21             21 of 21
constrained    19 of 19             19 of 19
exceptions     3 of 3               3 of 3
goals          3 of 3               3 of 3
record         20 of 20             20 of 20
=============  ===================  ===================

Antenna is not applicable because the kit has no antenna rules, rebuilt
because no committed view is listed, levels because the block has no
hardened sub-block, and faults because the configuration plants none.  The
DRC deck ran on 108 of the die's 540 windows, and LVS traced the GDS's metal
to the cells' pins without device extraction, since the kit has no LVS deck.

Slack and drop
--------------

Lines of each report's slack and ir items::

    dibba_rsc      setup/func/SS : 0.031887 ns (at least 0), u_regen.gen_slot[0].u_slot.zc_phase[9]$_DFF_P_/QN to u_regen.gen_slot[0].u_slot.phase[23]$_DFF_P_/D
    dibba_rsc      hold/func/FF  : 0.005312 ns (at least 0), scan_in[4] to u_sequencer.key_known$_DFFE_PP_/SI
    dibba_rsc      hold/shift/FF : 0.005312 ns (at least 0), scan_in[4] to u_sequencer.key_known$_DFFE_PP_/SI
    dibba_rsc      drop/VDD : 1.3667 % (at most 2.5), 9.57 mV at u_symbol_buffer.u_bank1_ram3.u_macro (172.415, 217.248)
    dibba_rsc      drop/VSS : 1.189 % (at most 2.5), 8.32 mV at u_symbol_buffer.u_bank0_ram2.u_macro (21.701, 48.864)
    dibba_rsc_eco  setup/func/SS : 0.01877 ns (at least 0), u_regen.gen_slot[1].u_slot.zc_phase[8]$_DFF_P_/QN to u_regen.gen_slot[1].u_slot.phase[22]$_DFF_P_/D
    dibba_rsc_eco  hold/func/FF  : 0.007128 ns (at least 0), reg_wdata[11] to u_reg_port.write_data_input[11]$_DFF_P_/D
    dibba_rsc_eco  hold/shift/FF : 0.007128 ns (at least 0), reg_wdata[11] to u_reg_port.write_data_input[11]$_DFF_P_/D
    dibba_rsc_eco  drop/VDD : 1.3704 % (at most 2.5), 9.59 mV at u_symbol_buffer.u_bank1_ram3.u_macro (172.415, 217.248)
    dibba_rsc_eco  drop/VSS : 1.1919 % (at most 2.5), 8.34 mV at u_symbol_buffer.u_bank0_ram2.u_macro (21.701, 48.864)

The slack of every mode and corner is in run record 9 and equals these runs'.

Own checks
----------

=====================  =================================================  =================================================
check                  frozen                                             ECO
=====================  =================================================  =================================================
scan shift             8 chains of 2,002 to 2,004 flops flushed, passed   the same, passed
four-state reset       16 of 16 runs, passed                              16 of 16 runs, passed
SLVT share             6.5% (4,798 of 74,252 cells)                       6.1% (4,697 of 76,572 cells)
outline                190.105 x 266.147 um, 1.40000                      190.105 x 266.147 um, 1.40000
utilization            55.90%                                             55.90%
chains                 2,002 to 2,004, within 5%                          the same
pin sides              431 ports on their edges                           431 ports on their edges
routing layers         signals within M7, 81,888 nets                     signals within M7, 84,208 nets
crossing paths         85 of 85 in the report, 8 scan links apart         85 of 85, 8 scan links apart
ECO check              not applicable                                     no banned cell, outline, 6,387 fixed cells,
                                                                          433 pins and the grid unchanged
=====================  =================================================  =================================================

Views
-----

Both views folders were written and read back::

    SPEF: 81907 nets, 313 drivers without parasitics of which 313 drive no load, 0 in part
    check_views: netlist views in build/dibba_rsc/views read cleanly
    LEF: 431 signal pins, supplies POWER GROUND, size 190.105 x 266.147 um
    check_views: macro views in build/dibba_rsc/views read cleanly
    SPEF: 84227 nets, 313 drivers without parasitics of which 313 drive no load, 0 in part
    check_views: netlist views in build/dibba_rsc_eco/views read cleanly
    LEF: 431 signal pins, supplies POWER GROUND, size 190.105 x 266.147 um
    check_views: macro views in build/dibba_rsc_eco/views read cleanly

The two pin-order files are equal, and ``scripts/pin_order.py`` found the
ECO's final DEF to have the same 431 signal pins in the same order, layers
and places as the frozen one, and the same supply pins.
