The extracted hold repair read again
====================================

Run record 21 says that the grade's extracted hold stage (``8_route_hold``)
found 2 ends under its 6 ps margin and then added 1,414 buffers and resized
105 cells.  This record says where those buffers went and why, from the
stage's log and reports of release 2.0's layout of the grade and from one
trial of the repair on a copy of its database.  No stage was changed, and
every base DEF stays byte-equal.

Hold ends
---------

The stages' hold summaries print a worst slack of 0.0 for ends that meet
hold by less than the margin (design review, K8).  ``make hold-ends`` reads
each stage's existing list of hold ends again with
``scripts/report_hold_ends.py``, at the margin that the stage read from the
settings, and prints the true worst of the ends that the summary counts,
or none where it counts none.  The script runs outside every stage's stamp.
Its self-test (``--self-test``) judges eleven small reports, among them one
whose worst sram and scan ends (+5.2 and +1.4 ps) are above zero and not
first in their group, and it was seen to fail on four broken copies of the
script, one of which starts the worst at 0.0 as the summary does.

===============  ====================  ======  ======  ==========================  ======
grade            stage                 margin  ends    under margin, worst (ps)    sram
===============  ====================  ======  ======  ==========================  ======
1,105.92 MHz     7_cts                 5 ps    35,212  scan 1,331 at -31.5,        none
                                                       other 244 at -41.8
1,228.8 MHz      7_cts                 5 ps    35,214  scan 1,181 at -33.3,        none
                                                       other 197 at -28.5
1,228.8 MHz      8_route_hold.before   6 ps    35,214  other 2 at +2.9             none
1,228.8 MHz      8_route_hold          6 ps    35,214  none                        none
===============  ====================  ======  ======  ==========================  ======

The counts equal the summaries' in every row.  The summary of
``8_route_hold.before`` reads ``other  ends under 6.0 ps:      2, worst 0.0
ps`` where the worst is +2.9 ps, on ``u_reg_port.write_data_input[21]`` of
``clk_reg``.

Where the buffers went
----------------------

All 1,414 new cells are BUFx2 hold buffers.  The 105 resized cells are 97
older hold buffers and 8 input buffers.  Sorted by the pins that each new
buffer drives:

===========================  =======  =====  ===========================  ===========
pins behind the buffers      buffers  pins   slack before (ps)            under 6 ps
===========================  =======  =====  ===========================  ===========
scan inputs (SI)             1,238    1,240  7.0 to 24.2, median 15.9     0
other data inputs (D)        130      126    2.9 to 24.1, median 17.0     2
SRAM pins of u_bank0_ram3    43       43     16.5 to 24.2, median 22.0    0
scan and data pins together  3
===========================  =======  =====  ===========================  ===========

Of the 1,409 ends behind the buffers, 2 were under the margin,
``write_data_input[21]`` and ``[22]`` at 2.9 and 3.0 ps, and the other
1,407 already met it.  The repair ran in the functional mode at the fast
corner, on the stage's extracted wires.  The shift constraints are read
only after it, and the slow corner's worst hold was 14.0 ps.  No slew or
capacitance repair ran (the stage's design rule report is empty)::

    [INFO RSZ-0046] Found 2 endpoints with hold violations.
    final |     105 |    1414 | ... |   9.573 |   0.000 | u_regen.gen_slot\[2\].u_slot.setup_scale\[5\]$_DFF_P_/SI
    [INFO RSZ-0032] Inserted 1414 hold buffers.

The stage calls ``repair_timing -hold -hold_margin 6 -skip_cell_moves``
without ``-hold_missed_only``, so the repair goes on padding ends that meet
the margin narrowly, and ends with the worst end at 9.6 ps.  The functional
mode holds ``scan_en`` at 0, yet it times the 16,014 scan inputs' hold
checks, and those drew 1,238 of the buffers.  A trial on a copy of the
routed database and the stage's parasitics, each repair taken back before
the next, tells the two apart:

=================================  =======  =======  ======================  ============
repair                             buffers  resized  worst fast hold after   nets unwired
=================================  =======  =======  ======================  ============
as the stage                       1,414    105      +9.6 ps                 1,707
with ``-hold_missed_only``         2        0        +6.5 ps                 2
=================================  =======  =======  ======================  ============

The first row repeats the stage's counts.  By its table the 2 ends were past
6 ps after the sixth pass, with 37 buffers.  Run record 21's statement that
the stage padded every end under the margin is therefore wrong: it padded
1,407 ends that were over it.

For the next new base
---------------------

A new base of the grade should add ``-hold_missed_only`` to the extracted
hold stage's repair, through a setting of the grade.  On release 2.0's
database that saves 1,412 buffers and 105 resizes, about 106 um2 (0.87% of
the cell area), and nearly all of the 3,024 nets routed again.  The
sign-off's fast-corner hold would fall from +8.9 ps to about +5.6 ps, an
estimate from the trial's +6.5 ps less the 0.8 ps gap between the flow's and
the sign-off's extraction of run record 21, and not a measured figure.  Two
weak points remain: the stage's shift check after the repair reads the
parasitics from before it, so 1,413 new nets have no resistance there, and
which of the narrowly met ends the repair picks was not worked out (1,409
of the 8,106 ends under 24.3 ps got a buffer).  Release 2.0's base stays as
released.
