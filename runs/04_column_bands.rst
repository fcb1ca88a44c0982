Bands above the columns
=======================

The netlist of commit 3b3af9b, in which the tap array selects the step's user
before the lanes, has 62,757 cells.  Its first run met timing after the tree
but lost it on global routes, and the second had the bands blocked:

========================================  ========  ========
figure                                    first     second
========================================  ========  ========
setup after the tree                      +19.2 ps  +4.3 ps
global-route overflow, first route        29        14
setup on global routes, after repair      -120.4    +3.9 ps
hold on global routes                     +7.9      +4.9 ps
cells in the bands above columns B and C  745       0
========================================  ========  ========

The worst path after the repair ran through cells of the regenerator that the
repairs and the legalizer had put in the band above column C, 20 to 25 um from
channel 2::

    _075213_/Y (INVx1_ASAP7_75t_L)   27.1 fF  343.9 ps slew  at (125.1, 256.4), load at (99.7, 261.8)

The 6 um bands above and below every column had rows and taps but belonged to
no channel, so they took the overflow of both channels, 578 cells above B and
C and 167 below.  Their wires then had to reach back round the pin walls.  The
bands over the columns are now hard placement blockages and lose their taps,
and the channel mouths in the same bands got blockages of 40%, after
the closing notes' advice on channel mouths.

The overflow left sat at the ends of the top and bottom bands, where routes
between the channels turn into the pin walls of columns B and C.  Draws of the
placer's seed, a pin-edge strip at 35% and M6 straps at twice the pitch moved
it between 2 and 88 tracks without a trend, so no setting followed from them.

.. image:: 04_column_bands_rudy.png
.. image:: 04_column_bands_placement.png

The maps are of the first run after the tree.
