The grade's first layout
========================

The first run of the layout flow for the 1,228.8 MHz grade took the grade's
first netlist (SHA-256 0e60bb49, 65,684 cells, run record 19) through every
stage to GDS on the released kit, in release 1.0's outline, macro places,
taps, pins and grid, with ``make GRADE=fast gds`` at 8 threads.  The run
took 6 minutes.  Its stages, setup at SS and hold at FF, by the flow's
estimates and, from the hold stage on, by its extraction:

==============================  =========  ==========  =========  ======  ==========
stage                           WNS (ps)   TNS (ps)    hold (ps)  cells   area (um2)
==============================  =========  ==========  =========  ======  ==========
global placement, no repair     -2,172.3   -447,888    -10.1      65,655  10,796.1
detailed placement              -86.3      -739.3      -5.8       71,585  11,434.0
clock tree                      -16.2      -292.4      +5.6       75,815  11,922.2
global route                    -7.1       -8.0        +5.1       79,531  12,254.7
routed, extracted               -18.7      -133.6      +5.8       79,531  12,254.7
after the extracted hold stage  -18.5      -142.0      +8.8       80,957  12,361.0
==============================  =========  ==========  =========  ======  ==========

Release 1.2's layout read -60.2 ps after detailed placement and +18.8 ps
after the tree, at 904.224 ps.  The first global route left 3 gcell edges
one track over the adjusted capacity, all on M6 (release 1.2: 9), and the
detailed route ended with no violation.  The placement density and the
estimated congestion after detailed placement are below (the same in run
21, whose placement is this one's): the channels run at the densities of
release 1.2, and the hot lines are the macros' pin edges.

.. image:: 20_fast_first_layout_placement.png
.. image:: 20_fast_first_layout_rudy.png

Failing paths
-------------

On the extracted wires, 19 ends missed setup, every one a port path: 14
from ``desc_data[*]`` into ``u_sequencer.offered_word``, 3 from
``in_valid`` and 2 from ``in_symbol[*]``.  No path between registers
missed.  The worst, ``desc_data[17]`` into ``offered_word[17]``, read
-12.2 ps in the flow's report with the input buffer and six hold buffers
(230 ps at SS) between the pin and the flop.  On the same extracted
design, with the constraints read after the parasitics, that path keeps
+65.7 ps of hold at FF, so four of the six buffers were not needed.

Cause
-----

The port budgets count from the mean clock arrival of the registers, and
the constraints pick a reference register for it when they are read.  The
clock-tree and routing stages read them before any wire was estimated, so
the reference was picked on unwired clock timing.  On the estimated wires
the reference then lay earlier than the mean at FF, the input paths' hold
read too little, and each stage's hold repair added buffers on the
descriptor inputs: two after the tree and four more on the global routes.
At 904 ps the 90 ps of extra period hid the same effect.

A second fault: the final stage read the routing stage's database, not the
grade's extracted hold stage's, so the final DEF lacked that stage's 1,426
hold buffers.

Fix
---

The grade reads its constraints again once the wires are estimated, after
the tree and on the global routes, and again after the parasitics in the
extracted hold stage and the final stage (``route(sdc_after_parasitics)``
in the grade's settings, which the 1,105.92 MHz grade does not set).  The
final stage takes the stage named by ``route(final_after)``.  Run 21 is the
run with both.
