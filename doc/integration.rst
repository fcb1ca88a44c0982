Integration notes
=================

These notes are for the chip team that places eight ``dibba_rsc`` blocks on
the baseband die.  The block is one flat level of 190.105 x 266.147 um with
eleven fakeram7_256x256 SRAMs.  The ports, registers and transfer rules are
in the interface document, and the function and sizes in the specification.
The kit-update ECO keeps the outline, the macros, the pins and the power grid
of the frozen layout, so these notes hold for both, and the figures that
differ are given for each.

Hand-off views
--------------

``make views`` writes the views of release 1.2.1 from its final database
into ``build/dibba_rsc_1_2_1/views``, and ``make views-eco`` those of release
1.2.1 on the kit-update ECO into ``build/dibba_rsc_eco_1_2_1/views``.  ``make
views-base`` writes release 1.2's into ``build/dibba_rsc/views``, and ``make
views-compare`` fails unless the LEF abstract and the pin order of both
release 1.2.1 layouts equal release 1.2's byte for byte.  ``make signoff``
builds them all.  No view is
committed.  Each view is read back where it is written, and the target fails
when one does not read cleanly.

=========================  ==================================================================
view                       contents and how it is made
=========================  ==================================================================
``dibba_rsc.gds``          the merged layout that the sign-off judged, copied and compared
                           byte for byte
``dibba_rsc.lef``          the abstract from the final database, with the outline, 431 signal
                           pins on M4 to M7, VDD and VSS as pins on their M9 straps, and
                           every layer from M1 to M9 blocked over the outline outside the pins
``dibba_rsc_slow.lib``,    timing models of the ``func`` mode at SS, TT and FF, each written
``_typical.lib``,          in a session of its own with that corner's libraries alone, from
``_fast.lib``              the extracted parasitics and the propagated clock tree
``dibba_rsc_shift_slow``   timing models of the ``shift`` mode at SS and FF, for the chip's
``.lib``, ``_shift_fast``  scan timing, written in the same way from the ``shift`` SDC
``.lib``
``dibba_rsc.v``            the final netlist with the scan chains, fill, decap and tap cells
``dibba_rsc.spef``         parasitics of the final layout; the kit's extraction rules hold
                           one model, so one file serves the three corners
``dibba_rsc_func.sdc``,    self-contained constraints of the two modes, written from the
``dibba_rsc_shift.sdc``    timed session on the extracted layout
``dibba_rsc.pins.csv``     the pin order, one pin a row (section Pin order)
=========================  ==================================================================

The read-back links the netlist with the libraries of all three corners,
reads the SPEF against it and both SDC files, times a setup and a hold path
of each mode at each corner, and fails on any warning that it does not
expect or on a net that has loads and no parasitics.  A second session reads
the LEF and the three ``func`` Liberty files into a small top level that
instantiates the block as a macro, checks that the LEF's pins are those of
each Liberty file and that the supply pins are on M9, and times paths
through the inputs, outputs and resets of both clocks at each corner.  A
third session does the same with the two ``shift`` models, with both clocks
at 10 ns, and times every ``scan_in`` and ``scan_out`` port at SS and FF.
The read-back was seen to fail on a LEF without one pin, a Liberty file
without one pin, a SPEF without one net, an SDC that names a missing port, a
GDS that differs, and a ``shift`` model without one scan port, with a
renamed pin, or without the timing of one output.  A Liberty file that lacks
only the pin group of one bit of a bus is not found by the pin comparison,
since the bus still declares the bit; only a path check through that bit
finds it, and the ``func`` session has no such check for every bus bit.  The
session that writes the views reads the ``shift`` constraints once while
that mode has no scene of its own, which the layout tool warns about;
the ``shift`` SDC that it writes reads back cleanly at all three corners,
but whether that first reading changes any reference pin in it was not
followed further.

The hand-off SDC differs from the block's own constraints in these ways.

* The block's SDC resolves each port budget against the mean clock arrival
  with a helper of the sign-off command, which the chip team does not have.
  The hand-off SDC states each port delay as a number, with
  ``-reference_pin`` on the clock pin of the register nearest that mean.
  The ``shift`` file uses the same pins as ``func``.
* It sets ``set_propagated_clock`` on both clocks and states its units.
* Each ``set_driving_cell`` names the buffer without a library, so that each
  corner takes it from its own.
* The comments, and with them the reasons for the exceptions, are not
  written.  The reasons stand in the block's ``constraints/func.sdc``.

The timing models are written from the hand-off ``func`` SDC without its
driving cells, because the model would otherwise count the clock port's
driver into every arc.  The models leave out the exceptions between the two
clocks, which concern only crossings inside the block, and ``test_mode``,
``scan_en`` and the reserved ``desc_data[47:29]`` carry no arc.  The
``shift`` models are written in the same way from the ``shift`` SDC, in
which both clocks run at 10 ns from one tester clock, so that the chip can
time its scan chains into ``scan_in`` and out of ``scan_out`` at SS and FF.

Pins
----

The west edge carries the two sample streams on M4 and M6, because the front
end abuts there.  The north edge carries the clocks, the resets, the
descriptor stream and the register port on M5 and M7, between the middle of
macro column C and the middle of column D, where they enter channel 2.  The
south edge carries the test controls and the scan ports on M5 and M7.  The
east edge has no pins.  Within an edge the layers alternate from pin to pin,
the ports of each interface stand together in the order of the flow's pin
settings (``pin_edges`` in ``flow/settings.tcl``), and no pin lies within
5 um of a corner.  The final DEF is the reference for each pin's place.

Pin order
---------

The tables below are generated from the frozen layout's final DEF by
``scripts/pin_order.py``.  The same script writes the order as a CSV file,
one pin a row with its edge, order, port, direction, layer, centre in um and
interface::

    python3 scripts/pin_order.py build/dibba_rsc/final.def --csv pin_order.csv

The ECO's layout has the same pin order.  The comparison below checks the
names, edges, layers, order, centres and shapes of all signal pins and the
shapes of the supply pins.  It prints the first difference and exits with a
non-zero status if there is one::

    python3 scripts/pin_order.py build/dibba_rsc/final.def --compare build/dibba_rsc_eco/1_kit_eco.def

On the two final DEFs it reports the same 431 signal pins in the same order,
on the same layers and at the same places, and the same supply pins.

.. include:: pin_order.rst

Clocks and resets
-----------------

``clk_core`` runs at 1,105.92 MHz (904.224 ps) and ``clk_reg`` at 250 MHz,
and in function the two are asynchronous to each other.  In ``shift`` both
are driven from the tester at 10 ns in phase and timed together, so the top
level must bring both pins from that one clock.

The port budgets of the block count from the mean clock arrival at its port
registers, so the top-level tree must deliver each clock to the block's clock
pin with the latency that the block's timing view assumes, given below.

The table gives the mean arrival at the block's registers that the sign-off
reports, which the port budgets count from, and the shortest and longest
clock path inside the block that the timing models hold.  The shortest path
of ``clk_core`` leads to the SRAM clock pins, which the tree clocks early on
purpose.  All figures are in ps.

========  ======  ============  ===============  ============  ===============
clock     corner  frozen mean   frozen model     ECO mean      ECO model
========  ======  ============  ===============  ============  ===============
clk_core  SS      427.7         297.4 to 476.0   438.9         302.8 to 487.1
clk_core  TT      310.5         221.3 to 344.9   318.4         225.1 to 352.3
clk_core  FF      243.7         173.6 to 275.4   249.6         177.5 to 281.5
clk_reg   SS      443.8         405.7 to 465.3   445.3         407.1 to 466.9
clk_reg   TT      308.6         283.0 to 324.1   309.6         283.9 to 325.1
clk_reg   FF      231.3         212.7 to 243.7   232.0         213.3 to 244.4
========  ======  ============  ===============  ============  ===============

These figures are release 1.2's (run record 15, whole sign-off with
``--record``), and release 1.2.1's means equal them to 0.1 ps on both
layouts (run record 17).  The clock-tree stage holds each clock's mean latency at
release 1.1's, and the means lie within 7 ps of release 1.1's at every
corner, frozen and ECO: at SS 428.4 and 448.5 ps frozen, 442.1 and 452.1 ps
ECO, for ``clk_core`` and ``clk_reg``.  A chip top balanced to release 1.1
therefore needs no change.  Release 1.1's clock arrivals were 11.1 ps
(``clk_core``) and 20.4 ps (``clk_reg``) later at SS than release 1.0's
(417.3 and 428.1 ps).

The delays that the block allows outside its ports are those of the
requirements, section Targets.  Each input is timed from a BUFx2_ASAP7_75t_R
driver and each output into 5 fF, in both modes.

=====================  =========================================  ==========  ======================
interface              ports                                      clock       delay outside, ps
=====================  =========================================  ==========  ======================
ingest stream          ``in_*``                                   clk_core    0 to 360
egress stream          ``out_*``                                  clk_core    0 to 360
descriptor stream      ``desc_*``                                 clk_core    0 to 450
register port          ``reg_*``                                  clk_reg     0 to 1,800
scan                   ``scan_in``, ``scan_out``                  clk_core    0 to 360
=====================  =========================================  ==========  ======================

Each reset is active low, and both of its edges are synchronized inside the
block.  At power-up both resets must be asserted, and ``rst_reg_n``, with
``clk_reg`` running, no later than ``rst_core_n``.  After that, each reset
may be asserted and released at any time.  The block bounds the wire from
each reset pin to the first stage of its synchronizer at one ``clk_core``
period, so the top level has no timing to meet on the resets beyond their
minimum lengths.  The clocks must run while a reset is
asserted, because the functional flops have a synchronous reset and the
minimum lengths below count edges of the reset's own clock.

============  ==========  ==============  ===========================
reset         clock       minimum length  at the functional clock
============  ==========  ==============  ===========================
rst_core_n    clk_core    40 cycles       36.2 ns
rst_reg_n     clk_reg     8 cycles        32 ns
============  ==========  ==============  ===========================

The core reset is the longer one because the core must not leave reset
while the register side's request flop, which the register reset clears only
after its own synchronizer, can still reach it.  This matters when both
resets start together, as at power-up.  The request flop and the address,
data and write bit that it holds take their first value only from the
register reset or a request.  A register reset that clears them only after
the core has left reset can therefore let the core perform an access that no
host asked for, with power-up data, and raise ``reg_ack`` with ``reg_req``
low.  What a reset of one domain does and when the ports close and open
again are given in the interface document, section Resets.

Power
-----

The block's supplies are VDD and VSS.  Its mesh on M8 and M9 covers the
whole block, and its supply pins are the M9 straps, which the chip's bumps
feed.

=====  ==========  ==========  ==========  ==================================================
layer  direction   width, um   pitch, um   use
=====  ==========  ==========  ==========  ==================================================
M1/M2  horizontal  0.018       rows        rails of the standard-cell rows
M5     vertical    0.12        2.16        straps over the channels and over each macro's M4
                                           supply pins
M6     horizontal  0.288       4.8         straps across the channels
M7     vertical    0.544       8.0         straps that carry the via stacks from M6 to M8
M8     horizontal  1.6         8.0         mesh, 33 straps a net from x 2.2 to 187.9 um
M9     vertical    1.6         8.0         mesh and block pins, 23 VDD and 24 VSS straps
                                           from y 1.07 to 265.15 um
=====  ==========  ==========  ==========  ==================================================

The pitch is that of one net's straps.  On M8 and M9 the VDD and VSS straps
alternate 4 um apart, with VDD on M9 at x = 7.026 + 8 i um and VSS at
x = 3.026 + 8 i um.

Feed points
~~~~~~~~~~~

The IR analysis assumed bumps on a 50 um pitch for each rail, with a 16 um
pad on M9.  The two rails are offset by half a pitch in both directions, and
the bumps nearest the block's centre stand 12.5 um from it in x and in y, VDD
to the south-west and VSS to the north-east.  A bump whose pad would not lie
wholly on the block is left out.  Each bump feeds the two M9 straps of
its rail under its pad at three points spread along them, so each rail has 15
bumps and 90 feed points.  ``scripts/power_sources.py`` derives the points
from the DEF into ``signoff/dibba_rsc.power.toml``, and the analysis took each
point as an ideal supply.  It gives the same points for the frozen and the
ECO layout.

====  ======================  =========================================
rail  bump centres x, um      bump centres y, um
====  ======================  =========================================
VDD   32.55, 82.55, 132.55    20.57, 70.57, 120.57, 170.57, 220.57
VSS   57.55, 107.55, 157.55   45.57, 95.57, 145.57, 195.57, 245.57
====  ======================  =========================================

The bump pattern of the die must feed the block at these points or at more
of them.  With fewer, or with a top-level grid between the bumps and the
block, the drop below no longer holds.  No VDD bump lies east of x 132.55,
and the worst VDD drop is in column D, which the mesh feeds from the west.

M8 and M9 above the block
~~~~~~~~~~~~~~~~~~~~~~~~~

M8 and M9 carry the block's mesh over its whole area, as the requirements
set (section Targets).  No top-level signal may use M8 or M9 above the block.
A top-level supply wire may use them only on the block's M9 straps of its
own net, which are the block's pins.  The M8 straps are not pins, so the
block's abstract must show M8 as blocked over the whole block, and M9 as
blocked outside its pins.

Static drop
~~~~~~~~~~~

The IR analysis ran at the typical corner (0.7 V) with the power of the
sign-off's workload.  The limit is 2.5% of the supply on each rail, given by
the requirements (section Targets) for the block and the levels above it
together, because their drops add.  The block's own drop leaves 1.59 points
of the limit on VDD and 1.74 on VSS (ECO), so the levels above must add no more
than that on the block's rails, or the chip must share the limit out between
the levels in another way.

=========  ==========  ====================================  ==============================================
layout     power, mW   VDD drop                              VSS drop
=========  ==========  ====================================  ==============================================
frozen     82.88       0.91% (6.34 mV) in ``u_bank1_ram3``   0.76% (5.29 mV) in ``u_bank0_ram2``
ECO        83.73       0.91% (6.36 mV) in ``u_bank1_ram3``   0.76% (5.32 mV) in ``u_bank0_ram2``
=========  ==========  ====================================  ==============================================

These are the figures of release 1.2 (run record 15).  Release 1.2.1 gives
82.88 and 83.73 mW and the same drops to 0.001 point (run record 17).
Release 1.1 dropped
0.92% on VDD and 0.80% on VSS at 83.57 mW, and release 1.0, whose SRAMs were
clocked on every edge, 1.37% and 1.19% at 116.08 mW.  The spare groups draw
leakage only, 0.2 uW in all.

The figures are estimates, because the SRAMs' power rests on their
typical-only view and on the figure of the requirements, as the next section
sets out.

SRAM power figures
------------------

The eleven macros are single-port 256 x 256-bit SRAMs.  The symbol buffer
holds one symbol in each of its two banks, in five macros a bank, and the
profile macro holds the taps of windowing.  A column's ``we_in`` is shared by
its macros, and a macro writes only in a cycle where its own ``ce_in`` is high
too.

==================================  ======  =============================================
instance                            column  contents
==================================  ======  =============================================
``u_symbol_buffer/u_bank0_ram0``    A       bank 0, words 0 to 255 of a symbol
``u_symbol_buffer/u_bank0_ram1``    A       bank 0, words 256 to 511
``u_symbol_buffer/u_bank0_ram2``    A       bank 0, words 512 to 767
``u_symbol_buffer/u_bank0_ram3``    B       bank 0, words 768 to 1,023
``u_symbol_buffer/u_bank0_ram4``    B       bank 0, words 1,024 to 1,199
``u_symbol_buffer/u_bank1_ram0``    C       bank 1, words 0 to 255
``u_symbol_buffer/u_bank1_ram1``    C       bank 1, words 256 to 511
``u_symbol_buffer/u_bank1_ram2``    C       bank 1, words 512 to 767
``u_symbol_buffer/u_bank1_ram3``    D       bank 1, words 768 to 1,023
``u_symbol_buffer/u_bank1_ram4``    D       bank 1, words 1,024 to 1,199
``u_window/u_profile_ram``          D       two sets of 16 entries x 8 antennas, a word a
                                            user and antenna
==================================  ======  =============================================

Accesses
~~~~~~~~

A symbol writes each of its 1,200 words once into its bank, and reads every
RE once in each of its two passes on each antenna, which is 19,200 reads.
Macros 0 to 3 of a bank therefore take 256 writes and 4,096 reads a symbol,
and macro 4 takes 176 writes and 2,816 reads.  The profile macro takes one
write for each active user on each antenna, which is 64 for a symbol of 8
users, and one read for each PROFILE register read.

The sustained rates below are those of the specification's throughput limit,
derived from the RTL and the specification, section Throughput and
turnaround.  It is three reference symbols of 8 users at the full window in
each subframe of 1,105,920 cycles, with the symbols alternating between the
banks, so each bank takes 1.5 symbols a subframe.  Register reads of the
profile are left out.  The workload rates are those of the sign-off's power
run, the testbench's workload of two symbols in 339,664 ``clk_core`` cycles,
one in each bank (a DMRS symbol of eight 100-PRB users and an SRS symbol of
one user, with four PROFILE reads).  They are the cycles with ``ce_in`` high
in the activity that the power analysis used, split into reads and writes as
above, and they agree exactly with the counts that the RTL gives.  Both banks
show the same counts, because every pass reads all 1,200 REs of its antenna
whatever the users.

==================================  ===========  ===========  ===========  ===========
instance                            sustained    sustained    workload     workload
                                    reads a      writes a     reads a      writes a
                                    cycle        cycle        cycle        cycle
==================================  ===========  ===========  ===========  ===========
``u_bank0_ram0``                    0.00556      0.000347     0.01206      0.000754
``u_bank0_ram1``                    0.00556      0.000347     0.01206      0.000754
``u_bank0_ram2``                    0.00556      0.000347     0.01206      0.000754
``u_bank0_ram3``                    0.00556      0.000347     0.01206      0.000754
``u_bank0_ram4``                    0.00382      0.000239     0.00829      0.000518
``u_bank1_ram0``                    0.00556      0.000347     0.01206      0.000754
``u_bank1_ram1``                    0.00556      0.000347     0.01206      0.000754
``u_bank1_ram2``                    0.00556      0.000347     0.01206      0.000754
``u_bank1_ram3``                    0.00556      0.000347     0.01206      0.000754
``u_bank1_ram4``                    0.00382      0.000239     0.00829      0.000518
``u_profile_ram``                   0            0.000174     0.0000118    0.000212
==================================  ===========  ===========  ===========  ===========

While a macro's part of a symbol is in use, the rates are higher than these
averages.  At one beat a cycle the ingest writes a word every second cycle,
and a pass reads one RE every 16 cycles over occupied subcarriers at
LANES = 4.  Over subcarriers that pass through, the estimation pass reads one
RE a cycle and the reconstruction pass 16 REs in 17 cycles.

Power by macro
~~~~~~~~~~~~~~

From release 1.1 each macro's clock passes a clock gate enabled by its
``ce_in``, so the macro sees a clock edge only in a cycle that reads or
writes it (and in every cycle of ``shift``).  The power and IR analyses
count each macro at the requirements' 4 mW (section Targets), which the
sign-off configuration adds to each instance (``[power] macro_mw`` in
``signoff/dibba_rsc.limits.toml``), and at what the macro's Liberty view
gives: 1.345 pJ at each clock transition and 0.129 mW of leakage.  Ungated,
as in release 1.0, the view gave 3.1 mW a macro whether it was accessed or
not.  Gated, it gives the leakage and the charge of the edges that the
accesses need.  The view is characterized at the typical corner only and
does not depend on reads or writes, so it cannot replace the figure of the
requirements, and the sign-off counts both.  The block's power is the figure
``power_mw`` of each layout's whole sign-off run of release 1.2 (run record
15).  Every figure in this table is an estimate.

The access rate is the share of the workload's cycles with ``ce_in`` high,
from the activity that the power analysis used; the rates are those of the
table above (reads and writes together).

==================  ===========  ==========  ==========  ===========  ============  ============
instance            access rate  Liberty,    added, mW   used in IR,  share of      share of
                    in the       mW                      mW           frozen power  ECO power
                    workload
==================  ===========  ==========  ==========  ===========  ============  ============
``u_bank0_ram0``    1.28%        0.168       4.0         4.168        5.03%         4.98%
``u_bank0_ram1``    1.28%        0.168       4.0         4.168        5.03%         4.98%
``u_bank0_ram2``    1.28%        0.168       4.0         4.168        5.03%         4.98%
``u_bank0_ram3``    1.28%        0.168       4.0         4.168        5.03%         4.98%
``u_bank0_ram4``    0.88%        0.156       4.0         4.156        5.01%         4.96%
``u_bank1_ram0``    1.28%        0.167       4.0         4.167        5.03%         4.98%
``u_bank1_ram1``    1.28%        0.168       4.0         4.168        5.03%         4.98%
``u_bank1_ram2``    1.28%        0.167       4.0         4.167        5.03%         4.98%
``u_bank1_ram3``    1.28%        0.167       4.0         4.167        5.03%         4.98%
``u_bank1_ram4``    0.88%        0.155       4.0         4.155        5.01%         4.96%
``u_profile_ram``   0.02%        0.130       4.0         4.130        4.98%         4.93%
all eleven                       1.78        44.0        45.78        55.24%        54.68%
==================  ===========  ==========  ==========  ===========  ============  ============

The frozen layout's power is 82.88 mW and the ECO's 83.73 mW, against
83.57 and 84.36 mW in release 1.1, 116.08 and 116.75 mW in release 1.0, and
the goal of 90.0 mW.  The view's
part of the eleven macros fell from 34.18 to 1.78 mW, of which 1.42 mW is
leakage.  The eleven gates take 0.009 mW and their BUFx4 buffers 0.058 mW,
where release 1.0's eleven BUFx8 branch buffers took 0.194 mW.  In a
resistive grid fed from fixed points each node's drop grows with every load
current, so the drop at the requirements' 4 mW a macro alone is no larger
than the drop given above.

ECO provisions
--------------

From release 1.2 the block takes a fix that changes the metal layers alone
(specification, ECO provisions).  The spare groups, the revision cells and
the stage that makes such a fix are in every later layout of the block.

Spare groups
~~~~~~~~~~~~

Sixty groups stand over the logic: 11 in the west port strip, 18 in channel
1, 9 in the middle region in column B's empty slot, and 22 in channel 2 and
along the north edge.  Each holds the 25 spare cells below and one
TIELOx1_ASAP7_75t_R, ``spare_NN_tie``, whose net ``spare_NN_tie_net`` ties
every spare input of the group, the flops' CLK, D, SE and SI included.  The
spares' outputs are open.  The instances are named ``spare_NN_KIND_K``.

=====================  =====  =========  ========================================
cell                   kind   per group  typical use in a fix
=====================  =====  =========  ========================================
SDFHx1_ASAP7_75t_R     sdfh   3          a new register bit
INVx1_ASAP7_75t_R      inv    4          an inverted condition, Q from QN
NAND2x1_ASAP7_75t_R    nand2  3          an added condition, a synchronous reset
NOR2x1_ASAP7_75t_R     nor2   3          an added condition, a synchronous reset
AND2x2_ASAP7_75t_R     and2   2          a gate on read data
OR2x2_ASAP7_75t_R      or2    2          an added term
AO21x1_ASAP7_75t_R     ao21   2          an added term with its condition
AO22x1_ASAP7_75t_R     ao22   2          a mux select, a register enable
XOR2x2_ASAP7_75t_R     xor2   1          an inverted or compared bit
BUFx2_ASAP7_75t_R      buf    2          a hold delay, a repeater
TIEHIx1_ASAP7_75t_R    tiehi  1          a constant 1
=====================  =====  =========  ========================================

The spares take 178.5 um2, 1.50% of the other standard cells' area, and every
standard cell stands within 17.8 um of a group's center (the spare check on
the final layout).  The groups, the tie cells and the tie nets are held
against repair, and the spare flops are on no scan chain and no clock net.

Revision cells
~~~~~~~~~~~~~~

Bits 7:0 of the ID register come from the pairs
``u_sequencer.u_revision.rev_bit[i].u_high`` (TIEHIx1_ASAP7_75t_R) and
``.u_low`` (TIELOx1_ASAP7_75t_R), i = 0 to 7, which stand side by side.  In
release 1.2 bit 0 is wired to its ``u_high`` and bits 1 to 7 to their
``u_low``, which gives 0x01.  In release 1.2.1 bit 1 is wired to its
``u_high`` and the others to their ``u_low``, which gives 0x02.  In release
2.0.1 of the 1,228.8 MHz grade bits 1 and 4 are wired to their ``u_high``,
which gives 0x12.  A revision change moves a bit's load pins to the other
cell's output, on metal alone.

Requesting a metal-only ECO
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request gives the change as RTL against the release.  The block team then
writes two files in a folder of ``eco/``: ``rtl.patch``, the change as a patch
of the RTL, and ``patch.txt``, the connections that make it on the routed
database of the release.  ``patch.txt`` holds one command a line:

===================================  ==================================================
line                                 effect
===================================  ==================================================
``revision VALUE``                   wires each revision bit to the cell of its value
``net NAME``                         a new net
``connect INSTANCE PIN NET``         moves the pin onto the net; ``@INSTANCE/PIN``
                                     names the net on that pin
``disconnect INSTANCE PIN``          leaves the pin open
===================================  ==================================================

``make metal-eco`` applies the connections of ``RELEASE_ECO`` (the Makefile's
folder, ``eco/release_1_2_1``) to the block's own release database, and
``make metal-eco-eco`` to the kit-update ECO's.  ``make fast-metal-eco``
applies ``eco/release_2_0_1`` to release 2.0's database of the 1,228.8 MHz
grade.  Each reroutes the nets whose
pins changed on the signal layers and writes the DEF, the netlist and the
GDS.  ``make metal-check`` compares the layout with its base: every cell,
filler, tap and decap, the pins, the outline and the grid must be unchanged,
and the report lists the nets rerouted and the shapes removed and added on
each layer.  ``make mask-list`` compares the two GDS files layer by layer and
fails unless only metal and via layers differ.  ``make signoff-release`` and
``make signoff-eco`` sign the ECO'd layouts off, with ``[frozen]`` keeping
the base layers, pins, pin order and outline of each one's base, and
equivalence against the netlist synthesized from ``rtl/``.  The abstract and
the pin order do not change.

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 is a metal-only ECO on release 1.2 (specification, ECO
provisions, Release 1.2.1).  For the chip it changes three things.

The masks.  The base layers of release 1.2 are reused, and only the masks
that ``make mask-list`` names are made again, the twelve from V1 to M7
(V1, M2, V2, M3, V3, M4, V4, M5, V5, M6, V6 and M7), for either layout
(run record 17).  The wells, fins, gates, active, selects, local
interconnect, threshold layers, M1, V0, M8 and M9 are equal.

The timing views.  The LEF abstract and the pin order equal release 1.2's
byte for byte, so the chip top keeps its abstract, its floorplan and its
pin-to-pin routing.  The netlist, the SPEF, the two SDC files and the five
Liberty models are written again from the ECO'd layouts, since six spare
cells now carry logic and 18 to 21 nets were rerouted; the top reads them in
place of release 1.2's.  The change reaches no port path: the new cells sit
between the register port's address flops and the sequencer's read
registers, inside the block.  The two SDC files are equal to release
1.2's, and the Liberty models differ in 0.9 to 3.9% of their values, by at
most 0.42 ps, and by at most 2.0 ps in one table of the block's own slow
model whose breakpoints moved.  The clock arrivals at the port registers
are release 1.2's to 0.1 ps at every corner, so the top's clock balance
holds.

What firmware sees.  The ID register reads 0x52534302.  A PROFILE read
returns 0 until the first symbol after the last core reset has ended, and
does not wait on windowing while it returns 0.  Afterwards PROFILE reads
return the taps as in release 1.2.  A driver that serves both releases
tells them apart by the revision in ID.

The 1,228.8 MHz grade
---------------------

The block also ships as a second speed grade, with ``clk_core`` at
1,228.8 MHz (specification, Speed grade 1,228.8 MHz).  It has the RTL and
the function of release 1.2.1 and is a new base on the released kit.  The
chip top takes either grade in one place: the outline, the macro places,
the tap cells, the pins, the pin order and the whole power grid equal
release 1.0's (``make fast-compare-release``), and the LEF abstract and
the pin order equal release 1.2's byte for byte (``make
fast-views-grade-compare``).  The top keeps its abstract, its floorplan,
its pin-to-pin routing and its bumps for either grade.  What it sees
differently is below; the figures are those of the grade's whole
sign-off (run record 21).

The clock.  ``clk_core`` runs at 813.802 ps, and ``clk_reg`` at 4 ns as
before.  In ``shift`` both still run at 10 ns from one tester clock, and
the resets keep their minimum lengths in cycles (40 ``clk_core`` cycles
are 32.6 ns).  The clock-tree stage holds the mean latency at release
1.1's as in the other grade, so the means lie close to release 1.2.1's.

========  ======  =========================  ======================
clock     corner  grade, mean arrival (ps)   release 1.2.1, own/ECO
========  ======  =========================  ======================
clk_core  SS      447.8                      427.7 / 438.9
clk_core  TT      329.1                      310.5 / 318.4
clk_core  FF      259.7                      243.7 / 249.6
clk_reg   SS      460.0                      443.8 / 445.3
clk_reg   TT      319.7                      308.6 / 309.6
clk_reg   FF      239.5                      231.3 / 232.0
========  ======  =========================  ======================

The timing views and port timing.  The port budgets outside the block keep
their absolute values (0 to 360, 450 and 1,800 ps), so the neighbours'
side of each path is unchanged and the block's own share of each
``clk_core`` port path is 90.4 ps shorter.  The netlist, the SPEF, both SDC
files and the five Liberty models are the grade's own, written from its
layout (``make fast-views-base``); the top reads them in place of release
1.2.1's, and a top that serves both grades times each with its own views.
The grade's hand-off SDC files differ from release 1.2.1's in the period,
in the one-period bounds of the crossings and resets, which are 813.802
ps, and in the register that each port budget counts from, which is the
grade's own mean-arrival register.  The top's own paths into the block's ports must meet the same
budgets at the faster clock.  The paths through the SRAMs rest on the
macro's typical-only view with a 10% derate, and keep about 14 ps against
a macro that slows from TT to SS as the kit's flops do (specification,
Speed grade 1,228.8 MHz), where the 1,105.92 MHz grade keeps about 78 ps;
a slow-corner view of the macro should replace that estimate before the
grade is taped out.

Power.  The grade draws 94.08 mW on the workload at TT (macros 51.32,
clock 7.80, leakage 1.52), against 82.88 and 83.73 mW for release 1.2.1,
under its goal of 100 mW; the energy for each RE stays nearly the same.
The static drop is 1.03% on VDD and 0.86% on VSS at the same feed points.

The masks.  The grade is a new base, so every mask is its own: wells,
fins, gates, selects, threshold layers and all metal and via layers
differ from release 1.2.1's.  Only the outline, the pins, the macros, the
taps and the supply wiring are the same.

What firmware sees.  The registers, the PROFILE rule and the throughput in
cycles are the same in both grades.  The turnaround in time follows the
clock: 251.6 us for the bench's symbol, against 279.5 us at 1,105.92 MHz.
In release 2.0 the ID register reads 0x52534302 in both grades, so the ID
does not tell them apart.  Release 2.0.1 of the grade reads 0x52534312
(below).

Release 2.0.1 of the grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0.1 is a metal-only ECO on release 2.0's layout of the 1,228.8
MHz grade (specification, Release 2.0.1).  The 1,105.92 MHz grade ships
as release 1.2.1 unchanged.

How software tells the grades apart.  ID bits 31:8 read 0x525343, bits 7:4
the speed grade (0 for 1,105.92 MHz, 1 for 1,228.8 MHz) and bits 3:0 the
metal revision (2).  A driver reads bits 7:4 for the grade and bits 3:0 for
the revision, and applies the PROFILE rule where bits 3:0 are 2 or more.
A part of release 2.0's 1,228.8 MHz grade still reads 0x52534302 and can't
be told from the 1,105.92 MHz grade by its ID, so a chip that ships it
takes the grade from its own configuration.

The masks.  The base layers of release 2.0's layout are reused, and only
the masks that ``make fast-mask-list`` names are made again: V1, M2, V2 and
M3, where the two nets of revision bit 4 were routed again in one window
at about (145, 147) um (run record 24).  Every other layer, M1, V0, M4 to
M9 and every base layer among them, is equal.

The timing views.  The LEF abstract and the pin order equal release 1.2's
byte for byte (``make fast-views-grade-compare``), as release 2.0's did.
The views written from the ECO'd layout (``make fast-views``) give both
SDC files and all five Liberty models byte for byte equal to release
2.0's, since the change reaches no port path.  The netlist differs in the
two pins B2 and B3 of ``_098122_`` and the SPEF in the two rerouted nets,
and the top reads these with the new GDS in place of release 2.0's.

The timing.  Every setup and hold slack of the sign-off, at SS, TT and FF
in both modes, equals release 2.0's to the picosecond, as do the clock
slew, the port skew, the power and the drop (run record 24).  The arc from
the ID's read select through B1 of ``_098122_`` is timed from this release
on, with +258.8 ps of setup at SS and +122.9 ps of hold at FF.

Not checked
-----------

- The SRAMs' power rests on the figure of the requirements and on the flat
  clock energy of the typical-only view.  No view gives their power by read,
  write or corner.
- Power is that of the typical corner, from an activity run without cell
  delays, so glitches are left out.  The workload keeps the tap array busy
  nearly all the time, more than the sustained schedule does, so the
  standard cells' power is somewhat pessimistic.
- The drop is static, with ideal supplies at the assumed feed points.  The
  bumps, the package and the top-level grid are not in it, and no dynamic
  drop was analysed.
- Current density in the mesh, the via stacks and at the feed points was not
  checked.
- Timing through the SRAMs is an estimate, because their timing view is
  typical only and carries a 10% derate in both modes.
- The skew between the two clock pins that ``shift`` can take was not
  analysed, since the block times its scan paths between the domains with
  both clocks in phase at its pins.
- The abstract's pins are compared with the Liberty files' pins, not shape
  by shape with the final DEF, and the macro read-back times a few paths at
  each corner, not every pin.
- The hand-off SDC files are read back at the slow corner only.
- The layout rule check ran on part of the die's windows, and the SRAMs are
  black boxes in it and in the layout-versus-schematic check, which traces
  the metal to the cells' pins and extracts no devices.
