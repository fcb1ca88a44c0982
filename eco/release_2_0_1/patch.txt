# Release 2.0.1 on release 2.0's 1,228.8 MHz layout: the ID's revision field reads 0x12, the speed grade 1 in its upper
# nibble and the metal revision 2 in its lower (eco/release_2_0_1/rtl.patch). Only bit 4 changes, whose loads move from
# the tie-low cell of its pair to the tie-high cell beside it.

revision 0x12
