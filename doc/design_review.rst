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
