The grade with its constraints read on the wires
================================================

Run 21 repeats run 20 with the two fixes of its record: the constraints
read again on estimated wires after the tree and on the global routes, and
after the parasitics in the extracted hold stage and the final stage, and
the final stage reading the extracted hold stage.  The netlist, settings
and floorplan are run 20's; ``make GRADE=fast gds`` ran at 4 threads and
took 6 minutes.  Runs at 4 and 8 threads gave the same databases up to
detailed placement, stage by stage.

==============================  =========  ========  =========  ======  ==========
stage                           WNS (ps)   TNS (ps)  hold (ps)  cells   area (um2)
==============================  =========  ========  =========  ======  ==========
detailed placement              -86.3      -739.3    -5.8       71,585  11,434.0
clock tree                      -16.2      -292.4    +5.6       75,815  11,922.2
global route                    +8.7       0         +5.3       79,381  12,223.6
routed, extracted               +11.0      0         +2.9       79,381  12,223.6
after the extracted hold stage  +10.7      0         +9.7       80,795  12,329.7
final                           +10.6      0         +9.7       80,795  12,329.7
==============================  =========  ========  =========  ======  ==========

Reading the constraints again after the tree changed nothing there; on the
global routes it took the worst end from -7.1 to +8.7 ps with 150 fewer
cells, and every port path met.  The extracted hold stage found 2 ends
under its 6 ps margin and added 1,414 buffers and 105 resized cells (1,519
changed cells; run record 25 shows that 1,407 of the ends padded were
already over the margin), 3,024 nets routed
again, detailed routing clean, setup 0.3 ps lower.  The first global route
again left 3 edges one track over on M6.

Sign-off
--------

A whole sign-off of this layout (``make GRADE=fast signoff-grade
SIGNOFF_JOBS=8``, 36 minutes) passed every check but ``record``, which
fails until a run with ``--record`` has written the grade's row:

==========================  ==============================================
figure                      value
==========================  ==============================================
setup, func                 +16.0 ps at SS, +126.9 at TT, +171.9 at FF
hold, func                  +8.9 ps at FF, +16.4 at TT, +24.0 at SS
setup, shift                +543.7 ps at SS
clock-pin slew (TT)         44.9 ps
port skew                   27.5 ps
power (TT, workload)        94.08 mW: macros 51.32, leakage 1.52, clock 7.80
drop                        1.03% (7.22 mV)
cells placed                80,947, 12,336 um2
bench                       12 of 12 runs at 813.802 ps, 32.201 cycles a
                            RE-antenna, symbol 251.57 us, turnaround
                            289.09 us
==========================  ==============================================

The worst setup end is a lane product, ``gen_lane[2].product_i[25]`` from
``negate_qq``, and the worst port path ``in_valid`` into
``u_ingest.symbol[1]`` at +27.6 ps; ``desc_data[17]``, run 20's worst, has
+55.4 ps.  The flow's extraction read setup 5.4 ps lower than sign-off's,
and hold 0.8 ps higher.
