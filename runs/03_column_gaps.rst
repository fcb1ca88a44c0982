First route to the end
======================

With the symbol buffer's read path narrowed to 32 bits a column and its write
path to 128-bit beats, the netlist had 62,706 cells.  The run used the early
SRAM clock of run 02, a hold margin of 5 ps, and the north ports placed over
channel 2, which holds the sequencer and the register port that they feed.
It was the first to reach the final stage and the GDS.

========================================  ================
figure                                    value
========================================  ================
setup, hold after the tree                +20.5, +5.4 ps
global-route overflow, first route        7 tracks
setup, hold on global routes              +1.3, +5.0 ps
detailed-route violations                 30 (101 s)
setup, hold, extracted                    +11.9, +3.6 ps
static drop, estimate of run 08           1.11% VDD, 0.77% VSS
========================================  ================

Of the 30 violations, 26 were spacing between the obstructions of columns B
and C, which stood 14 nm apart, and 4 lay between a macro and the wire into
the lowest pin of the macro above it, where the tiers abut::

    Metal Spacing  inst:u_symbol_buffer.u_bank0_ram4.u_macro inst:u_symbol_buffer.u_bank1_ram2.u_macro
        bbox = (90.4360, 7.1520) - (90.4500, 91.1520) on Layer M1
    Metal Spacing  net:_016678_ inst:u_symbol_buffer.u_bank0_ram2.u_macro
        bbox = (38.3020, 91.1520) - (38.3260, 91.2000) on Layer M4

The macros' obstructions fill M1 to M4 up to their edges, and M4 wants up to
72 nm between wide shapes.  Columns B and C now stand 0.108 um apart or more,
and the tiers 0.192 um apart, four M4 tracks.

The final stage first gave +46.7 ps of setup and -29.1 ps of hold.  It read the
constraints before extraction, so the reference pin of the port budgets, the
register nearest the mean clock arrival, was picked on wires that extraction
then changed.  The stage now reads the constraints again on the extracted
wires, and the parasitics after them, as sign-off does; that gave the figures
above.
