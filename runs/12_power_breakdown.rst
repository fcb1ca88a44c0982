Where the power of release 1.0 goes
===================================

This record is the reason for the RTL change of release 1.1.  It reads the
whole sign-off of the release 1.0 layout (the frozen design of commit
a131d2c, whose final DEF, SHA-256 97685027, is the one that run 11 rebuilt),
on the bench's sustained workload of 307.06 us at the signed-off period.
The tables below come from that run's ``power/instances.tsv``, its power
figures and its pin activity, and from the final netlist of the same layout,
by ``scripts/power_breakdown.py``::

    python3 scripts/power_breakdown.py --instances SIGNOFF/power/instances.tsv \
        --report SIGNOFF/report.json --activity SIGNOFF/activity/activity.tcl \
        --netlist build/dibba_rsc/9_final.v --macro-mw 4.0 --period-ns 0.9042

where SIGNOFF is that run's folder.  The same script reads the 1.1 layout
in run record 13.

.. include:: 12_power_tables.rst

How the tables are made
-----------------------

The kinds are the sign-off's: macro is the SRAMs' own view with the
requirements' 4 mW a macro added, register the flops and lockup latches,
clock the tree's buffers and the clock gates, and logic every other cell,
the repair and hold buffers included.  The totals of the kinds equal the
sign-off's macro, sequential, clock and combinational figures.  Synthesis is
flat, so the tree and the logic have no unit in their names.  Each such cell
is given to the units of the registers, macros and output ports that it
reaches, walking forward through logic and buffers, and shared by the number
of endpoints in each.  A clock buffer therefore goes to the units of the
registers that it clocks, and the logic of a unit's input cone to that unit.

Findings
--------

* The macros take 78.18 mW, two thirds of the total.  44.0 mW of it is the
  requirements' fixed 4 mW a macro, which no design change removes.  The
  other 34.18 mW is the macros' view: 2.976 mW a macro of internal power,
  which is 1.345 pJ at each of the two clock transitions of every cycle,
  0.129 mW of leakage, and a few microwatts on the data pins.
* The view charges the clock edge whether ``ce_in`` is high or not, and the
  workload accesses a symbol-buffer macro in 0.88 to 1.28% of its cycles
  and the profile macro in 0.02%.  About 98.7% of the 32.7 mW of clock
  charge therefore pays for edges at which the macro does nothing.  A clock
  gate on each macro, enabled by its ``ce_in``, would remove about 32.3 mW,
  and cost eleven gates whose clock pins toggle every cycle, a few
  microwatts each.  This is the change of release 1.1.
* The tap array takes 30.2 mW besides: 15.3 mW in its 7,799 registers (3.6
  to 3.7 mW a lane), 10.6 mW of logic, mostly the lanes' multipliers, and
  4.3 mW of its share of the tree.  Each lane's pipeline, accumulator ring
  and sum registers already stand behind clock gates of their own, which
  stop them in every cycle without work, so most of this is the work
  itself, in both passes of every antenna.  Holding a lane's multiplier
  operands while it is idle would save part of the logic's 10.6 mW in the
  idle cycles only, and this run does not give those cycles apart; it is
  not done in release 1.1.
* The clock tree's buffers take 7.2 mW (919 leaf buffers 5.7 mW, the upper
  tree 1.4 mW), the 74 clock gates 0.19 mW, and the 11 SRAM branch buffers
  0.19 mW.  The leaf buffers drive the registers' clock pins, whose
  capacitance they must charge whatever their size, so smaller leaves would
  save little and cost slew and skew, which release 1.0 met with about 17
  ps to spare.  The SRAM clock gates replace the branch buffers.
* The 6,066 hold buffers take 0.96 mW and the 1,000 slew buffers 0.65 mW.
  Leakage is 1.49 mW in all, 1.42 mW of it in the macros.

The goal of the limits is 90.0 mW.  With the macros gated, release 1.0's
figures give about 116.08 - 32.3 = 83.8 mW, so the clock gates alone
should meet the goal with about 6 mW to spare, and the other shares are
left as they are, since none of them is as large as that margin without a
change of function or timing.
