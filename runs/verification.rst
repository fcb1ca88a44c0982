Verification runs
=================

Bench on the RTL
----------------

``signoff run signoff/dibba_rsc.toml --only lock,design,bench`` passed all
twelve runs in 32 s at commit 998e562.  The workload printed
``FIGURE re_cycles 32.201`` and ``FIGURE symbol_us 279.52``, so the
turnaround goal is max(279.52, 344.98, 338.56) = 344.98 us against 360.
After the bus narrowing (3b3af9b) the workload takes 309,134 cycles, 8 more,
and ``symbol_us`` is 279.526.

Mutants and coverage
--------------------

The first mutant run failed before any mutant was drawn.  The sign-off's
reading of the RTL took the egress row write, a variable part-select, as a
write of lane 0 only, so every beat left with three REs of zero::

    error run: with no mutant on, run test=workload ... does not pass on the RTL as Yosys reads it:
    BENCH FAIL: egress symbol 0 ... out_data 000000000000000000000000000effea

Each lane now has its own write (1af0029).  The next run caught 27 of 30
mutants and 18 of 20 in control logic, with lines at 92.5% and branches at
88.5%.  Most missed branches were rows of the generated ROMs, which were then
written as constant tables, and the saturation arms, which no case reached.
After the dmrs_sizes case gained a symbol with saturating taps, rounding-step
sums and a DMRS user at n_cs 10 (d83bf2e):

===========================  ===========  ==========
figure                       before       after
===========================  ===========  ==========
lines                        92.5%        100%
branches                     88.5%        100%
mutants, all                 27 of 30     27 of 30
mutants, control             18 of 20     20 of 20
===========================  ===========  ==========

With ``--seed 2`` the figures were 100%, 100%, 28 of 30 and 15 of 20.  The
survivors that are left and why no test reaches them:

- ``u_regen.u_setup.working_g[1]`` inverted.  The inverted output also feeds
  the register's hold path, so the stored bit flips every engine cycle and
  is sampled an odd number of cycles after loading, which always gives the
  true value.
- ``scan_en`` stuck at 0 in ``test_mode | scan_en``.  It shows only in scan,
  and raising ``scan_en`` during function corrupts the correct design too.
- The reset value of ``stored_pulse`` in the ingest, whose stale flag is
  cleared when the bank is next claimed.

Four-state reset
----------------

The project's reset check (``make reset-x``) showed ``reg_ack`` unknown on
the four-state netlist run when both resets started together, at a core reset
of 8 cycles.  The core left reset at 17.2 ns, before the register side had
cleared its request flop at 17.3 ns, so the power-up value of that flop
reached the core handshake.  In an RTL run forced to that state, the core
wrote THRESHOLD after its own reset.  The core reset's minimum length became
40 cycles, which outlasts the register side's synchronizer, and the check
passed on the RTL and on the final netlist of a trial layout (16 of 16 runs,
1 min 48 s).

Chain test
----------

``make chain`` played the slot-1 DMRS, the SRS 214.0625 us later and the next
subframe's symbol-3 DMRS at the full window, at commit d83bf2e:

=========  =================  ===============================
symbol     turnaround (us)    from the workload's T = 279.526
=========  =================  ===============================
DMRS 1     279.526            T = 279.526
SRS        344.986            2T - 214.0625 = 344.990
DMRS 2     338.570            3T - 500 = 338.578
=========  =================  ===============================

The direct measurements agree with the formula of the locked goal within
8 ns, and the worst is 344.99 us against 360.  With the limit lowered to
300 us the script failed, as it should.

Release 1.1
-----------

The whole sign-off of release 1.1's frozen layout (run record 13) ran the
locked bench on the RTL with the SRAM clock gates: all twelve runs passed,
the workload gave the same 32.201 cycles a RE-antenna and 279.526 us a
symbol as release 1.0, lines stayed at 100% (1,105 of 1,105) and branches at
99.8% (538 of 539), and the gate-level runs passed on the synthesized and
final netlists.  The mutant check caught 26 of 30 mutants and 20 of 20 in
control logic, against 27 of 30 and 20 of 20 in release 1.0.  Three of the
four survivors are release 1.0's, listed above.  The new one is
``gen_column[0].enable[0]`` stuck at 1 at ``ce_in`` of ``u_bank0_ram0``:
with the gate, the macro sees an edge only in a cycle whose ``enable`` is
high, so a ``ce_in`` held high changes nothing in function and shows only in
test mode, where the gate is open.  The locked bench runs only in function,
so the better test is the SRAM gate bench, which now has a broken copy of
the wrapper with ``ce_in`` held high, and fails on it.

Two benches were added for the gates, each beside the locked ones and each
seen to fail on broken copies of the RTL.

=====================  ====================================================  ==================================
bench                  what it checks                                        broken copies that fail
=====================  ====================================================  ==================================
``make sram-gate``     the wrapper against a memory of its own, 20,000       gate always open, test enable
                       cycles on three seeds: one macro edge in each access  ignored, enabled by writes alone,
                       cycle and in each test-mode cycle and none in any     ``ce_in`` held high, plain AND gate
                       other, edges only on the clock's edges, every read
                       word, a write at the first edge
``make sram-capture``  the top-level bench's passthrough, collisions and     columns that select a cycle late,
                       workload cases, with every capture of macro read      profile read taken one state late
                       data checked against a read edge of that macro at
                       the edge before
=====================  ====================================================  ==================================

The copy with the late profile read passes the locked bench, because the
gated macro keeps its read data, and fails the capture bench; the copy with
late column selection fails both.

Release 1.2
-----------

The whole sign-off of release 1.2's frozen layout (run record 15) ran the
locked bench on the RTL with the revision cells: all twelve runs passed,
with 32.201 cycles a RE-antenna and 279.526 us a symbol, lines stayed at
100% (1,106 of 1,106) and branches at 99.8% (540 of 541), and the
gate-level runs passed on the synthesized and final netlists.  The mutant
check caught 26 of 30 mutants and 20 of 20 in control logic, the same as
release 1.1, and the survivor at ``ce_in`` of ``u_bank0_ram0`` is release
1.1's.  The bench reads the ID 0x52534301, which the revision cells now give.

The ECO provisions have three own checks, each seen to fail on broken
inputs.

=================================  ==================================================  ==================================
check                              what it checks                                      broken inputs that fail
=================================  ==================================================  ==================================
``make spares-check``              count, mix and area of the spare groups, reach of   group deleted, output on a net,
                                   every cell, compact groups, inputs tied and         input off its tie, tie shared by
                                   outputs open in DEF and netlist, the revision       groups, pair apart, both cells of
                                   pairs and each driver in its own bit's read cone    a bit driving, tie shared by bits,
                                                                                       member moved, area over 3%, mix
                                                                                       changed, wrong revision, missing
                                                                                       file (``make spares-selftest``)
``scripts/check_metal_eco.py``     a metal-only ECO's cells, fill, taps, decap, pins,  cell moved or resized, filler
                                   outline and grid against its start, the nets and    removed, decap added, pin moved,
                                   layers rerouted, and the connections asked for      stripe moved, tap removed,
                                                                                       connection missing, truncated or
                                                                                       missing DEF
                                                                                       (``make metal-check-selftest``)
``make floorplan-check``           the chains hold every scan flop but the spares      the first layout with the spares,
                                                                                       before the check left them out
=================================  ==================================================  ==================================

The trial ECO's netlist was proved equal to the netlist synthesized from the
trial RTL, which sets the revision to 0x02; the locked bench was not run on
it, since it expects 0x01.

Release 1.2.1
-------------

The bench, the model and the cases now give release 1.2.1's ID, 0x52534302,
and its PROFILE rule.  The bench changed only there; every other check in
it stands as in release 1.2.  Against release 1.2's bench:

- ``ID_VALUE`` is 0x52534302.
- A new task, ``profile_sweep``, alternates PROFILE and SYMBOLS reads until
  SYMBOLS reads 1, then makes two more PROFILE reads.  Every PROFILE read
  that completed before a SYMBOLS read returned 0 must return 0, every one
  started after SYMBOLS returned 1 must return the model's taps, the answers
  must switch once from 0 to the taps and never back, and at least one
  SYMBOLS read must return 0.  The cases srs, overlap and dmrs_sizes sweep
  across their first symbol's end; dmrs_sizes then takes a core reset, reads
  ID, SYMBOLS and four PROFILE words that must return 0, and sweeps across
  the next symbol's end.  One PROFILE access of its second sweep lands in the
  cycle where that symbol ends.
- The ops interpreter takes two new operations, a core reset (0x09) and a
  PROFILE sweep (0x0A), which ``model/make_cases.py`` writes.
- After the first reset of the min run, and after each episode with a core
  reset, PROFILE reads 0 until SYMBOLS reads 1.
- A new task, ``profile_wait_reset``, in the ``+reset=core`` run, issues
  PROFILE reads back to back during a symbol and pulses the core reset when
  one is still unanswered 16 cycles after an undisturbed read would have
  been.  The repeated read must return 0, and PROFILE must read 0 until the
  first symbol after the reset has ended.

The model returns 0 for a PROFILE read before the first symbol since the
last reset, where it refused such a read before, and keeps the profile
memory across a core reset, as the macro does.  ``model/test_model.py``
checks the rule in nine more assertions, and all of its 24 checks fail
under ``--fault``.

``make profile-mutants`` (``scripts/profile_mutants.sh``) runs eight mutants
of the new register through the bench runs that should catch them, in four
states and from a random start: stuck low, a reset value of 1, a lost reset,
never set, set by any access, set by a symbol's first beat, set a cycle
early, and the AND with the profile address term removed.  All eight were
caught, and the unmutated copy passed.  Against release 1.2's bench and
cases the script missed six of the eight.

Weak points of these tests:

- A register set one cycle late is not caught.  The bench cannot see the
  cycle in which the first symbol ends, so it accepts either answer for the
  one PROFILE read between the last SYMBOLS read of 0 and the first of 1.
- The read in the cycle where a symbol ends is hit by a case tuned to the
  RTL's timing (dmrs_sizes, a wait of 2 cycles before the symbol and a sweep
  delay of 50).  If that timing changes, the access moves, and ``make
  profile-mutants`` then reports the early mutant as missed.
- The ``+reset=core`` run checks PROFILE only up to the first symbol after
  the reset, since passthrough writes no taps.  The waiting read's timing is
  judged from outside: an internal probe, not kept, saw it waiting on
  windowing when the reset came.
- The sign-off's mutant draw did not pick ``profile_filled``; the eight
  mutants above stand in for it.

The whole sign-off of both release 1.2.1 layouts (run record 17) ran the
bench on the RTL: all twelve runs passed, with 32.201 cycles a RE-antenna and
279.526 us a symbol, as before, and the runs took 10.8 s together in the
simulator against the bench's 40 s.  Lines stayed at 100% (1,111 of 1,111)
and branches at 99.8% (543 of 544, the same ``rsc_reg_port`` branch missed
as before), and gatesim passed all 24 runs on the synthesized and final
netlists of each layout.  The mutant check caught 26 of 30 and 20 of 20 in
control logic; its four survivors are release 1.2's.

The 1,228.8 MHz grade
---------------------

The grade runs the locked bench and cases of release 1.2.1 unchanged, with
``+period_ns=0.813802`` on every run of its sign-off configuration, on its
RTL (``rtl/`` as it stands), its synthesized netlist and its final netlist.
At that period the cases keep their checks, but one PROFILE access of
dmrs_sizes no longer lands in the cycle where the first symbol after its
core reset ends: it misses by 7 cycles, and ``make profile-mutants`` at
the grade's period then misses ``set_early``.

A new case, ``dmrs_sizes_fast`` (``model/make_cases.py``), holds all of
dmrs_sizes, whose first 73 operations and first 9,601 lines of input and
expected data it repeats byte for byte, and then fills profile set 1 again,
takes a second core reset, checks that PROFILE reads 0, waits 2 cycles,
sends a symbol and sweeps PROFILE 0x101A with a delay of 77.  The wait and
the delay were found by a scan with a probe copy of the sequencer (not
kept).  At 0.813802 ns the sweep's access lands on the edge where that
symbol ends (the probe's edge 317,922), and at 0.904224 ns it misses by 18
cycles while the dmrs_sizes part hits, so the case catches ``set_early`` at
both periods, in four states and from a random start in the simulator, and
in Verilator, the sign-off's simulator.  The mutant reads the stale word
(``PROFILE 101a read facf02ed, expected 0 or the taps fa52ffca``); the
design reads 0 in that cycle.  Every existing case regenerates byte for
byte, and ``model/test_model.py`` passes 24 of 24 checks and fails all 24
under ``--fault``.

The sign-off takes at most 12 bench runs, and the configuration of the
1,105.92 MHz grade has 12, so the grade's configuration runs
``dmrs_sizes_fast`` in the place of ``dmrs_sizes``.  No check is dropped,
since the new case holds all of dmrs_sizes, and ``make fast-profile-mutants``
runs dmrs_sizes too at the grade's period.

``make fast-profile-mutants`` runs the eight mutants at 0.813802 ns with
``dmrs_sizes_fast`` as the case of the symbol-end cycle
(``PROFILE_MUTANTS_ENV`` in ``flow/fast/grade.mk``): the unmutated copy
passed its six runs and all eight mutants were caught.  Without the new
case the script reports ``set_early`` as missed and fails.  The 1,105.92
MHz grade's runs and output lines are unchanged, and still catch all
eight.  The own reset simulation of the grade runs at the grade's period
too (``RESET_X_ENV``), so its minimum-length core reset lasts 32.6 ns.

The grade's bench sign-off (lock, design, bench, coverage and mutants,
before its layout) passed all twelve runs at 0.813802 ns: 32.201 cycles a
RE-antenna, a symbol of 251.574 us, turnaround 289.09 us by the goal's
formula, 100% of lines and 99.8% of branches (``rsc_reg_port.v:170``
missed, as in the other grade), and 26 of 30 mutants, 20 of 20 of control,
caught; the four survivors are those of the other grade, which no case in
function mode reaches.  The whole sign-offs of run records 21 and 22 gave
the same figures, with gate simulation 24 of 24 on both netlists.

Weak points of these tests at the grade:

- The symbol-end access of ``dmrs_sizes_fast`` hits one exact cycle: at a
  wait of 2 only delays 75 to 79 hit, so a change of the RTL's latency or
  of the bench's timing moves it, and ``make fast-profile-mutants`` then
  reports ``set_early`` as missed.
- A register set one cycle late is still not caught.
- The chain test's waits are fixed in cycles at 1,105.92 MHz, so ``make
  chain`` measures the turnaround of the 1,105.92 MHz grade only; the
  grade's turnaround comes from the bench's symbol time through the
  goal's formula.

Release 2.0.1: the grade in the ID
----------------------------------

The bench takes its expected ID from the define ``RSC_SPEED_GRADE`` in each
grade's design file and builds it as 0x525343, the grade code and the
metal revision 2.  A bench built without the define stops at the macro.
Before a case runs, the bench holds every read of the ID register in the
case's operations to its own ID on all 32 bits.  A copy of the grade's
passthrough case with the 1,105.92 MHz grade's ID failed at load under
grade 1 (``case ... op 0 reads ID 52534302, the bench's ID is 52534312``),
as did one with the ID read under the mask 00ffffff.  The grade reads its
copies of passthrough, collisions, dmrs_sizes and dmrs_sizes_fast from
``tests/cases/fast`` and the other cases from ``tests/cases``.
``model/make_cases.py --grade 0`` writes ``tests/cases`` again byte for
byte and ``--grade fast`` the grade's folder, and ``model/test_model.py``
passes 25 of 25 checks and fails all 25 under ``--fault``.

``make fast-id-cross`` (``scripts/id_cross.sh``) runs each grade's bench on
passthrough.  A run that must fail counts only when the bench ran and every
failure that it printed is an ID read with the other grade's value, and
each such run printed exactly that:

==========================================  ==========  ============  ============
design                                      reads       1,105.92 MHz  1,228.8 MHz
                                                        bench         bench
==========================================  ==========  ============  ============
``rtl/``                                    0x52534302  pass          fails at ID
the patched copy of ``rtl/``                0x52534312  fails at ID   pass
release 2.0's netlist of the grade          0x52534302  pass          fails at ID
the patched RTL's netlist                   0x52534312  fails at ID   pass
the ECO'd layout's netlist                  0x52534312  fails at ID   pass
==========================================  ==========  ============  ============

Eight revision mutants of the patched RTL, each with one bit of
``REVISION`` inverted (0x13, 0x10, 0x16, 0x1a, 0x02, 0x32, 0x52 and 0x92),
each failed the grade's bench on passthrough and on collisions at the ID
reads alone.  The script was seen to fail on a cut netlist, on a design
whose egress also fails, and on a time-out of 2 s.

Both grades' bench checks (``signoff run ... --only lock,design,bench``)
passed 12 of 12 runs, with 279.526 and 251.574 us for the symbol.  The
grade's profile mutants (``make fast-profile-mutants``, on the patched RTL
at 0.813802 ns) and the 1,105.92 MHz grade's both caught 8 of 8, and the
1,105.92 MHz grade's output lines are unchanged.  The grade's four-state
reset simulation on the ECO'd netlist passed 16 of 16 at the grade's
period, and the SRAM capture test passed on the 1,105.92 MHz grade as
before.

The chain takes its waits as times, 214.0625 us from the slot-1 DMRS to
the SRS and 285.9375 us from the SRS to the next DMRS, which the case
generator gives as 236,736 and 316,224 cycles at 904.224 ps and 263,040 and
351,360 at 813.802 ps (the model's test checks both).  ``make fast-chain``
runs the grade's chain on the patched RTL in its own work folder:

============================  ============  ===========
figure                        1,105.92 MHz  1,228.8 MHz
============================  ============  ===========
workload T                    279.526 us    251.574 us
slot-1 DMRS turnaround        279.526 us    251.574 us
SRS turnaround                344.986 us    289.081 us
next DMRS turnaround          338.570 us    254.714 us
max(T, 2T - 214.0625,         344.990 us    289.086 us
3T - 500)
============================  ============  ===========

Both pass the 360 us bound, and the 1,105.92 MHz grade's figures equal
those before the change.

Weak points: 8 of the 12 bench runs read the ID (workload, srs, hopping,
overlap and the core-reset run do not).  The folder rule for the grade's
cases is written twice, in the bench and in ``scripts/bench_design.py``.
``scripts/id_cross.sh`` judges the bench's failure lines by their wording,
so a change of that wording makes it fail rather than pass.

Interface statements against the RTL
------------------------------------

Five statements of the interface document, the specification and the
integration notes did not hold for the RTL, and nine points left a reader to
guess.  Each was run on ``rtl/`` as of 547d90f (release 1.2.1's RTL) at
LANES = 4, and at LANES = 6 where the lane count can matter, in short
simulations of the block alone with benches of their own that drive its
ports at 904.224 ps and 4 ns.  Those benches were scratch runs and are not
part of the repository, so the figures below can't be repeated from the
checkout; the project's bench, which passes unchanged, checks none of them.

+------------------------------------+----------------------------------------------------------------+
| statement                          | measured                                                       |
+====================================+================================================================+
| free subcarriers take one cycle in | One cycle in the estimation pass.  In the reconstruction pass  |
| each pass                          | RE n of a run is taken at cycle n + floor(n / 16), 17 cycles   |
|                                    | for every 16, because an egress credit returns two edges after |
|                                    | its beat is taken.  An empty symbol's egress beats leave 4, 4, |
|                                    | 4 and 5 cycles apart, and beats 0 to 299 of an antenna take    |
|                                    | 1,270 cycles at both lane counts.                              |
+------------------------------------+----------------------------------------------------------------+
| desc_ready is low only with 16     | 10 late descriptors offered back to back took 9, 9, 12, 17 and |
| entries in use                     | 36 cycles from first to last transfer with 10, 12, 13, 14 and  |
|                                    | 15 entries in use.  Descriptors discarded as toomany took 9,   |
|                                    | 11, 15, 21 and 45.                                             |
+------------------------------------+----------------------------------------------------------------+
| a descriptor in the flush's cycle  | Every descriptor taken at or after the third edge before the   |
| is kept                            | flush was kept, and every earlier one released (flush swept    |
|                                    | over -20 to +21 edges).  The one stored at the flush's edge    |
|                                    | took the lowest entry free before it, as at a symbol's end.    |
+------------------------------------+----------------------------------------------------------------+
| flush and first beat               | A flush at the first beat's edge or one edge later released    |
|                                    | the key's entries, and from two edges later they stayed bound. |
|                                    | No entry was both.                                             |
+------------------------------------+----------------------------------------------------------------+
| the port reopens within 6 clk_reg  | Up to 47 ``clk_reg`` cycles from the release to the next       |
| cycles of a register reset         | ``reg_ack`` with a PROFILE read waiting on windowing, whose    |
|                                    | step took 199 ``clk_core`` cycles, and 8 to 12 without.  The   |
|                                    | new transfer started 3 or 4 edges after the core ended the     |
|                                    | dropped access.                                                |
+------------------------------------+----------------------------------------------------------------+
| each reset may be asserted and     | With the register side's request flop starting at 1 and a      |
| released at any time               | 40-cycle core reset, the core wrote THRESHOLD after its reset  |
|                                    | once ``rst_reg_n`` fell more than 18.3 ns after ``rst_core_n`` |
|                                    | (worst of 50 clock phases).  With both falling together, 24    |
|                                    | random starts showed no access.                                |
+------------------------------------+----------------------------------------------------------------+
| beats outside a symbol, framing    | A last flag outside a symbol set no bit.  A 2,400th beat       |
|                                    | without one set framing and ended the symbol.  A first flag    |
|                                    | inside a symbol set framing and was stored as the next beat.   |
+------------------------------------+----------------------------------------------------------------+
| reg_ack latency                    | ``reg_ack`` rose at the 6th ``clk_reg`` edge after ``reg_req`` |
|                                    | rose, the 7th for a PROFILE read that returns taps without     |
|                                    | waiting, and fell at the 5th, over 50 phases and 42,000        |
|                                    | transfers.                                                     |
+------------------------------------+----------------------------------------------------------------+
| end of a symbol's processing       | After egress beat 2,395 was taken and before beat 2,399 was    |
|                                    | offered, for every ``out_ready`` pattern run (high, toggling,  |
|                                    | random and long stalls), and after beat 2,398 with             |
|                                    | ``out_ready`` high.                                            |
+------------------------------------+----------------------------------------------------------------+
| egress rate                        | ``out_valid`` was never high in the cycle after a beat was     |
|                                    | taken.                                                         |
+------------------------------------+----------------------------------------------------------------+
| same key twice, skipped symbol,    | The second symbol of a key got no users.  An entry of a        |
| reg_req held through a register    | skipped symbol bound to the next symbol of its key and counted |
| reset                              | toward its eight.  A write held through a register reset was   |
|                                    | done twice.                                                    |
+------------------------------------+----------------------------------------------------------------+

The documents now give the figures that the RTL meets, and no RTL changed.
The turnaround figures are set at the full window, where every subcarrier is
occupied and the credits never run out, so none of them moves.  Not run: the
1,228.8 MHz grade, gate-level netlists, metastability at the synchronizers
(the margins of one more edge are reasoned), and a symbol that sets
STATUS.overlap, whose edge was traced in the RTL only.
