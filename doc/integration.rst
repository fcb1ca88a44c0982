Integration notes
=================

These notes are for the chip team that places eight ``dibba_rsc`` blocks on
the baseband die.  The ports, registers and transfer rules are in the
interface document, and the function and sizes in the specification.

Hand-off views
--------------

``make views`` writes the views of the block from the final database into
``build/dibba_rsc/views``.

=====================  ============================================================
view                   contents
=====================  ============================================================
GDS                    the merged layout, with the kit's cells and the macros' views
LEF                    the block's abstract, pins on M4 to M7, obstructions to M7
Liberty                a timing view at the slow, typical and fast corners, each
                       written in a session of its own
netlist                the final netlist with scan chains
SPEF                   parasitics extracted from the final layout, per corner
SDC                    the ``func`` and ``shift`` constraints of the block
=====================  ============================================================

Pins
----

The west edge carries the two sample streams, on M4 and M6, because the
front end abuts there.  The north edge carries the clocks, the resets, the
descriptor stream and the register port, on M5 and M7.  The south edge
carries the test controls and the scan ports, on M5 and M7.  Within an edge
the pins follow the order of the flow's pin settings, which take the ports
of each interface together from the north-west corner.  The DEF of the final
layout is the reference for each pin's place.

Clocks and resets
-----------------

``clk_core`` and ``clk_reg`` are asynchronous to each other in function.  In
``shift`` both are driven from the tester at 10 ns and timed together.  Each
reset is active low and may be asserted and released at any time, because
both edges are synchronized inside.  The minimum lengths and what a reset of
one domain does are given in the interface document.

The port budgets of the block count from the mean clock arrival at its port
registers, so the top-level tree must deliver each clock to the block's clock
pin with the latency that the block's timing view states.

Power
-----

The block's supplies are VDD and VSS, fed from the chip's bumps on M9.  M8
and M9 carry the block's mesh, and no top-level signal may use them over the
block.  Each SRAM is counted at 4 mW, the figure of the requirements, because
the fakeram views carry no power data that could replace it.  The static drop
limit of 2.5% of the supply per rail is the block's whole budget, so a
top-level grid that feeds it must add nothing on the block's rails, or the
chip must share the limit between the levels.
