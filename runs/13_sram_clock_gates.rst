Release 1.1: SRAM clock gates
=============================

Release 1.1 gates each SRAM's clock with its ``ce_in``, for the reason of run
record 12, and keeps release 1.0's outline, macro places and orientations,
pin order and places, and power grid.  This record gives the layout runs
that led to it, the reads of the SRAM clocks at every corner, and the whole
sign-off of both configurations against release 1.0.

Layout runs
-----------

Every run is the whole flow from synthesis at 4 threads.  Setup is at SS and
hold at FF, from the flow's own reports unless the sign-off is named.

===  ===================================  =====================================================================
run  change                               result
===  ===================================  =====================================================================
1    x2 clock gate in the wrapper, fed    the x2 gate drives the macro's 25 fF clock pin with 148.2 ps of slew
     from the tree in place of release    at SS, against 60 ps; 22 clock pins over the limit after the tree;
     1.0's branch buffer                  not carried on
2    x8 gate (``rsc_sram_clock_gate``),   the gate's own clock pin, fed over a long wire from the tree net,
     fed straight from the tree net       had 156.0 ps at SS; the tree stage, which now stops on slew at an
                                          SRAM clock pin or its gate's, stopped there
3    a BUFx4 beside each gate takes the   clean tree; final setup +16.7 ps, hold +4.5 ps; whole sign-off 27
     long wire, the gate and macro see    passed, electrical failed: the test enable's net reached 347 ps of
     short ones                           slew at 10 gate pins against 320 ps, since the moved gates stretch it
                                          and case analysis hides it from repair; power 83.71 mW; the die
                                          came out 189.950 x 265.930 um, smaller than release 1.0's
4    the tree stage repairs the test      the net's slew fell from 360 to 246 ps in the flow's estimate; the
     enable's net with the case           die still followed the netlist
     analysis lifted
5    release 1.0's die width and column   outline, macros, 433 pins and grid equal release 1.0's (section
     B held in the floorplan              Unchanged outline); final setup +8.5 ps, hold +4.6 ps in the flow;
                                          this is release 1.1
===  ===================================  =====================================================================

Runs 3 and 4 differ only from the tree stage on; run 4 was rebuilt in the
main build folder and came out byte-identical.  The floorplan derived the
die from the netlist's area, which fell by 30 um2 with the new synthesis, so
run 5 holds release 1.0's die width and the place of macro column B in the
flow's settings and only checks that the netlist fits (utilization 55.74%
against 55.90%).

Unchanged outline
-----------------

``make compare-release REFERENCE=DIR`` compares the layout of this build
with release 1.0's build folder DIR, made from commit a131d2c with ``make
views``.  Here DIR was the build of run 11's rebuild of release 1.0, whose
final DEF is the one that run 11 names (SHA-256 97685027).  It runs three
comparisons, each seen to fail on a bad input.

* ``scripts/check_eco.py`` without ``--banned`` reads both final DEFs and
  compares the die area and rows, every fixed cell (the 11 macros with their
  places and orientations, and the 6,376 tap cells), all 433 pins with their
  shapes, and the wiring of VDD and VSS with the vias that it uses.  It
  passed, and it failed on the layout of run 4, whose die differed.
* ``scripts/pin_order.py --compare`` found the same 431 signal pins in the
  same order, on the same layers and at the same places, and the same supply
  pins.
* ``cmp`` found the pin-order file (``dibba_rsc.pins.csv``) and the LEF
  abstract (``dibba_rsc.lef``) of the hand-off views byte for byte equal to
  release 1.0's.

Power
-----

The tables come from the whole sign-off of release 1.1's frozen layout, by
the same script and command as run record 12.

.. include:: 13_power_tables.rst

SRAM clocks at every corner
---------------------------

``make sram-clocks`` reads the final database at one corner a session, with
that corner's libraries, the block's own constraints and the sign-off's
extracted parasitics of the corner (``parasitics/SS.spef``, ``TT``, ``FF``),
and writes one line a macro: the slew at the macro's clock pin and at its
gate's clock pin, the macro's clock arrival less the mean arrival at the
registers that launch into it (skew in) and that capture from it (skew out),
the spread of those registers' arrivals, and the worst hold and setup
slack at its inputs, the setup slack behind its outputs, and the setup and
hold of its gate's enable.  It runs after the whole sign-off, as one of the
own checks.  The reports of the frozen layout are committed in
``runs/13_sram_clocks/``; the table gives the worst of the eleven macros,
in ps.

======  =====  =====  ============  ============  ========  ========  =========  ========
corner  slew   gate   skew in       skew out      hold in   setup in  setup out  gate su
======  =====  =====  ============  ============  ========  ========  =========  ========
SS      41.5   34.6   -98.7/-49.3   -75.3/-25.1   76.8      189.5     110.5      212.0
TT      26.9   24.0   -81.5/-38.6   -56.7/-19.5   37.2      355.0     310.0      441.0
FF      19.4   18.8   -70.9/-32.0   -46.2/-15.8   14.6      411.6     352.8      567.3
======  =====  =====  ============  ============  ========  ========  =========  ========

Every macro is clocked ahead of the registers around it, by 49 to 99 ps at
SS against the flow's aim of 70 ps, so its inputs have hold to spare and its
read data leaves early.  The worst hold at an SRAM input is 14.6 ps at FF,
on the profile macro's write data from ``u_window.profile_word[11]``, and
the worst setup of a gate's enable is 212.0 ps at SS, where the enable's
flop ``gen_column[2].enable[0]`` reaches ``u_bank1_ram0``'s gate through an
inverter and a buffer in 386 ps and the gate asks 126 ps of setup.  The slews at the macro pins and at the
gates' clock pins stay under 42 ps at SS, within the 60 ps limit that the
sign-off applies at TT.  These reads use the flow's timer, not the
sign-off's, with the same constraints and parasitics; the sign-off's own
slack, clock and electrical checks cover the same pins among all others.

The worst hold path at FF and the worst gate setup at SS, shortened from
``frozen_FF.rpt`` and ``frozen_SS.rpt``::

    Endpoint: u_window.u_profile_ram.u_macro (min, FF)
       220.2   clock at u_window.profile_word[11]$_DFF_P_/CLK
       276.0   data arrival at u_profile_ram.u_macro/wd_in[11]
       211.4   macro clock, after uncertainty and reconvergence pessimism
        50.0   library hold time
        14.6   slack (MET)

    Endpoint: u_symbol_buffer.u_bank1_ram0.u_gate.u_cell (clock gating check, max, SS)
       481.8   clock at u_symbol_buffer.gen_column[2].enable[0]$_DFF_P_/CLK
       867.8   data arrival at u_bank1_ram0.u_gate.u_cell/ENA
      1205.6   gate clock at the next edge, after uncertainty and pessimism
      -125.8   library setup time
       212.0   slack (MET)

Kit-update ECO
--------------

The ECO ran with the same script on the 1.1 layout.  Its first whole
sign-off failed one check: ``[frozen]`` ``clock_tree`` found the leaf buffer
``clkbuf_leaf_5__018846_`` one site (0.054 um) east of its frozen place.
Probes after each step of the script showed that hold repair had moved it,
while placing a hold buffer beside it, although the buffer's own master and
place were unchanged.  The script now sets the tree's buffers and inverters
dont_touch and locked while repair runs, and the ECO's check, its
``[frozen]`` table and the rest of its sign-off passed on the next run.  The
ECO check found no banned cell left, the outline, the 6,387 fixed cells, the
433 pins and the power grid unchanged.

Whole sign-off
--------------

Both configurations ran the whole sign-off with ``--record``: the frozen
design ended in SIGNOFF PASS with 28 checks passed, and the ECO in SIGNOFF
PASS with 29, each with the power goal of 90.0 mW met.  The figures against
release 1.0's runs of record 11 (slack in ps, power in mW):

==================================  ===============  ===============  ===============  ===============
figure                              1.0 frozen       1.1 frozen       1.0 ECO          1.1 ECO
==================================  ===============  ===============  ===============  ===============
power                               116.08           83.57            116.75           84.36
macros (view and 4 mW each)         78.18            45.78            78.18            45.78
registers                           18.83            18.73            18.91            18.81
clock tree and clock gates          7.56             7.43             7.69             7.57
logic, with repair buffers          11.51            11.62            11.97            12.19
leakage, within the above           1.49             1.49             1.49             1.48
setup func SS / TT / FF             +31.9 / +180.5   +10.9 / +170.0   +18.8 / +171.0   +11.6 / +163.4
                                    / +233.5         / +236.0         / +226.3         / +230.0
hold func SS / TT / FF              +21.6 / +13.8    +18.0 / +12.0    +23.2 / +15.4    +18.5 / +12.4
                                    / +5.3           / +3.8           / +7.1           / +6.7
setup shift SS / TT / FF            +807.1 / +841.7  +797.3 / +834.8  +805.2 / +840.4  +795.2 / +833.5
                                    / +857.8         / +852.5         / +856.7         / +851.4
hold shift SS / TT / FF             as func          as func          as func          as func
port skew at SS                     26.5             28.6             28.9             33.2
clock-pin slew at TT                42.6             43.6             43.5             47.3
cells synthesized                   62,746           62,434           62,746           62,434
cells placed                        74,252           74,944           76,572           77,018
SLVT share (own check)              6.5%             5.7%             6.1%             5.4%
starting utilization (own check)    55.90%           55.74%           55.90%           55.74%
drop VDD                            1.37%            0.92%            1.37%            0.92%
drop VSS                            1.19%            0.80%            1.19%            0.81%
RE-antenna cycles, bench            32.201           32.201           32.201           32.201
turnaround, goal                    344.99 us        344.99 us        344.99 us        344.99 us
lines, branches                     100%, 99.8%      100%, 99.8%      100%, 99.8%      100%, 99.8%
mutants, all and control            27/30, 20/20     26/30, 20/20     27/30, 20/20     26/30, 20/20
==================================  ===============  ===============  ===============  ===============

Power fell by 32.5 mW, 28%, on the frozen design and by 32.4 mW on the ECO,
nearly all of it the macros' clock charge; the registers, the tree and the
logic are within 0.3 mW of release 1.0.  The bench's cycle counts and the
turnaround are unchanged.  The mutant that release 1.1 adds to the
survivors is given in ``verification.rst``.

Setup at SS is 21 ps lower on the frozen design.  The worst path is now the
``in_valid`` port into ``u_ingest.error_pulse`` (+10.9 ps): the input is
timed against its budget from the mean clock arrival, and the path carries
four hold buffers that hold repair placed for the port's zero minimum delay.
The regenerator's phase sums, the worst paths of release 1.0, come next at
+27.0 ps, and the tap lanes' paths are not among the worst fifteen of the
report.  No path through an SRAM gate is among them: the gates' enables have
212 ps or more of setup at SS (section SRAM clocks at every corner).  Hold
at FF is 1.5 ps lower, on a scan link from lane 2's accumulator ring to lane
1's (+3.8 ps), which the flow pads to 5 ps on its own estimate.  Both stay
above their limits, and neither path touches the new gates, so these are
differences of the new placement and repair, not a cost of the gates.  The
port registers' spread about their mean clock arrival rose from 26.5 to 28.6
ps on the frozen design and from 28.9 to 33.2 ps on the ECO, against a limit
of 45.2 ps; the gates' buffers hang from tree nets as extra loads, as
release 1.0's branch buffers did, and the worst port register is in the
ingest, far from any macro.

Further DRC draws
-----------------

The DRC check of the sign-off runs the kit's deck on 108 of the die's 540
windows, drawn by the run's seed.  Besides the whole runs (seed 0), each
layout ran ``signoff run CONFIG --only drc --seed N -j 3 --out
build/signoff_seeds/LAYOUT_seedN`` for N = 1 to 4 (the ECO's seed 4 at -j 4),
each into a folder of its own.  ``scripts/drc_windows.py`` names each window
by the digest of its clip and counts the different windows over the five
runs of each layout.

======  ====================  ==================================  ====================
layout  runs                  windows                             result
======  ====================  ==================================  ====================
frozen  seeds 0, 1, 2, 3, 4   108 each, 217 different of 540      pass, 0 violations
ECO     seeds 0, 1, 2, 3, 4   108 each, 217 different of 540      pass, 0 violations
======  ====================  ==================================  ====================

The draws overlap far more than independent draws of a fifth would, so five
runs reach only 40% of the windows; the other 323 of each layout were not
checked.  Every run's markers lay only in the rules that stock blocks break
too, which the check does not judge.
