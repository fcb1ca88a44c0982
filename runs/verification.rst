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
