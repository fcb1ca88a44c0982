Strap pitch from a drop estimate
================================

The M5 and M6 straps over the channels were checked against a static drop
estimate per bump column before the grid was frozen.  The placed design of
run 03 after the tree was timed at the typical corner (TT, 0.7 V, 25 C) with
a switching activity of 0.2 on every net, which gave 94 mW: 35 mW in the
macros by their Liberty, 29 mW in registers, 17 mW in logic and 14 mW in the
clock tree.  Each variant of the grid was built on that placement, and the
drop was solved with the bump feed points of ``scripts/power_sources.py`` (15
bumps a rail, 90 feed points) as the only sources, M8 and M9 at the
extraction rules' resistance.

=================================  ======  ======  ======  ======  ======
grid over the channels             VDD     VDD     VDD     VDD     VSS
                                   x 33    x 83    x 133   worst   worst
=================================  ======  ======  ======  ======  ======
M5 2.16 um, M6 0.288 at 4.8 um     0.75%   0.67%   1.17%   1.17%   0.78%
M6 at 9.6 um                       0.84%   0.80%   1.29%   1.29%   0.95%
M6 0.16 um wide                    0.80%   0.69%   1.25%   1.25%   0.84%
M5 at 4.32 um                      0.95%   0.74%   1.30%   1.30%   0.93%
M5 at 4.32 um and M6 at 9.6 um     1.10%   1.05%   1.47%   1.47%   1.28%
=================================  ======  ======  ======  ======  ======

The columns give the worst drop among the cells nearest each VDD bump column.
The bump column at x 133 feeds channel 2 and the profile macro's column alone,
since the next one would fall outside the die, and it has the worst drop.
Most of the drop is in the M8 and M9 mesh between the bumps; the straps below
M7 add 0.1 to 0.3 points when they are thinned.

Every variant stays under the limit of 2.5% a rail with about half of it to
spare, so the straps could be thinned.  After runs 04 and 05 the
routes closed with the grid as it was, and the thinner M6 straps gave no
steady gain in global routing, so the grid stayed at M5 0.12 um on a 2.16 um
pitch and M6 0.288 um on a 4.8 um pitch.

The estimate is not the workload's power, and it does not add sign-off's
4 mW for each SRAM (the Liberty gives 3.2 mW).  Sign-off's ``ir`` check,
with the workload's activity, has not been run on this layout.
