Synthesis of the 1,228.8 MHz grade
==================================

The second speed grade runs clk_core at 1,228.8 MHz (813.802 ps) instead of
1,105.92 MHz (904.224 ps).  It is synthesized from ``rtl/`` as it stands,
release 1.2.1's RTL with the ID 0x52534302, on the released kit (the copy of
the platform in ``build/kit_eco``) with the release's banned cells barred and
against ``constraints/fast/func.sdc``.  This record applies the procedure of
run record 17, section The 1,024 cells of release 1.2's synthesis, with
release 1.2.1's netlist of ``rtl/`` at 904 ps on the stock kit as the base.
Two things change at once, the period and the kit, and two further builds
take them apart.

Builds
------

Every build is the synthesis line that ``make -n GRADE=fast synth`` prints,
``env VARIABLES SYNTH_DIR=build/fast_synth/NAME LANES=4 THREADS=4
$(SYNTHESIZE) $(RTL)``, with the variables of its row.  The release's row is
the line of release 1.2.1's own synthesis.  Each build took 9 to 12 s on 4
threads, two at a time.

=============  ==================================  ==================================================================
build          folders                             variables
=============  ==================================  ==================================================================
release 1.2.1  ``base_seedN``, ``units_base``      none: the stock kit and ``constraints/func.sdc``
kit alone      ``kit904_seedN``, ``units_kit904``  ``KIT_DIR=build/kit_eco BANNED_CELLS=build/kit_eco/banned_cells.txt
                                                   SYNTH_SDC=build/fast_synth/func_904.sdc``, an unchanged copy of
                                                   ``constraints/func.sdc``
period alone   ``stock814_seedN``,                 ``SYNTH_SDC=constraints/fast/func.sdc`` on the stock kit
               ``units_stock814``
grade          ``grade_a``, ``grade_b``,           ``KIT_DIR=build/kit_eco SYNTH_SDC=constraints/fast/func.sdc
               ``grade_seedN``, ``units_grade``    BANNED_CELLS=build/kit_eco/banned_cells.txt``
=============  ==================================  ==================================================================

``SYNTH_SEED=N`` draws seed N.  A build by unit adds ``SYNTH_UNITS`` as
``make synth-units`` gives it, which keeps the nine units as modules, and
its seeds 1 to 7 are in ``units_base_seedN`` and ``units_grade_seedN``.  The
flow's script writes no choice report, so the seed builds run
``tools/synth_choices.tcl`` in place of ``tools/synth.tcl``.  It
sources the script unchanged and then writes the choice report.  Its seed-0
netlists equal those of the plain script byte for byte.

The counts come from ``python3 tools/synth_classes.py COMMAND FOLDER...``
with the commands ``count``, ``units``, ``lanes``, ``registers`` and
``seeds``.  It stops with an error on a missing, empty or contradictory
report.  ``tools/synth_classes_selftest.sh build/fast_synth/grade_seed0
build/fast_synth/units_grade build/fast_synth/selftest`` shows this on
twelve bad inputs, mostly broken copies of these two builds, and passes the
four runs on the intact copies (16 of 16).

Repeatability
-------------

Two builds of the grade with the same command, in ``grade_a`` and
``grade_b``, gave the same netlist, SHA-256 0e60bb49cf598fbd, which is also
that of ``build/dibba_rsc_fast/synth``.  Every report is equal but for the
CPU time, the peak memory and the log's names of its own folder.  The release's seed-0 build gives release
1.2.1's netlist, SHA-256 1735206abc79fcdc, so the script as it now stands
still builds the release as it was.  The kit's files, the constraints, the
script and ``rtl/`` had the same sums at the start and the end of the runs.

Both netlists hold the same 16,022 flip-flops under the same names and
register kinds.  None was merged, split or moved between units.

=================  ======  ======
unit               1.2.1   grade
=================  ======  ======
rsc_ingest         166     166
rsc_symbol_buffer  1,473   1,473
rsc_regen          3,809   3,809
rsc_tap_array      7,799   7,799
rsc_window         807     807
rsc_egress         550     550
rsc_sequencer      1,183   1,183
rsc_reg_port       227     227
rsc_reset_sync     8       8
=================  ======  ======

Counts by class
---------------

Seed 0 of each build, flat (``synth_classes.py count``).  Cells are counts,
area is in um2 and includes the 11 macros.

=====================  ========  ========  ========  ========  ========  ========  ========  ========  ======  ======
\                      1.2.1               kit alone           period alone        grade               grade - 1.2.1
---------------------  ------------------  ------------------  ------------------  ------------------  --------------
class                  cells     area      cells     area      cells     area      cells     area      cells   area
=====================  ========  ========  ========  ========  ========  ========  ========  ========  ======  ======
flip-flops             16,022    4,673.5   16,022    4,674.8   16,022    4,673.6   16,022    4,675.2   0       +1.7
logic                  30,658    4,048.2   30,773    4,049.1   31,524    4,094.5   31,920    4,140.8   +1,262  +92.6
inverters and buffers  16,954    747.8     16,854    744.1     17,581    780.9     17,628    783.9     +674    +36.1
clock gates            85        28.2      85        28.2      85        28.2      85        28.2      0       0.0
tie cells              18        0.8       18        0.8       18        0.8       18        0.8       0       0.0
macros                 11        30,270.7  11        30,270.7  11        30,270.7  11        30,270.7  0       0.0
total                  63,748    39,769.2  63,763    39,767.7  65,241    39,848.7  65,684    39,899.6  +1,936  +130.4
=====================  ========  ========  ========  ========  ========  ========  ========  ========  ======  ======

The standard cells take 9,498.5 um2 in release 1.2.1 and 9,628.9 um2 in the
grade (+1.4%).  The growth is in logic and in inverters and buffers.  The
flip-flops differ only in drive and flavour, which moves their area by 1.7
um2.  Release 1.2.1's netlist holds 434 cells that the released kit bans
(208 AO33x2, 163 OA33x2 and 63 x1 SLVT flops).  Over the eight seeds below the mean growth is +2,627 cells, of
which logic +1,689 and inverters and buffers +938.

Cells by threshold flavour, seed 0, standard cells only:

=======  ======  ======  ======  ======  ======  ======  ======  ======  =============
\        1.2.1           kit alone       period alone    grade           grade - 1.2.1
-------  --------------  --------------  --------------  --------------  -------------
flavour  cells   share   cells   share   cells   share   cells   share   cells
=======  ======  ======  ======  ======  ======  ======  ======  ======  =============
RVT      51,231  80.38%  50,006  78.44%  48,389  74.18%  49,191  74.90%  -2,040
LVT      8,126   12.75%  8,982   14.09%  10,423  15.98%  10,152  15.46%  +2,026
SLVT     4,380   6.87%   4,764   7.47%   6,418   9.84%   6,330   9.64%   +1,950
=======  ======  ======  ======  ======  ======  ======  ======  ======  =============

Counts by unit and lane
-----------------------

The units come from a separate build of each configuration that keeps the
nine units as modules (``synth_classes.py units`` and ``lanes``).  It is not
the flat netlist and counts fewer cells.  A lane holds its own registers and
clock gates and the cells of the tap array whose outputs reach these alone.
The rest of the tap array holds the array's own registers and gates and the
cells that reach several lanes or the array's ports.  The last column is the
difference of the means over seeds 0 to 7 of the kept-units builds of
release 1.2.1 and the grade, and a star marks a unit where every grade build
lies above every release build.

=====================  ======  =========  ============  ======  =============  =============
unit                   1.2.1   kit alone  period alone  grade   grade - 1.2.1  mean of seeds
=====================  ======  =========  ============  ======  =============  =============
rsc_ingest             401     400        403           400     -1             -1
rsc_symbol_buffer      4,276   4,365      4,301         4,302   +26            +22
rsc_regen              13,590  13,467     13,842        13,824  +234           +399 *
rsc_tap_array          32,458  32,947     33,566        33,710  +1,252         +1,436 *
  lane 0               7,265   7,438      7,582         7,588   +323           +371 *
  lane 1               7,341   7,425      7,585         7,643   +302           +330 *
  lane 2               7,296   7,459      7,522         7,637   +341           +326 *
  lane 3               7,263   7,422      7,562         7,563   +300           +324 *
  rest of the array    3,293   3,203      3,315         3,279   -14            +85
rsc_window             4,787   4,760      5,221         4,907   +120           +344 *
rsc_egress             1,863   1,856      1,859         1,855   -8             -5
rsc_sequencer          4,660   4,583      4,639         4,596   -64            -16
rsc_reg_port           630     639        631           643     +13            +4
rsc_reset_sync (both)  20      20         21            20      0              0
top level              12      12         12            12      0              0
total                  62,697  63,049     64,495        64,269  +1,572         +2,183 *
=====================  ======  =========  ============  ======  =============  =============

Two thirds of the difference go to the tap array, nearly all of it to the
four lanes alike, and the rest to the regenerator and the windowing.  These
hold on every seed.  The other units move by no more than their seeds do.

Planning figure and product forms
---------------------------------

Each line of the choice report carries the planning figure, the mantissa of
its first value (310 of 334 lines carry it and the other 24 carry 4/3 of
it).  It is the same at all eight seeds of each build.  The product forms
are those of the estimate's list of the 40 largest operators, and by lane
those of the cells that reach only one product word (``synth_classes.py
lanes --words``).

==========================  =======  =========  ============  =======
figure                      1.2.1    kit alone  period alone  grade
==========================  =======  =========  ============  =======
planning figure             1.1598   1.1588     1.1391        1.1388
change from 1.2.1           --       -0.09%     -1.78%        -1.81%
16 x 7 listed in AND rows   12       12         12            12
16 x 8 listed in radix 4    16       16         16            16
16 x 8 listed in AND rows   2        2          2             2
==========================  =======  =========  ============  =======

The forms are the same in all 32 flat builds.  Lanes 0, 1 and 3 build their
16 x 7 products from AND rows (301 to 341 cells and 74 to 80 full adders a
word at seed 0 in both builds), and lane 2 builds them from radix-4 digits (215 to 250
cells and 33 to 42 full adders), which leaves them below the list's cut.
No product changed its form, unlike release 1.2.  Every product word of the
grade is 1 to 45 cells larger at seed 0, and 25 of the 32 hold fewer full
adders (up to 13 fewer), a faster build of the same plan.

Seeds 0 to 7
------------

Flat builds with ``SYNTH_SEED=N`` (``synth_classes.py seeds``).  Slack is the
estimate that synthesis gives at its end for the layout, in ps.  Area
includes the macros.

====  ======  ========  =====  ======  ======  ========  =====  ======  ======  ======
\     1.2.1                            grade                            grade - 1.2.1
----  -------------------------------  -------------------------------  --------------
seed  cells   area      slack  SLVT    cells   area      slack  SLVT    cells   area
====  ======  ========  =====  ======  ======  ========  =====  ======  ======  ======
0     63,748  39,769.2  +1     6.87%   65,684  39,899.6  +5     9.64%   +1,936  +130.4
1     63,265  39,725.7  +1     6.42%   67,040  40,001.1  +4     12.24%  +3,775  +275.4
2     63,269  39,721.8  +1     6.38%   65,114  39,854.3  +1     9.65%   +1,845  +132.5
3     63,260  39,737.2  +10    7.55%   65,433  39,876.7  +1     9.85%   +2,173  +139.5
4     63,245  39,725.7  +3     6.70%   66,778  39,971.1  +3     11.28%  +3,533  +245.4
5     63,357  39,736.3  +5     6.56%   67,217  40,008.3  +4     12.25%  +3,860  +272.0
6     63,308  39,732.9  +4     6.67%   65,515  39,886.0  +3     9.70%   +2,207  +153.1
7     63,417  39,737.6  +0     6.67%   65,107  39,850.4  +1     9.99%   +1,690  +112.8
mean  63,359  39,735.8  +3.1   6.73%   65,986  39,918.4  +2.8   10.57%  +2,627  +182.6
====  ======  ========  =====  ======  ======  ========  =====  ======  ======  ======

The grade's seed 0, the build used, lies inside its spread, fifth of eight.
Release 1.2.1's seed 0 does not: it is the largest of its eight, 331 cells
and 31.6 um2 above the highest of seeds 1 to 7.  The gap at seed 0
(+1,936) therefore understates the mean gap.  The grade's difference holds
on every seed: its smallest build is 1,359 cells and 81.2 um2 above the
release's largest, and its lowest SLVT share (9.64%) is above the release's
highest (7.55%).  It is a cause, and the next section names it.  The seeds
of the grade fall in two groups, 65,107 to 65,684 cells at about 10% SLVT
and 66,778 to 67,217 cells at 11.3 to 12.3%.  The larger draws spread their
extra cells over the lanes, the regenerator and the windowing, not into one
operator.  The estimate of slack stays between 0 and +10 ps in every build,
since synthesis spends spare time on area.  The faster clock shows as cells,
area and SLVT share, not as slack.

Period and kit apart
--------------------

=============  ================  ==========  ==========  ==========  =========  =====================
build          cells, seeds 0-7  mean cells  - 1.2.1     mean area   mean SLVT  above 1.2.1's largest
=============  ================  ==========  ==========  ==========  =========  =====================
1.2.1          63,245 to 63,748  63,359      --          39,735.8    6.73%      --
kit alone      63,376 to 64,413  63,933      +574        39,776.8    7.46%      5 of 8
period alone   64,990 to 66,885  65,624      +2,266      39,881.4    10.17%     8 of 8
grade          65,107 to 67,217  65,986      +2,627      39,918.4    10.57%     8 of 8
=============  ================  ==========  ==========  ==========  =========  =====================

The period explains most of the growth.  On the stock kit at 814 ps every
build is above every release build, with a mean of +2,266 cells, 86% of the
grade's +2,627, and the planning figure takes 1.78 of its 1.81 points there.
At seed 0 it is +1,493 cells (logic +866, inverters and buffers +627), and
in the kept-units build the tap array +1,108, the windowing +434 and the
regenerator +252.  The kit alone moves the mean by +574 cells, with the
banned AO33x2, OA33x2 and x1 SLVT flops replaced and 8 to 12% more wire
capacitance in its RC values.  Its builds overlap the release's, so a
single seed can't show it, and at seed 0 it is +15.  The two parts add to
+2,840, 213 above the grade's mean, which is within the spread of the
grade's seeds (standard deviation 879 cells).

Open points
-----------

- ``make GRADE=fast synth-units`` does not pass the grade's ``KIT_DIR``,
  ``SYNTH_SDC`` and ``BANNED_CELLS``, so it would count the release's
  configuration.  The grade's kept-units builds here add them by hand.
- The flow's script writes no choice report.  The planning figure comes
  from a wrapper in the build folder that is not part of the repository.
- The estimate lists only the 40 largest operators.  Lane 2's form of its
  16 x 7 products is read from its cell counts, not from a report.
- The kept-units builds of the kit alone and the period alone were built at
  seed 0 only, so their unit columns are single draws.
- A lane's count depends on how the cells that reach several lanes are
  counted.  The flat netlist, counted the same way, gives the lanes +233,
  +251, +238 and +275 at seed 0.
