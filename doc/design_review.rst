Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked only from the requirements and the plan.  A second reading of the
plan and the requirements found four more cases (C1 to C4), and nothing was
run for it.  Each finding below has its failing case, its severity, the fix
that was made in the plan or the specification, and the test or run that
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A 1-PRB DMRS user with taps every 8 samples and one path at delay 0
       gets tap estimates of 1.00 to 0.83 and a residual 16.2 dB above the
       reference signal, because the scaled correlation is not a
       least-squares fit when the taps are not orthogonal.
     - high
     - Taps lie on the orthogonal grid 2048 / S at an integer step inside the
       user's window, with fewer taps in a narrow window (specification,
       Tap grid).  Partial overlap is processed and flagged.
     - Model check of cancellation to the quantization floor at 1, 2, 3, 8
       and 100 PRBs; bench runs dmrs_sizes and workload against the model.
   * - R2
     - An SRS user with m_SRS = 4 has 24 subcarriers, but a PRB rule gives a
       Zadoff-Chu sequence with N_ZC = 47, so every SRS user is correlated
       with the wrong sequence.
     - high
     - The length M is chosen by kind (12 N_PRB for DMRS, 6 m_SRS for SRS),
       and the table, N_ZC and hopping follow M (specification,
       Reference-signal sequences).
     - Model check of the regenerated phases against an independent
       floating-point generator for SRS at m_SRS 4, 12, 16, 96 and DMRS at
       1, 2, 3, 6, 100 PRBs; bench run srs.
   * - R3
     - Four macro columns took 133 of 181 um and left a 30 um west region at
       74% density for 45,000 cells, while the channels were at 15%.
     - high
     - Two full-height logic channels, each facing two columns, with the tap
       lanes split between them and each width derived from its own cells.
     - Floorplan check in CI (per-channel starting density); density and
       congestion maps of the first placement in runs/.
   * - R4
     - Registering every pin of ten macros at the macro end costs 5,220
       flops, and 50 ps of SRAM hold at FF needs about five buffers an input
       net, neither of which was budgeted.
     - high
     - One write-data and one read-select register a column, counted in the
       size table and the channel widths, with room for hold buffers.
     - Cell count by unit at the first synthesis and the hold-buffer count of
       the first routed run, in runs/.
   * - R5
     - Clock gates closed during reset keep the synchronous reset from the
       flops behind them, which leave reset unknown or stale.
     - high
     - The logic reset is ORed into every gate enable, and each minimum reset
       length covers the synchronizer and two running edges.
     - Four-state reset simulation with no control output unknown after
       reset; bench resets at minimum length from a random start state.
   * - R6
     - A ready flop with a synchronous reset accepts a beat on the reset edge
       while the logic behind it resets, so a beat or a descriptor is lost.
     - medium
     - Superseded by C4.  The port reset clears ready, valid and acknowledge
       one edge before the logic reset, so an accepted transfer is always
       completed.
     - Bench reset runs in mid-stream and mid-transfer, with an access in the
       first cycle after reset.
   * - R7
     - Playing the whole DMRS, SRS, DMRS chain costs 921,600 busy cycles, far
       over the bench's 40 s with gate simulation and mutants repeating it.
     - medium
     - The workload measures one full-window symbol, and the locked goal
       derives the chain's turnaround from it.
     - Bench workload figures; the chain test (make chain, run by make ci
       and make signoff) measures every turnaround directly.
   * - R8
     - At 60 mW of logic in 0.0105 mm2 a 50 um bump column drops about 3.0%,
       over the 2.5% limit.
     - medium
     - Logic spread over two channels, and the strap pitch set from a drop
       estimate per bump column.
     - Sign-off ir check with the bump feed points.
   * - R9
     - The kit update banned AO33 and OA33 but left AO333 and OA333, so one
       reading of "3x3" leaves banned instances.
     - medium
     - Both families and their inverting forms are banned, read from the cell
       lists that the release script writes.
     - The ECO's banned-instance check, seen to fail on the frozen netlist.
   * - R10
     - A 181.4 x 254.0 um core with a 1 um margin gives a 1:1.396 die.
     - low
     - The die is set at exactly 1:1.4 and the core derived inside it.
     - Floorplan check in CI.
   * - C1
     - Eight SRS users with m_SRS = 96 and shifts n = 0 to 7: a shift spacing
       of 144 n grid steps instead of 72 n puts users 0 and 4 on identical
       taps, so one is subtracted twice and the other stays.
     - high
     - The SRS shift is 2 pi n / 8 a comb subcarrier, which is M / 8 grid
       steps a position, and windows are M / 8 steps a position.
     - Model check of eight SRS users at m_SRS = 96 against sequences built
       independently from TS 36.211.
   * - C2
     - DMRS users with n_cs = 0 and 6 on 100 PRBs: applying the cyclic shift
       both in the sequence and as the window start makes both users fit the
       first user's channel.
     - high
     - The shift is applied once, in the regenerated sequence, and tap
       delays count from the user's own shifted sequence.
     - Model check of two users at n_cs 0 and 6 with independent sequences;
       bench run workload.
   * - C3
     - Nothing said when a symbol's set of descriptors closes, so a late
       descriptor could wait 10 ms for its slot to recur, or a symbol without
       users could wait forever.
     - high
     - The set closes at the symbol's first beat, later descriptors are
       accepted, discarded and flagged by key distance modulo 40, and an
       empty set passes through.
     - Bench run collisions and passthrough.
   * - C4
     - An asynchronously asserted reset ANDed into ready and valid outputs
       changes them at an arbitrary time inside the neighbours' setup window.
     - high
     - Assertion and release of each reset are both synchronized; ports are
       cleared one edge before the logic behind them and released one edge
       after it.
     - Bench reset runs; the crossings check of sign-off on the reset
       synchronizers.

The review also asked the specification to settle two points.  The outcome of
a core reset just after the core acknowledged a register write is given in
the interface document, section Resets.  The user table holds 8 entries in
processing and 8 in setup at the limiting turnaround, and entries are released
when their symbol's processing ends (specification, User table and
descriptors).

Release 1.1: SRAM clock gates
-----------------------------

The change of release 1.1, a clock gate on each SRAM enabled by its
``ce_in`` (specification, Memories, Clocks, resets and modes, and Power), was
reviewed before its RTL was committed, by a reviewer who had no part in it
and worked from the requirements, the specification with the change, and
the change itself.  The reviewer ran one small timing analysis of a gate
driving the macro's clock pin and no layout or simulation.  Each finding
below was fixed before the RTL was committed, and each has the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The x2 clock gate of every other gated group drives the macro's
       25 fF clock pin with 136 ps of slew at SS and 84 ps at TT, against
       the 60 ps limit.  The tree builder never sees the gate, and the
       flow's slew report did not stop the stage.  A first layout trial
       with the x2 gate gave 148 ps at the pin.
     - high
     - The SRAM wrapper has a gate of its own, ``rsc_sram_clock_gate``,
       with the x8 cell.  The clock-tree stage now reports the gates' clock
       pins too and stops when an SRAM clock pin or its gate's clock pin is
       over the limit.
     - The sign-off's clocks check; the SRAM clock report at SS, TT and FF
       (run record 13).
   * - G2
     - With the gate, a macro keeps its read data until its next access, so
       a capture a cycle late takes the right word, and the bench's model,
       which makes read data unknown after an edge that is not a read, no
       longer shows it.  A copy of the windowing that reads the profile
       word one state late passes the top-level bench.
     - medium
     - A new bench (``tb/sram_capture_tb.sv``) runs the top-level bench and
       checks every capture of macro read data, in the symbol buffer's
       columns and in the profile read, against a read edge of that macro
       at the edge before.
     - ``make sram-capture``: the RTL passes three bench cases; a copy with
       a late column selection and a copy with a late profile capture both
       fail.
   * - G3
     - Nothing measured the slew at a gate's own clock pin, which the gate
       takes from a tree net chosen for its arrival time.
     - medium
     - As G1: the gates' clock pins are in the clock-tree stage's slew
       report and its stop.
     - The sign-off's clocks check; the SRAM clock report.
   * - G4
     - The specification gave the enable about 110 ps of lead, where an x2
       gate's own delay at the pin's load is 108 ps at SS, so the lead
       was near 180 ps.
     - low
     - The specification gives the lead for the x8 gate, about 70 + 50 ps
       at SS, and asks the enable to settle one setup time before it.
     - The gates' setup at SS in the SRAM clock report.
   * - G5
     - The specification said a macro gets no edge during the logic reset,
       but an access registered at the last edge before the reset is
       clocked at the first edge of it.
     - low
     - The specification states that edge.  It is harmless, since an
       access registered at edge n is always done at edge n + 1.
     - ``make sram-gate`` (an access at the first edge, and every edge
       counted against the accesses).

The reviewer also worked these hazards through and found them safe, each
for the reason given: a read whose data is needed in a gated cycle (the
columns and the profile read take read data only in the cycle after the
read, and a macro that is not selected is masked to zero), a write lost at
the first cycle after a reset (the enable register is cleared by the reset,
and an access registered at the first free edge is latched in the low phase
and clocked at the next edge), unknown values at power-up in simulation
(an edge with an unknown ``ce_in`` does nothing and its read data is
masked), scan (the test enable holds every SRAM gate open in ``shift`` and
capture, and no scan flop is behind one), the enable's timing at SS (the
enable is a register output with about 700 ps to spare, and it changes only
while the gate's latch is closed), and hold at the SRAM inputs (the gate's
delay falls with the corner much as a buffer's does).  ``make sram-gate``
runs the wrapper against a memory of its own for 20,000 cycles on three
seeds, with enables that change in the high phase, and fails on five broken
copies: a gate always open, one that ignores the test enable, one enabled
by writes alone, a macro whose ``ce_in`` is held high, and a plain AND
gate.

Release 1.2: ECO provisions
---------------------------

The ECO provisions of release 1.2 (specification, ECO provisions) were
reviewed before the release's layout, by a reviewer who had no part in them
and worked from the requirements, the specification with the new section,
the revision RTL, the spare stage and the results of a first trial layout.
The reviewer read the netlists and DEFs of that trial, ran a proof that the
ID read path of the synthesized netlist takes each revision bit from its own
cell, and ran no flow step.  Each finding has the fix and the test or run
that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The spare flops' clock pins were left open, not tied low as the
       specification says, because the stage tied only signal pins and the
       kit marks CLK as a clock pin.  A floating clock input draws current
       and can toggle the flop.
     - high
     - The stage ties clock pins too.
     - The spare check (every spare input on its group's tie net, in the
       DEF and the netlist); the sign-off's structure check, which found
       the 180 open pins on the trial layout.
   * - H2
     - The floorplan check counted the spare flops as scan flops and failed
       on the chains' length.
     - medium
     - The check leaves out the spare flops, whose scan pins are tied low.
     - ``make floorplan-check`` in CI.
   * - H3
     - Six groups stood 0.05 to 0.1 um short of column B's pin-edge strip,
       and legalization, with the strip's blockage gone, moved cells of
       them up to 1.46 um into it.
     - medium
     - Groups keep 1 um more from the pin-edge strips and channel mouths.
     - The layout picture and the spare check's group spread (run record
       15).
   * - H4
     - The size paragraph sized the spares against the floorplan's 57%,
       but the netlist of release 1.2 already fills 56.2%, and the spares
       come on top.
     - low
     - The paragraph gives the utilization with and without the spares
       and sizes them by the channels' density.
     - Run record 15 (utilization with and without the spares).
   * - H5
     - A group was said to build three register bits with enable and
       reset, which needs three AO22x1 and six INVx1; a group has two and
       four.
     - low
     - The paragraph says two such bits and a third with a reset alone.
     - The mix in the flow's settings, checked by the spare check.
   * - H6
     - The claim that the mean clock arrival stays within 10 ps of release
       1.1's was unmeasured, and the first trial tree came out 24 ps later
       on ``clk_core`` and 50 ps later on ``clk_reg`` at SS.
     - high
     - The clock-tree stage brings each clock's mean latency to release
       1.1's with delay buffers at its root.
     - The sign-off's clock arrivals at SS, TT and FF against release
       1.1's (run record 15, integration notes).
   * - H7
     - The section did not say how a spare flop's clock reaches the tree in
       a fix, what a fix behind a clock gate or on ``clk_reg`` does, or
       whether a spare in use joins a chain.
     - medium
     - The section says so: the leaf of the new register's clock or gate,
       no clock gate among the spares, and no chain.
     - The trial ECO, whose new register joins a leaf of ``clk_core``.
   * - H8
     - Nothing said how equivalence pairs a spare flop with the new RTL's
       register, and the bench, the model and two test cases expect the ID
       0x52534301, so a revision change must change them too.
     - medium
     - The section says both.
     - The trial ECO's equivalence against the trial RTL's netlist (run
       record 15).
   * - H9
     - The RTL change of release 1.2 named no reason or run record, and the
       requirements' rule that every cell serves the function reads against
       1,560 spare cells and 8 unused revision cells.
     - medium
     - The RTL freeze section names the reason and run record 15.  The
       spares and the unused cells serve the function's later fixes, which
       the release plan asks of a block before tape-out; they are kept.
     - Run record 15.
   * - H10
     - Antennas and the reach of the rerouting were not covered: the kit's
       technology LEF has no antenna rules, a fix can add no diode, and the
       stage's global route can move wires of untouched nets.
     - low
     - The section says so, and the own comparison of the ECO lists every
       net whose wires changed, with the layers.
     - ``scripts/check_metal_eco.py`` on the trial (run record 15).
   * - H11
     - Wording: the row width read as a row height, a reason for leaving
       the flops free did not apply, and the revision module opened with a
       summary comment.
     - low
     - Reworded, and the comment moved to the cells it explains.
     - Reading.

The reviewer found no fault in the other hazards named for the review: no
tie cell serves two revision bits, and each driving cell reaches only its
own bit's read path; synthesis keeps all sixteen cells and does not fold the
revision into the read multiplexer (the proof above); no group stands in a
channel mouth, a band or a macro's halo; no fill, decap or tap stands where
a fix would need to move it, since groups are legalized before routing and
fill takes only the gaps; and the drop at the groups is at most 1.36% on
VDD and 1.26% on VSS in the flow's estimate, against 1.91% and 1.74% at the
block's worst point, with M5 straps within 1.03 um of every group.

Release 1.2.1: the PROFILE rule as a metal-only ECO
---------------------------------------------------

The plan of release 1.2.1 (specification, ECO provisions, Release 1.2.1,
and the interface document, sections Register port and Collisions) was
reviewed by a reviewer who had no part in it, working from the requirements,
the specification, the RTL change and the routed netlist and DEF of release
1.2 and of its kit-update ECO.  The reviewer traced every net that the patch
names through the netlist, evaluating each cell's Liberty function
exhaustively over the flops that feed it, and ran no flow step, simulation,
equivalence or timing.  The first layout of the patch was run while the
review was under way, and its equivalence failed on the fault that J1
names; the patch was corrected before any sign-off of the release.  Each
finding has its fix and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Net ``_043049_`` is the symbol counter's hold select, NOT (logic
       reset OR ``symbol_end``), not its increment enable.  The planned D,
       OR2(NOR2(logic reset, QN), ``_043049_``), set the register at the
       first edge after the logic reset, so PROFILE never read 0 once the
       reset had ended.  It differs from the RTL in 128 of 512 input cases.
     - high
     - D = NOR2(logic reset, AND2(QN, ``_043049_``)), from spare_57_and2_0
       and spare_57_nor2_0; spare_57_or2_0 stays a spare.  It equals the
       RTL in all 512 cases.
     - Sign-off equivalence on both layouts, which failed on the first
       layout (21 registers differed, ``profile_filled`` unpaired) and
       passes on the corrected one; the bench on both final netlists
       (run record 17).
   * - J2
     - The specification's section Release 1.2.1 repeated J1's description
       of ``_043049_`` and of the register's gates.
     - low
     - The section gives the corrected gates and says how the first plan
       failed.
     - Reading against ``eco/release_1_2_1/patch.txt``; the spare check
       lists the connected spares.
   * - J3
     - The new flop is on no chain, and its QN, unknown to a pattern,
       gates the profile address term, so the profile access start can't
       be forced: the load of the 11 tap address registers and the set of
       ``profile_busy`` become untestable as well, about 50 to 80 stuck-at
       faults by the structure, not the handful first written.
     - low
     - The specification states the loss.  Threading the flop into the
       chain that passes leaf 96 would need two more chain links and a
       shift-hold check of its own, and is not done in this release.
     - Stated in the specification; no pattern generation was run, so the
       count stays an estimate (run record 17, open points).
   * - J4
     - A trial of pairing by net name gave the flop's QN net the RTL
       register's name, though the net carries its complement.
     - low
     - The net is ``profile_filled_n``, and equivalence pairs the flop by
       its function, with D the next state in both netlists.
     - Sign-off equivalence: 16,033 registers proved, none unpaired in
       the synthesized netlist (run record 17).
   * - J5
     - The RTL comment said that the profile holds no taps before the
       first symbol, which is untrue after a core reset that is not at
       power-up.
     - low
     - The comment now says that the rule keeps a host from taking the
       macro's contents from before the reset for taps.
     - Reading.
   * - J6
     - The flop's clock leaf and the timing of its paths.  No fault: leaf
       96 has 34 sinks (median 18 over 719 leaves), the flop is 6.3 um
       from the leaf buffer, and the first layout read +219 ps of setup and
       +160 ps of hold through the patch at SS.
     - none
     - None; the figures are read again on the corrected layouts at SS,
       TT and FF.
     - ``make eco-cells`` and ``eco-cells-eco`` and the sign-off's slack on
       both layouts (run record 17).
   * - J7
     - The four-state reset simulation sees the new flop only through a
       PROFILE read before the first symbol, which the passthrough case
       now holds.
     - low
     - That read stays in the case, and the specification says that the
       check rests on it.
     - The own reset check on both final netlists; the register's mutants
       (``make profile-mutants``), whose lost reset the core-reset run
       catches.

The reviewer found no fault in the rest of the plan.  The profile address
term and its inverse are the nets named, each with only the loads named;
the two OR3x4 gates give the inverses of the read access and of the profile
access start; ``net21673`` is the logic reset; exactly 21 registers change
their next state, and they take the term only through the two gates; the
revision bits move as planned; the kit-update layout has every named
instance and net with the same master and function.  Every profile write of
the first symbol ends at least one reconstruction pass before
``symbol_end``, and the read after it takes set 0, which that symbol wrote.
A core reset in mid-read clears the read, the register port repeats the
request, the repeat returns 0, and the host sees no stale value.  The flop
reads 0 after the first edge with the logic reset asserted, from an unknown
or random start.

Speed grade 1,228.8 MHz
-----------------------

The plan of the 1,228.8 MHz grade (specification, section Speed grade
1,228.8 MHz, as of commit 3aeb437) was reviewed by a reviewer who had no
part in it, working from the requirements, the rest of the specification,
the grade's limits, constraints and settings, run records 15 to 21, and the
grade's whole sign-off and flow reports beside those of the 1,105.92 MHz
grade.  The reviewer read the sign-off's timing tables end by end with
short scripts, counted the threshold flavours in the grade's final DEF,
recomputed the starting utilization of the grade's eight seed netlists from
the kit's cell areas (seed 0 gives the floorplan check's 10,796.9 um2
exactly), and compared the flow's extracted hold with the sign-off's on
every end at FF.  No layout, sign-off, simulation or timing job was run.
F1 to F4 are the findings of the separate review of the grade's limits and
of the tasks of its release, carried here with their covering tests.  K1 to K11 are this
review's.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Area: the grade fills the held outline with a larger netlist, and
       had no utilization bound of its own.
     - not graded here
     - The grade gets its own utilization bound, derived in the plan
       (section Area budget).
     - The grade's floorplan check, which holds the derived bound only
       with K1's fix, and the first global route's overflow.
   * - F2
     - Symbol-end read: the PROFILE access in the last cycle of the first
       symbol rested on cases tuned to the 1,105.92 MHz timing.
     - not graded here
     - New cases tuned to the grade.
     - ``make profile-mutants`` on the grade, 8 of 8 caught.
   * - F3
     - Macros and straps: the grade must not move what the chip top holds.
     - not graded here
     - The macros, taps and power grid stay as release 1.0 placed them.
     - ``make compare-release`` of the grade.
   * - F4
     - Shipping base at the head: work on the grade could change the
       1,105.92 MHz grade's shipped netlists.
     - not graded here
     - CI compares the 1,105.92 MHz grade's netlists with a0a182b1 and
       1735206a.
     - The CI step, seen to fail once on a changed RTL line.
   * - K1
     - The floorplan check passes a start within 1 point of 57%, so it
       accepts up to 58.0%, while the plan derives a bound of 57.1%.  The
       grade's own synthesis lands above that bound in three of the eight
       seeds of run record 19, at 57.58% (seed 1), 57.42% (seed 4) and
       57.62% (seed 5), against 57.04% for seed 0, and every change of
       logic draws the build anew.  The first global route is no bound
       either, since it stops only where an edge has no free track, and it
       passed release 1.2 with 9 tracks over the adjusted capacity.
     - medium
     - Set the grade's utilization to 0.5665 with a tolerance of 0.0045,
       which holds the start between 56.20 and 57.10%, or route the seed-5
       netlist in the outline and derive the bound from that layout.  The
       check should print its target and tolerance to two decimals, since
       it now rounds them to whole points.
     - The grade's floorplan check in CI, which must fail on the seed-5
       netlist and pass on seed 0.
   * - K2
     - The SRAM read group meets by +89.8 ps on a macro view that is
       typical only, whose 218 ps clock-to-output is derated to 239.8 ps
       at SS.  A macro that slowed from TT to SS as the kit's DFFHQNx1
       does (1.47 to 1.49) would take about 323 ps, 83 ps more.  That
       leaves about +7 ps in the group, and +14.5 ps on the sign-off's
       worst end whose path starts at a macro
       (``gen_column[2].read_data[0]`` from ``u_bank1_ram1``), where the
       kit-update layout at 904.2 ps keeps about +78 ps after the same
       scaling.  The plan lists the SRAM rows as met without this margin.
     - medium
     - The plan gives the SRAM rows as estimates with the margin that a
       slower macro takes, and the integration notes ask for a slow-corner
       view of the macro before the grade is taped out.  The layout needs
       no change.
     - A plan_paths run on the grade's layout with the macro's late
       derate at 1.48 instead of 1.10 (a setting to add), recorded in the
       grade's next run record.
   * - K3
     - The grade's own checks have not passed.  Their last run, made
       before commit 3aeb437, failed the targets check (target 56%, the
       shared setting, against 57.04%) and the spare check (the empty patch
       connects no spare).  Its crossing-path check and SRAM clock report
       read ``constraints/func.sdc``, so the report's slacks are those of
       904.224 ps.
     - medium
     - Commit 3aeb437 passes the grade's settings and constraints to these
       checks and runs the spare check without a patch.  No run has
       followed it.
     - The grade's own checks run again, their logs reading
       ``constraints/fast/func.sdc`` and the 57% target, all passing.
   * - K4
     - The own reset check passes no period to the bench, so on the grade
       it runs at the bench's default, and its log on the grade's final
       netlist reads clk_core 0.904224 ns.  Its four-state and
       random-start runs at the minimum reset length therefore never see
       the grade's ratio of 4 ns to 813.8 ps, at which the 40 cycles of the
       core reset last 32.6 ns and not 36.2 ns.
     - medium
     - The reset check takes the grade's period as ``make
       profile-mutants`` does (``PERIOD_NS``) and passes ``+period_ns`` to
       every run.
     - The grade's own reset check, its logs reading 0.813802 ns, all
       passing.
   * - K5
     - The area budget's row for synthesis at 813.8 ps (+154.9 um2)
       starts from release 1.2's netlist, but the grade's RTL is release
       1.2.1's, whose netlist at 904.2 ps on the stock kit fills 10,666.5
       um2 (56.35%).  The period and the kit add +130.4 um2, as in run
       record 19, and release 1.2.1's RTL +24.5 um2.  The cell and flavour
       comparisons (63,469 cells, 81.4, 12.1 and 6.5%, +2,215 cells) also
       take release 1.2, where run record 19 takes release 1.2.1 (63,748
       cells, 80.4, 12.8 and 6.9%, +1,936 cells).
     - low
     - Split the row in two and compare with release 1.2.1, or say why
       release 1.2 is the base.  The sum, 57.06%, stays.
     - Reading against run record 19 and the targets check of release
       1.2.1's own layout (56.35%).
   * - K6
     - The plan_paths column of the grade's layout read the flow's own
       extraction (``9_final.spef``), not the sign-off's, and the plan
       does not say so.  Its output rows read up to 51.7 ps tighter than
       the sign-off (egress outputs +94.1 against +145.8 ps, ``in_ready``
       +83.8 against +130.6 ps, ``desc_ready`` +54.5 against +91.4 ps),
       beyond the 46 ps that the plan gives for the kit-update layout, and
       its worst end +10.6 against +16.0 ps.
     - low
     - Run plan_paths on the grade's sign-off layout and SS parasitics, or
       name the parasitics that the column read.
     - ``make fast-plan-paths`` with ``PLAN_DEF`` and ``PLAN_SPEF`` of the
       grade's sign-off.
   * - K7
     - The extracted hold stage pads to 6 ps, which covers the gap between
       the flow's extraction and the sign-off's only to the 99th
       percentile.  Over the grade's 35,034 hold ends at FF the flow reads
       0.83 ps more at the median, 5.18 ps at the 99th percentile and up to
       14.3 ps (lane 3's ``table_index[4]``).  186 ends differ by more than
       6 ps, nearly all data and SRAM pins, whose 99th percentiles are 5.5
       and 7.7 ps.  None lies near the margin on this layout, since the
       ends under 20 ps in the flow differ by 4.1 ps at most.
     - low
     - None for this layout.  Should a later layout miss hold at sign-off
       on a data or SRAM pin, the margin should grow on those ends, not on
       the scan inputs, where each point costs hundreds of buffers.
     - The sign-off's hold at FF in both modes (+8.9 ps), and the gap by
       end kind in the grade's next run record.
   * - K8
     - The flow's hold summary starts each worst figure at 0.0 ps and
       keeps the minimum, so ends under the margin with positive slack
       print as worst 0.0 ps.  Before the grade's extracted hold repair it
       read 2 other ends under 6.0 ps, worst 0.0 ps, where the two ends
       (``u_reg_port.write_data_input[21]`` and ``[22]``, from
       ``reg_wdata``) read +2.9 and +3.0 ps.
     - low
     - Start each worst figure at the margin, and print none where no end
       is counted.
     - The hold summary of the grade's next layout, read against its list
       of ends.
   * - K9
     - Port skew is held to 5% of the period, so it tightens with the
       grade to 40.7 ps.  The grade reads 27.5 ps at SS, up from 20.7 ps
       on the kit-update layout against 45.2 ps there, and the plan does
       not list it.
     - low
     - The plan lists port skew with the groups that meet.
     - The sign-off's clocks check, port skew at SS, TT and FF.
   * - K10
     - The interface document gives the core reset's minimum as 40
       cycles, 36.2 ns, and the integration notes' table of resets gives
       36.2 ns at the functional clock.  At the grade the 40 cycles last
       32.6 ns, which still outlasts the register side's 5 edges (20 ns),
       but the grade's section gives no figure.
     - low
     - The grade's section and the interface document give 32.6 ns at
       813.8 ps.
     - The sign-off bench's minimum-length reset at 0.813802 ns, which
       passes, and the reset check of K4.
   * - K11
     - Every mask of the grade is new, but its sign-off ran the DRC deck
       on 108 of the die's 540 windows in one draw, where each layout of
       release 1.2 had thirteen.  Further draws of the grade were under way
       during the review, with no result yet.
     - low
     - Draw further windows as for release 1.2, and record the windows
       covered in the grade's run record.
     - The sign-off's DRC at further seeds.

K1, K3 and K4 need a change or a run before the grade is signed off.  K1
changes only the grade's settings, since seed 0 at 57.04% lies inside the
narrower window, so the layout stays as it is.  K3 needs no further change,
only a run of the grade's own checks.  K4 changes the reset check's command
for the grade.  K2 needs no change to the layout, but its margin should
stand in the plan and the integration notes before the grade is released.
K5, K6, K9 and K10 are corrections to the plan, K8 to a report, and K7 and
K11 ask for figures in the next run record.

The reviewer worked these hazards through and found them safe on the
grade's second layout, each for the reason given.  The grade adds no flop,
since its netlist holds 16,022 registers, release 1.2's 16,021 and
``profile_filled``.  The added logic does not crowd the channels, since the
first global route left 3 tracks over capacity against release 1.2's 9,
with 9.7% of the die above full against 10.0% and the tightest spot again
on column C's pin edge, and the final channels read 75.4 and 75.9% against
75.4 and 75.5% on the kit-update layout, with the pin edges at 53.4%
against 53.1% of the 55% allowed.  SLVT holds 6,504 of 80,947 cells
(8.03%), and at the limit of 35% the plan's leakage per cell gives about
0.33 mW, below the plan's 0.4 mW.  The sign-off's 94.08 mW is the sum of
the plan's items, and the bench runs the same cycles in 276.5 us against
307.1 us, a ratio of 1.110, so scaling the energy per cycle holds.  Hold at
FF reads under 10 ps on 5 ends in both modes, all scan inputs between
neighbouring flops, against 6 on the kit-update layout.  The worst,
``setup_scale[5]`` of slot 0 into slot 2 at +8.9 ps, sees 36.7 ps between
its clocks less 23.1 ps of reconvergence, and the tree is not faster than
release 1.2.1's (mean arrival at FF 259.7 against 249.6 ps, skew 82.0
against 79.8 ps).  The ends that only ``shift`` times are the
synchronizers' first stages (+26.2 ps at FF) and the links after the lockup
latches (about 5 ns).  The 8 chains hold 2,002 or 2,003 flops, with 8
lockup latches on chains 4 to 7, the shift simulation passed, and setup in
``shift`` is bound only by the resets' wire (+543.7 ps of 813.8 ps).  Each
column registers the word of its own macros inside its channel, so no
256-bit bus crosses a channel.  The worst read data end at SS is column
1's select at +64.7 ps, and the 32-bit REs that cross to the lanes keep
+193 ps.  At SS the sign-off reads +27.6 ps on ``in_valid``, +48.7 ps on the
descriptor inputs, +96.7 ps on the other clock-gate enables and +160.9 ps
on the SRAM gates, and at FF the input ports keep at least +11.8 ps of hold
(``reg_wdata``) and the SRAM inputs +19.0 ps.  Both one-period bounds
follow the grade's period in both modes, and the static drop is 1.03%.

The reviewer did not read the RTL beyond the symbol buffer's column map,
the testbench, the bench's logs or the whole interface document, and did
not check the plan's counts of ends on the kit-update layout (4,847, 3,167
and 714), its cone areas or its leakage per cell, which come from runs that
were not repeated.  Glitch power, which the sign-off leaves out, was not
estimated.  The scan enable is held constant by case analysis in both modes,
as in the 1,105.92 MHz grade, so its tree is timed in neither, and that was
not reviewed here.

What was done on each finding, before the grade's sign-off with ``--record``:

- K1: the grade's settings hold the starting utilization between 56.20 and
  57.10% (a target of 0.5665 within 0.0045), and the floorplan check prints
  both to two decimals.  The check failed on the netlist of seed 5 (57.62%)
  and passed on that of seed 0 (57.04%), the grade's netlist.
- K2: plan_paths with the macro's late derate at 1.48 on the grade's
  sign-off layout and parasitics reads +14.3 ps on the SRAM read group and
  the symbol buffer's read data, and leaves the other groups as they were.
  The plan and the integration notes give that margin and ask for a
  slow-corner view of the macro before the grade is taped out.
- K3 and K4: the reset simulation takes the grade's period, and the
  grade's own checks ran again with its constraints and settings, the 16
  reset runs at 0.813802 ns, and all passed (run record 22).
- K5, K6, K9 and K10: the plan now splits the area row, names the
  parasitics of its grade column and gives the sign-off's, lists port skew
  and gives the core reset's 32.6 ns.
- K7: no change; run record 22 gives the gap by end kind.
- K8: not changed.  The hold summary is written by a procedure that the
  1,105.92 MHz grade's stages share, and this release changes those files
  only where the grade needs it; the summary's worst figure stays
  misleading for ends with positive slack under the margin.
- K11: further DRC draws of the grade are in run record 22.

Release 2.0.1: the speed grade in the ID
----------------------------------------

The plan of release 2.0.1 (specification, section Release 2.0.1, and the
interface's ID register) was reviewed by a reviewer who had no part in it
and got the requirements and the plan alone, before the ECO was built.  R1
to R12 are that review's findings.  E1 to E5 are the findings of the
separate review of the release's tasks, carried here with their covering
tests.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The testbench was still held by the lock, so any edit for the ID
       would have failed the lock check.
     - high
     - The lock holds the limits alone.
     - The sign-off's lock check, which passes with the changed bench.
   * - E2
     - The model and four cases expect 0x52534302 as well as the bench's
       constant, and the reset simulation and the profile mutants built
       from rtl/, so the grade's own runs would have tested release
       2.0's ID.
     - high
     - Each place takes the grade's ID: the model and its test, the
       grade's copies of the cases, a bench define in each design file,
       and the own scripts read the design file.
     - The bench on both grades (12 of 12 each), the model's test, the
       grade's reset simulation and profile mutants (run record 24).
   * - E3
     - The chain's waits are cycles at 904.224 ps, which bring the SRS
       21.4 us early at 813.802 ps.
     - medium
     - The case generator takes the waits as times and derives 263,040
       and 351,360 cycles at the grade's period.
     - The model's test of both periods' counts, and the grade's chain.
   * - E4
     - The hold summary lives in the flow file that every stage stamp
       reads, so fixing it there reruns every released base.
     - medium
     - A report script outside the stamps reads the stages' lists of hold
       ends again.
     - ``make hold-ends`` and its self-test (run record 25), and the base
       checks.
   * - E5
     - The project's reviewer must get the requirements and the plan
       alone.
     - low
     - This review was given only those.
     - This section.
   * - R1
     - One design file of the grade can't serve release 2.0's base, which
       must rebuild from rtl/ to 0e60bb49 and c0752de3, and release 2.0.1,
       which must read 0x12.
     - high
     - Not changed.  The make rules synthesize the base from rtl/, not
       from the design file, and the base is rebuilt and checked but not
       signed off again, as release 1.2's base under release 1.2.1.  The
       define gives the ID's grade field alone, since the period comes
       from ``+period_ns``.
     - ``make netlist-check`` (0e60bb49) and the grade's base check
       (c0752de3) after the design file names the patched copy.
   * - R2
     - Every V1 landing draws an M1 enclosure, so the promise that M1 is
       unchanged is unsupported, and a mask set ordered from the prose
       could miss a landing.
     - high
     - The plan drops the promise.  The masks are ordered from the mask
       list, which names every layer that differs.
     - The grade's mask list (run record 24).
   * - R3
     - The mask list accepts any metal or via, so a change on V0 or on the
       power-only M8, M9, V7 and V8 would pass.
     - medium
     - The mask list fails when V0, V7, V8, M8 or M9 differs.  The metal
       check already holds the power grid (special nets), pins, die area
       and rows equal.  The base GDS is streamed again from the checked
       DEF, since the GDS holds a write date and is not byte-equal.
     - The mask list's self-test, with a shape added on M8 and on V0,
       both failing.
   * - R4
     - A cross run that fails for another reason (no build, a missing
       file) passes as proof that the bench tells 0x02 from 0x12, and no
       cross run used the ECO'd netlist.
     - medium
     - A cross run counts only when the bench ran and every failure that
       it printed is an ID read with the other grade's value.  The ECO'd
       netlist and eight revision mutants join the runs.
     - ``make id-cross`` with every netlist, and its failures on a cut
       netlist, on an egress fault and on a time-out.
   * - R5
     - A case taken from the wrong folder, or an ID read under a mask,
       could pass with 0x02, and a default grade code would make the
       grade's cases equal to the 1,105.92 MHz grade's.
     - medium
     - The bench holds every ID read of a case to its own ID on all 32
       bits before the case runs.  The model and the case generator take
       the grade with no default.
     - A grade case with the base ID, and one with a masked ID read, each
       failing at load.
   * - R6
     - With B2 and B3 tied high, the arc through B1 of ``_098122_`` becomes
       a timed path, which the plan said no path does.
     - medium
     - The plan names the new path, which the sign-off times.
     - The grade's ECO cell report at SS, TT and FF (run record 24).
   * - R7
     - A check shared with the 1,105.92 MHz grade that holds one expected
       value would fail one grade, and a bench without the define breaks
       every configuration.
     - medium
     - Each level takes its expected values from its own ECO folder and
       grade file.  Both design files give the define, and every
       configuration names one of them.
     - The spare check of release 1.2.1's layout with 0x12 and of release
       2.0.1's with 0x02, both failing, and each with its own revision
       passing.  The 1,105.92 MHz grade's whole sign-off in the release
       run.
   * - R8
     - The grade's cases stood outside ``tests/cases``.
     - low
     - They stand in ``tests/cases/fast``.
     - The model's test of both folders.
   * - R9
     - A host that compares ID bits 7:0 with 0x02 takes a release 2.0.1
       part of the grade for an unknown release, and the table had no row
       for release 2.0.1 at 1,105.92 MHz.
     - low
     - The interface says that a host decodes bits 3:0 and 7:4 apart, and
       that the PROFILE rule holds from metal revision 2, and adds the row.
     - Reading the table by the stated rule.
   * - R10
     - A spare check that read a bit from the cell's name would accept a
       pair whose masters are exchanged.
     - low
     - Not changed.  The check holds each cell's master to its name
       (TIEHIx1 for ``u_high``, TIELOx1 for ``u_low``).
     - The spare check on a copy of the ECO'd DEF with bit 4's masters
       exchanged, which fails on the revision cells.
   * - R11
     - A later new base of the grade from rtl/ reads grade 0 again.
     - low
     - The plan says that a new base must carry the patch.
     - The grade's bench, which fails on such a netlist (the cross run on
       release 2.0's netlist).
   * - R12
     - A change of routing can show in the LEF abstract.
     - low
     - Not changed.  The abstract of the ECO'd layout is compared with
       release 1.2's byte for byte.
     - ``make fast-views-grade-compare``.

The review found nothing wrong with the bit arithmetic, the direction of
the change on the pair, the chain's cycle counts or the reset's length at
the grade's period.
