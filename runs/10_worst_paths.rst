Worst paths of the final sign-off
=================================

The paths below are the worst of the sign-off's timing reports
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``) of the whole runs of the
frozen layout of commit d581b40 and of its ECO.  Slack is in ps, with the
30 ps setup and 8 ps hold uncertainty in.

Setup, func, SS
---------------

======  ===================================================  ==================================  ======
layout  start                                                end                                 slack
======  ===================================================  ==================================  ======
frozen  ``u_regen.gen_slot[0].u_slot.zc_phase[9]``           ``gen_slot[0].u_slot.phase[23]``    +31.9
frozen  ``u_regen.gen_slot[4].u_slot.zc_phase[8]``           ``gen_slot[4].u_slot.phase[22]``    +33.2
frozen  ``u_regen.gen_slot[5].u_slot.zc_phase[8]``           ``gen_slot[5].u_slot.phase[23]``    +33.4
ECO     ``u_regen.gen_slot[1].u_slot.zc_phase[8]``           ``gen_slot[1].u_slot.phase[22]``    +18.8
ECO     ``u_regen.gen_slot[1].u_slot.zc_phase[8]``           ``gen_slot[1].u_slot.phase[23]``    +20.0
ECO     ``u_regen.gen_slot[0].u_slot.active_table``          ``gen_slot[0].u_slot.phase[23]``    +21.3
======  ===================================================  ==================================  ======

All six end in a slot's sequence phase, the sum of the Zadoff-Chu phase and
the cyclic-shift phase, whose carry ripples through about twenty MAJ and
full-adder stages, nearly all SLVT already.  On the worst frozen path the
data takes 792 ps from the clock pin, and the launching register, behind
the recursion's clock gate and one more leaf buffer, is clocked 67 ps after
the capturing one.  The next best tries, in order, would be a leaf buffer on
the phase registers' gated clock to take back part of that skew (their own
fan-out, into the tap array's phase selection, has 657 ps to spare), and then a carry-select split of the 24-bit sum in the RTL, which
costs no cycle.  The fifth frozen path (+34.5 ps) and the fourth of the ECO
(+23.0 ps) are a tap lane's multiplier sums, the next group to bind.

Hold, FF
--------

The func and shift reports at FF list the same paths with the same slack,
because shift times the same cells with both clocks in phase and the worst
ends are not on paths between the clocks.

======  ==================================================  ==================================================  ======
layout  start                                               end                                                 slack
======  ==================================================  ==================================================  ======
frozen  ``scan_in[4]``, input port                          ``u_sequencer.key_known``, scan input               +5.3
frozen  ``u_regen.gen_slot[7].u_slot.slot_scale[10]``       ``gen_slot[0].u_slot.setup_scale[10]``, scan input   +6.4
frozen  ``reg_wdata[11]``, input port                       ``u_reg_port.write_data_input[11]``                 +6.7
ECO     ``reg_wdata[11]``, input port                       ``u_reg_port.write_data_input[11]``                 +7.1
ECO     ``reg_wdata[16]``, input port                       ``u_reg_port.write_data_input[16]``                 +8.6
ECO     ``reg_wdata[30]``, input port                       ``u_reg_port.write_data_input[30]``                 +8.6
======  ==================================================  ==================================================  ======

The port paths are bounded by the port budget, whose earliest input arrives
0 ps after the mean clock arrival at the port registers.  On the frozen
``scan_in[4]`` path the reference register is clocked at 225.6 ps and the
capturing flop, the first of chain 4, at 256.4 ps.  The path takes 46 ps
from the port, and it needs 41 ps: 31 ps of port skew, 8 ps of uncertainty
and 2 ps of hold time.  The register port's
inputs are the same case on the ``clk_reg`` tree.  The slot-to-slot path is
a scan link between neighbouring flops on two of the regenerator's gated
branches.  All of them are above the 5 ps to which the flow pads hold.
With more margin needed, the flow's hold margin would go from 5 to 8 ps at
FF, which would buffer the 15 ends now under 8 ps in func, and a hold buffer would go on
each ``reg_wdata`` and ``scan_in`` input, whose setup budgets (1,800 and
360 ps) leave room for it.  Hold at SS and TT is above 13 ps in both modes
on both layouts (run record 9).

Crossings between the two clocks
--------------------------------

The sign-off's configuration names ``clk_core`` and ``clk_reg`` related for
``shift``, while in ``func`` they are asynchronous.  The own check
``make crossing-paths`` lists every path that the timer finds in ``func``
between the two clocks on the final layout, with the scan controls free,
and looks up each pair of registers in the crossing report of the whole run
(``crossings/crossings.tsv``).  On the frozen layout it found 85 pairs, all
listed under a scheme, and 8 scan links from the lockup latches into scan
inputs, which ``func`` never selects::

    crossing paths: 85 pairs of registers between clk_reg and clk_core, 0 not in the crossing report,
        8 scan links apart
    clk_reg clk_core u_reg_port.request u_reg_port.u_request_sync.first_stage synchroniser/u_reg_port.request
    clk_reg clk_core u_reg_port.held_write_data[5] u_reg_port.access_write_data[5] qualified/u_reg_port.held_*
    clk_core clk_reg u_reg_port.acknowledge[0] u_reg_port.u_acknowledge_sync.first_stage[0] synchroniser/u_reg_port.acknowledge
    clk_core clk_reg u_reg_port.read_hold[9] u_reg_port.read_data[9] qualified/u_reg_port.read_hold
    clk_reg clk_core scan_lockup_7_1/Q u_symbol_buffer.gen_column[3].high_data[104]$_DFF_P_/SI scan link

The crossing report holds 87 rows in ``func``: these 85 and the two resets.
So no functional path between the clocks is missed, and the setting for
``shift`` hides none.  The check was seen to fail on a copy of the crossing
report without the row of ``held_write_data[5]``.
