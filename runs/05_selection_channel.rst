Selection beside the regenerator
================================

The tap array's step selection (``current_phase``, ``current_ramp``,
``current_occupied``, ``select_phase`` and ``select_ramp``) was placed in
channel 1 with the rest of the tap array's shared registers.  The regenerator
is in channel 2, so all 384 bits of every user's phase and ramp still crossed
columns B and C, and only then were 48 of them selected.  These registers now
belong to channel 2, and only the selected 48 bits cross.  Channel 1 came out
17.79 um wide and channel 2 33.13 um, both at 68.16% starting density.

==================================  ============  ============
figure                              before        after
==================================  ============  ============
global-route demand                 1,605,090     1,458,201 tracks
overflow, seed 1 / 2 / 3            14            4 / 0 / 9
setup on global routes, seed 1 / 2  +3.9          +26.3 / +28.9 ps
==================================  ============  ============

The remaining overflow was a few M6 edges over column C next to its pin
edge, where the crossing nets drop to the channel, and it changed with the
seed alone.  M6 straps 0.16 um wide instead of 0.288 um gave 4, 1 and 4
tracks on the same seeds, no better, so the straps stayed.  Seed 2 routes
without overflow and became the flow's seed (run 06 repeats it exactly).
