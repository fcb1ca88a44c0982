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
