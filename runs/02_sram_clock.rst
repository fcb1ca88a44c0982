Early clock for the SRAMs
=========================

SRAM inputs need 55 ps of hold with the macro's derate, at every corner.  In
the first layout each macro's clock pin joined the leaf net of the nearest
register, and 1,286 SRAM inputs took hold buffers.  The clock-tree stage now
gives each macro a buffer beside its clock pin.  The buffer is fed from the
tree net, among those above the four registers nearest to the pin, that
brings the macro closest to 70 ps before the mean arrival of the registers
that feed it, at the slow corner.  Each candidate is connected and timed in
turn, and the branch is tried again after the repair of setup, which moves
the registers.  The read data then leaves the macro earlier, and the write
and address paths give up the same 70 ps, which they have to spare.

The first run took the first layout's placed netlist through the new tree
stage, with the source chosen by a delay estimate, and a global route.

=================================  ============  ============
figure                             before        after
=================================  ============  ============
SRAM inputs under the hold margin  1,286         0
scan inputs under the hold margin  2,608         2,594
hold buffers of the tree stage     9,381         3,761
macro lead, slow corner            -73..+106     +38..+115 ps
macro lead, fast corner            -30..+43      +8..+54 ps
setup, hold after the tree         +17.1, +9.9   +19.9, +10.0 ps
global-route overflow              1,610         436 tracks
=================================  ============  ============

The macro lead is the mean arrival of the registers that feed a macro less the
macro's own, from ``reports/7_cts.macro_clocks.rpt``.  With each source tried
in turn, the next netlist (run 03) had leads of +50 to +89 ps at the slow
corner and +27 to +44 ps at the fast one, and no SRAM input under the margin.

The buffers left are almost all on scan inputs, where two neighbouring flops
of a chain sit on different branches and the 5% clock derate alone takes about
20 ps of the 38 ps clock-to-output.  The hold margin of the tree stage went from 10 to
5 ps, since sign-off's hold stayed within a few picoseconds of the flow's in
the later runs.

A first version picked the source by a delay estimate and swung between
sources, because the wire to the chosen net changed the buffer's delay by tens
of picoseconds.  Another inserted the buffer before the long clock wires were
repaired, and that repair then split the branch.  Trying each source and
repairing the clock nets first cured both.
