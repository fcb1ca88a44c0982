First layout of the full netlist
================================

The netlist before the bus narrowing ran through the stock stages of
``flow/`` on 4 threads, up to detailed routing.  The die was
190.975 x 267.365 um at 55.99% starting utilization, with channel 1
20.45 um and channel 2 31.5 um wide.

========================================  ================
figure                                    value
========================================  ================
setup after detailed placement (slow)     -62.6 ps
setup, hold after the tree                +17.1, +9.9 ps
hold buffers after the tree               9,381
cells after the tree                      80,220
global-route overflow, first route        1,610 tracks
overflow left by the update after repair  18,511
setup, hold on global routes, repaired    -508.4, -33.6 ps
detailed-route violations, 8 iterations   3,332 (37 min)
========================================  ================

The first route's overflow was measured again on the run's tree database with
the flow's present settings of global routing.  It sat at the south-east
corner of column B's empty slot and along column C's pin edge, and the
estimated congestion was highest over columns B and C, whose 66.5 um are
crossed on M5 to M7 only.  A quarter of the die asked for more tracks than the
detailed router could fill.  Of the 3,332 violations left, 1,502 were shorts
on M6, 464 on M7 and 194 on M5, the layers over the macros.

The worst path after the repair on global routes was a ramp recursion of the
regenerator, in which a 1x full adder drove 27 fF after the incremental
route led its net round the congestion::

    _109059_/SN (FAx1_ASAP7_75t_SL)  27.2 fF  792.3 ps slew  531.7 ps

Before the repair of hold, 1,286 SRAM inputs (worst -40.9 ps) and 2,608 scan
inputs (worst -63.6 ps) missed the 10 ps margin.  The SRAM clock pins hung
on leaf nets of the nearest register, some of them clock gates, so the
macros' arrivals spread from 284 to 463 ps at the slow corner.

The bus narrowing of the RTL (commit 3b3af9b) and the runs that follow took
up these causes one by one.  The maps below are of the placed tree.

.. image:: 01_first_layout_rudy.png
.. image:: 01_first_layout_placement.png
