Dibba-RSC specification
=======================

Dibba-RSC removes the LTE uplink reference signals from the 15 kHz resource
grid of eight receive antennas, so that the NR receiver of a shared carrier
sees the shared PRBs without LTE DMRS and SRS.  For each LTE reference symbol
it regenerates the sequence of every scheduled LTE user, fits that user's
channel on each antenna as a set of least-squares delay taps, and subtracts
the reconstruction from the grid.  The block is one flat level,
``dibba_rsc``, on ASAP7 at 1,105.92 MHz with eleven fakeram7_256x256 macros.

This document is the plan and the specification.  The ports, the register
map and the collision rules are given in the interface document.  The
statement of work is the requirements document, and its targets stand as
written.

Processing
----------

A reference symbol holds 1,200 subcarriers (100 PRBs) on each of 8 antennas,
9,600 RE-antennas in all.  It is received on the ingest stream, stored in
one bank of a ping-pong symbol buffer, processed antenna by antenna, and
sent on the egress stream in the order in which it arrived.  The next
symbol is received into the other bank while one is processed.

Up to 8 users are active in one symbol.  They occupy user slots 0 to 7, and
user slot u holds up to 8 delay taps, so that the tap window has 64 taps.
Each antenna is processed in three steps.

1. Estimation pass.  For every subcarrier k of user u, each tap t of the user
   accumulates y[k] conj(b(u,t,m)), where m is the user's sequence index at k
   and b is the tap's basis value defined below.
2. Windowing.  Each accumulated tap is scaled by 1/M(u), where M(u) is the
   user's sequence length, rounded to the RE format, and cleared when its
   power is below the noise threshold.  The taps of each user are written to
   the profile macro as one 256-bit word.
3. Reconstruction pass.  For every subcarrier, r[k] is the sum of
   h(u,t) b(u,t,m) over every tap of every user that occupies k, and the
   cleaned value y[k] - r[k] is sent on the egress stream.

A subcarrier that no active user occupies is passed through unchanged.  It
takes one cycle in the estimation pass, and a run of them takes 17 cycles for
every 16 in the reconstruction pass, because the egress credits cover 16 REs.
A subcarrier that at least one user occupies takes exactly ceil(64 / LANES)
cycles in each pass, whatever the number of users and taps.

Reference-signal sequences
--------------------------

The block regenerates the uplink reference signal sequence of TS 36.211
clause 5.5.1 for each user slot.  The descriptor gives the kind of symbol, the
allocation and the cyclic shift.  The cell settings give the cell identity
and the hopping mode.

Sequence length
    The length M is that of the reference signal, by kind.  For DMRS (TS 36.211
    clause 5.5.2.1) M = 12 N_PRB.  For SRS (clause 5.5.3.1) M = m_SRS 12 / K_TC
    with K_TC = 2, so M = 6 m_SRS.  The descriptor carries m_SRS / 4, so an SRS
    user has M = 24 n4.  The table, N_ZC and hopping are chosen from M, never
    from the PRB count.

Subcarriers
    A DMRS user occupies subcarriers k = k0 + m, with k0 = 12 first_prb.  An
    SRS user occupies every second subcarrier, k = k0 + 2m with
    k0 = 12 first_prb + k_TC.  In both cases m = 0 to M - 1 is the sequence
    index.  The comb spacing K is 1 for DMRS and 2 for SRS, and the span of
    the user's subcarriers is S = K M.

Base sequence
    For M = 12 and M = 24 the base sequence is exp(j phi(m) pi / 4), with phi
    from TS 36.211 Table 5.5.1.2-1 and Table 5.5.1.2-2 at row u.  For M of 36
    and more it is the Zadoff-Chu sequence of clause 5.5.1.1,
    x_q(n) = exp(-j pi q n (n + 1) / N_ZC) with n = m mod N_ZC, where N_ZC is
    the largest prime below M, q = floor(qbar + 1/2) + v (-1)^floor(2 qbar)
    and qbar = N_ZC (u + 1) / 31.

Group and sequence hopping
    The group number is u = (f_gh + f_ss) mod 30 (clause 5.5.1.3).  With group
    hopping enabled, f_gh = (sum over i = 0 to 7 of c(8 ns + i) 2^i) mod 30,
    with the pseudo-random sequence c of clause 7.2 initialized with
    c_init = floor(N_ID / 30).  Otherwise f_gh = 0.  For DMRS
    f_ss = (N_ID + delta_ss) mod 30, and for SRS f_ss = N_ID mod 30.  The
    sequence number v is c(ns) when sequence hopping is enabled, group
    hopping is disabled and M is 72 or more, with c_init =
    floor(N_ID / 30) 32 + ((N_ID + delta_ss) mod 30) (clause 5.5.1.4).
    Otherwise v = 0.  The slot ns is the one that ``in_symbol`` carries.

Pseudo-random sequence
    c(n) = (x1(n + 1600) + x2(n + 1600)) mod 2, with x1(0) = 1 and x1(i) = 0
    for i = 1 to 30, x1(n + 31) = (x1(n + 3) + x1(n)) mod 2,
    x2(n + 31) = (x2(n + 3) + x2(n + 2) + x2(n + 1) + x2(n)) mod 2, and the
    first 31 values of x2 the bits of c_init, least significant first.

Cyclic shift
    The regenerated sequence is x(m) = exp(j alpha m) rbar(m), with
    alpha = 2 pi n_cs / 12 for DMRS (clause 5.5.2.1.1) and
    alpha = 2 pi n_cs / 8 for SRS (clause 5.5.3.1).  The controller computes
    n_cs for DMRS from its own parameters and sends it in the descriptor.  The
    shift is applied here and only here.  The tap delays below are measured
    from the user's own shifted sequence, so no unit applies the shift a
    second time.

Tap grid
--------

The scaled correlation is a least-squares fit only when the taps of one user
are orthogonal over its subcarriers.  The taps of user u therefore lie on
the grid of 2048 / S samples, at an integer step s.  Tap t has the delay
d(t) = t s 2048 / S samples, for t = 0 to n_taps - 1, so its basis is

    b(u,t,m) = x(m) exp(-j 2 pi m t s / M).

Over the user's M subcarriers two taps t and t' are orthogonal when
(t - t') s is not a multiple of M, which holds because (n_taps - 1) s < M.

The window of a user is given in cyclic-shift positions by the descriptor
field ``span``.  A delay moves a user's energy toward the lower shifts, so
span is the distance from the user's shift down to the next lower
co-scheduled shift, counted cyclically (modulo 12 for DMRS and 8 for SRS).
A user alone on its allocation has the largest span.
One position of DMRS is M / 12 grid steps, and one position of SRS is
2 pi / 8 of phase per comb subcarrier, which is M / 8 grid steps.  The
window is therefore W = span M / 12 grid steps for DMRS (span N_PRB), and
W = span M / 8 for SRS (span 3 n4).  The user has n_taps = min(8, W) taps at
the step s = floor(W / n_taps).  For example, a 1-PRB DMRS user with span 1
has one tap, and a 100-PRB DMRS user with span 1 has 8 taps at a step of 12.

Co-scheduled users on one allocation share one orthogonal grid, because
their cyclic shifts are whole multiples of a position.  Users whose
subcarrier sets intersect without being equal break the orthogonality.  The
block processes them as described, so that their taps are no longer the
least-squares fit, and sets STATUS.overlap when the symbol's processing
ends.

Number formats
--------------

Every value is a two's complement integer unless it is called unsigned.
round(x) is floor(x + 1/2).  sat16 limits a value to -32,768 to 32,767.
An arithmetic shift right (>>>) rounds toward minus infinity.

=================  ======================================================
quantity           format
=================  ======================================================
RE, I and Q        16 bits each, I in bits 15:0 and Q in bits 31:16
phase              24 bits unsigned, turns times 2^24, modulo 2^24
Zadoff-Chu phase   32 bits unsigned, turns times 2^32, modulo 2^32
twiddle            16 bits, amplitude 32,767
accumulator        40 bits each for I and Q
tap h              16 bits each for I and Q, in RE units
=================  ======================================================

Sequence phase
    The phase psi(m) of x(m) is the sum of the base phase and the shift
    phase, each kept by recursion over m with no multiplier.

    - Tabulated base phase: phi(m) 2^21.
    - Zadoff-Chu base phase: z(0) = 0, a(0) = D and, for each step,
      z(n + 1) = z(n) - a(n) and a(n + 1) = a(n) + D, all modulo 2^32,
      with D = round(2^32 q / N_ZC).  When n reaches N_ZC, z and a start
      again from 0 and D.  The base phase is z >> 8.
    - Shift phase: c(0) = 0 and c(m + 1) = c(m) + E modulo 2^24, with
      E = round(2^24 n_cs / 12) for DMRS and E = n_cs 2^21 for SRS.

Ramp
    rho(0) = 0 and rho(m + 1) = rho(m) + G modulo 2^24, with
    G = round(2^24 s / M).

Tap phase and twiddle
    The phase of tap t at index m is theta = psi(m) - t rho(m) modulo 2^24.
    Its table index is i = ((theta + 2^13) >> 14) mod 1024, with quadrant
    i[9:8] and offset j = i[7:0].  With C[n] = round(32767 cos(2 pi n / 1024))
    for n = 0 to 256, the twiddle (b_I, b_Q) is (C[j], C[256-j]),
    (-C[256-j], C[j]), (-C[j], -C[256-j]) or (C[256-j], -C[j]) in quadrants
    0 to 3.

Estimation
    p_I = y_I b_I + y_Q b_Q and p_Q = y_Q b_I - y_I b_Q, each 33 bits.  Each
    tap accumulates p >>> 4 in its 40-bit accumulators, which cannot
    overflow over 1,200 subcarriers.

Windowing
    With R = round(2^24 / M), h = sat16((acc R + 2^34) >>> 35) for I and Q.
    The tap is cleared when h_I^2 + h_Q^2, as an unsigned 32-bit value, is
    below THRESHOLD, and taps at t >= n_taps are 0.  The profile word of one
    user and antenna holds tap t in bits 32t+31 to 32t, with I in the low half.

Reconstruction
    For every tap of every user that occupies k, c_I = h_I b_I - h_Q b_Q and
    c_Q = h_I b_Q + h_Q b_I.  The sums over the taps are exact.  Then
    r = (sum + 2^14) >>> 15 and the cleaned RE is sat16(y - r) for I and Q.

Every estimation product is truncated before it is summed, and every sum in
both passes is exact, so the result does not depend on the order of the taps
or on ``LANES``.

User table and descriptors
--------------------------

The uplink controller sends one 48-bit descriptor for each user of a
reference symbol.  The block keeps them in a 16-entry user table.

==========  ==========  ===================================================
bits        field       meaning
==========  ==========  ===================================================
4:0         slot        slot ns, 0 to 19
5           kind        0 DMRS, 1 SRS
12:6        size        DMRS N_PRB, 1 to 100; SRS n4 = m_SRS / 4, 1 to 24
19:13       first_prb   first PRB of the allocation, 0 to 99
20          comb        SRS k_TC, 0 or 1; ignored for DMRS
24:21       cs          DMRS n_cs, 0 to 11; SRS n_cs, 0 to 7
28:25       span        window in cyclic-shift positions; DMRS 1 to 12,
                        SRS 1 to 8
47:29       reserved    ignored
==========  ==========  ===================================================

A descriptor whose slot, size, span or shift is out of range, or whose
allocation ends beyond PRB 99 (first_prb + size > 100 for DMRS,
first_prb + 4 n4 > 100 for SRS), is accepted and discarded, and sets
STATUS.invalid.  A discarded descriptor sets one STATUS bit, and the checks
are made in the order invalid, late, toomany.  The sender must give
``in_symbol`` a slot of 0 to 19.

A symbol is named by its key 2 ns + kind, 0 to 39, so that the DMRS of a slot
comes before its SRS.  The set of users of a symbol closes when the symbol's
first beat (``in_first``) is accepted.  At that beat the valid entries with
the symbol's key that are not bound are bound to the symbol, in ascending
entry order, as user slots 0 upwards.  A descriptor is judged against the
key of the last symbol whose first beat was accepted.  When (key - last key)
mod 40 lies in 1 to 20 it is for a future symbol and is written into the
lowest free entry.  Otherwise it is late, and it is accepted, discarded and
sets STATUS.late.  Until the first symbol after a reset every descriptor
counts as future.  A descriptor that would be the ninth unbound entry with
one key is discarded and sets STATUS.toomany.  A symbol with no entries
passes through unchanged.

A descriptor stored in the cycle in which a flush or a symbol's end frees
entries takes the lowest entry that was free before that cycle.  An entry
whose symbol does not arrive stays in the table until a flush and binds to
the next symbol with its key, so the controller flushes the descriptors of a
symbol that it knows was skipped.

Entries bound to a symbol are released in the cycle after the symbol's last
cleaned RE leaves the tap array.  ``desc_ready`` is low while the entries in
use and the descriptors still being judged would fill all 16 entries (the
interface document, section Descriptor stream).  At the limiting turnaround
8 entries are in processing and 8 in setup.

Throughput and turnaround
-------------------------

================================  =============  ===============================================
figure                            value          derivation
================================  =============  ===============================================
cycles in a subframe              1,105,920      1 ms at 1,105.92 MHz
RE-antennas in a subframe         28,800         3 reference symbols x 9,600
allowance                         38.4 cycles    1,105,920 / 28,800
pass cycles at LANES = 4, 5, 6    32, 26, 22     2 ceil(64 / LANES) per RE-antenna
symbol ends in a subframe         285.9, 785.9,  DMRS in symbols 3 and 10, SRS in symbol 13
                                  1,000.0 us
chain turnaround                  max(T, 2T -    three symbols queue on one tap array
                                  214.0625,
                                  3T - 500)
largest T                         286.7 us       317,030 cycles, 33.02 cycles a RE-antenna
================================  =============  ===============================================

T is the time from a symbol's last ingest beat to its last egress beat with
the tap array idle at its arrival and ``out_ready`` high.  At LANES = 4 the
two passes take 307,200 cycles of a symbol at the full window, which leaves
9,830 cycles for pass changes, windowing and pipeline fill.  Windowing of one
antenna takes at most 400 cycles and each pass change at most 100 cycles.

Sequence setup for a symbol (pseudo-random sequence, u, v, q, the recursion
constants and the tap grid) starts at the symbol's first beat and ends within
2,400 cycles, which is the time the symbol's own ingest takes at one beat a
cycle.  It runs while the previous symbol is processed, into a second bank of
slot parameters.  A descriptor that arrives before its symbol's first beat
therefore never delays the symbol.

Units
-----

=============  ==============================  ==================================================
unit           module                          function
=============  ==============================  ==================================================
ingest         ``rsc_ingest``                  sends each beat with its word and half to the free bank
buffer         ``rsc_symbol_buffer``           10 SRAM wrappers in four columns, a write and a read register a column
regenerator    ``rsc_regen``                   slot setup, sequence and ramp recursions, sequence bundles
tap array      ``rsc_tap_array``               LANES lanes, user selection and RE broadcast, sum across lanes
tap lane       ``rsc_tap_lane``                twiddle table, complex multiplier, accumulators of its taps
windowing      ``rsc_window``                  1/M scaling, noise threshold, profile macro
egress         ``rsc_egress``                  packs four cleaned REs a beat, credits to the tap array
sequencer      ``rsc_sequencer``               user table, registers, symbol schedule, pass control
register port  ``rsc_reg_port``                ``clk_reg`` side of the port and its handshake into ``clk_core``
wrappers       ``rsc_sram_256x256``,           every macro, clock gate, synchronizer and reset synchronizer
               ``rsc_sram_clock_gate``,
               ``rsc_clock_gate``,
               ``rsc_sync``,
               ``rsc_reset_sync``
=============  ==============================  ==================================================

Tap lanes
~~~~~~~~~

The 64 tap slots are numbered 8u + t.  Lane l serves the slots l + LANES j
for j = 0 to ceil(64 / LANES) - 1 that are below 64, one a cycle in that
order, and keeps their accumulators.  The tap array selects the phase and
ramp of the step's user next to the bundle registers, so each lane receives
48 bits rather than the 384-bit bundle.  At LANES = 4 all lanes serve one
user in each step and share one selection.  A slot whose user does not occupy the
subcarrier contributes nothing, and a slot at t >= n_taps of its user holds
zero.  During reconstruction each lane sums its own slots in a one-cycle
accumulator loop, and the lane sums are added in a pipelined tree.  After
windowing the accumulators hold the taps h.

Memories
~~~~~~~~

Every macro is fakeram7_256x256, 256 words of 256 bits with one port.  A
read returns the word after the rising edge at which ``ce_in`` is high and
``we_in`` low.  The shipped simulation model ORs writes into the word, so
the bench and gate simulation use a model that writes whole words.

From release 1.1 each macro's clock passes a clock gate in its wrapper
(``rsc_sram_256x256``), whose enable is the macro's own ``ce_in``.  The gate
(``rsc_sram_clock_gate``) is the kit's x8 clock-gate cell, since it drives
the macro's 25 fF clock pin alone and an x2 cell's slew there is more than
twice the 60 ps limit at SS.  The macro
therefore sees a rising edge in every cycle that reads or writes it and in no
other cycle of ``func``, and in every cycle of ``shift``, where the gate's
test enable holds it open.  The Clocks, resets and modes section gives the
gate's timing and the Power section the reason.

=============  ======  ===========================================================
memory         macros  organization
=============  ======  ===========================================================
symbol buffer  10      bank b in macros b0 to b4; word w = 150 a + floor(k / 8) of
                       antenna a in macro floor(w / 256) at row w mod 256; RE k in
                       bits 32 (k mod 8) + 31 to 32 (k mod 8)
profile        1       word 128 set + 8 entry + antenna; set is the symbol count
                       modulo 2
=============  ======  ===========================================================

Each column assembles a word from two beats in its own write-data register
and writes it when the second half arrives, so only 128 bits travel from the
ingest to the columns.  On the read side each column reads the word of the
next RE and registers that RE alone, so only 32 bits a column travel to the
tap array.  The fakeram model gives no read data after an edge that is not
a read, so a word is read once for each of its REs.  With the gated clock the
read data stays at the macro's output until the macro's next access; the
column still takes it only in the cycle after the read, through the
``selected`` flag that the read itself sets.  In a pass the lanes need one RE
every ceil(64 / LANES) cycles, and a pass-through subcarrier at most one a
cycle, which is within the rate of one access a cycle.

Register reads
~~~~~~~~~~~~~~

The register port passes each request into ``clk_core`` as one access, which
the sequencer serves.  The sequencer decodes the address in the cycle of the
access and takes the value from its registers in the next cycle.  A PROFILE
address instead loads the profile word and tap into the tap address
registers and starts a read of the profile macro, which the windowing serves
once it is not writing the macro.

From release 1.2.1 the sequencer holds one more register,
``profile_filled``.  The logic reset clears it, and ``symbol_end`` sets it,
in the cycle where the last reconstruction pass of a symbol ends.  While
it is clear, a PROFILE address is decoded as an unlisted address, so the read
returns 0 without reaching the profile macro or waiting on windowing.  The
register is set at the same edge as the symbol count that SYMBOLS reads, so
an access in the cycle of ``symbol_end`` reads PROFILE as 0 but SYMBOLS with
the ended symbol counted (the interface document, section Collisions).

Size
----

The plan estimated about 50,000 standard cells at LANES = 4.  The
synthesized netlist of the frozen RTL has 62,746 standard cells and 11
macros at LANES = 4, the smallest value that the plan allows, and 74,252
cells after placement, the tree and repair.  The table gives the cells by
unit from the same synthesis with each unit kept as a module (``make
synth-units``), which counts 63,343 in all, 0.9% more than the flat netlist,
because nothing is shared across the units' edges.

==================================  ========  =========  ==========
unit                                estimate  cells      registers
==================================  ========  =========  ==========
tap array, with its lanes           26,000    33,220     7,817
regenerator                         5,000     13,619     3,843
windowing                           5,000     4,702      815
sequencer and register port         5,000     5,241      1,409
symbol buffer and profile           6,000     4,272      1,487
ingest and egress                   4,000     2,257      716
clock gates, reset and top          1,000     32         8
total                               52,000    63,343     16,095
==================================  ========  =========  ==========

The clock gates are counted inside the units that own them, so the last row
holds only the reset synchronizers and the top's cells.  The excess lies in
the tap array and the regenerator, and has two causes.

* Every register of the kit has an inverted output only, so synthesis adds
  an inverter for about nine in ten registers.  The design has 14,695 such
  inverters (INVx1), 7,495 of them in the tap array and 3,278 in the
  regenerator, which the estimate did not count.  Without them the design
  would have about 48,000 cells.
* The regenerator keeps two descriptor sets for each of its eight slots,
  the one in use and the one being set up for the next symbol, each of
  about 100 bits, and a 32-bit phase and step, a 24-bit shift phase and an
  11-bit index for each slot, so that every slot steps its sequence in one
  cycle.  With the setup engine the unit has 3,843 registers, where the
  estimate allowed about 5,000 cells for the whole unit.

The tap array's accumulators are as planned (64 of 80 bits, 5,120
registers).  Its other 2,697 registers are the operand, twiddle and
multiplier pipeline of the four lanes and the sum across them, which the
904.2 ps clock needs.  The design
is neither cut nor padded to meet the estimate, and it stays below the
specification's ceiling of 100,000 cells with a margin of 37%.

Clocks, resets and modes
------------------------

==============  ===========  =================  ===========================================
clock           port         period             use
==============  ===========  =================  ===========================================
``clk_core``    clk_core     904.2 ps           all processing, both streams, descriptors
``clk_reg``     clk_reg      4.0 ns             register port, asynchronous to ``clk_core``
==============  ===========  =================  ===========================================

==========  =================================  ==============================
mode        clocks                             settings
==========  =================================  ==============================
``func``    as above                           test_mode = 0, scan_en = 0
``shift``   both at 10 ns, timed together      test_mode = 1, scan_en = 1
==========  =================================  ==============================

Each reset input is active low and asynchronous to its clock.  Its assertion
and its release are both synchronized in the reset synchronizer of its own
domain, so that the ports' neighbours never see an output change at an
arbitrary time.  The synchronizer gives two resets.  The port reset clears
every ready, valid and acknowledge flop one edge before the logic reset
clears the logic behind them, and it is released one edge after the logic
reset.  A port therefore never accepts a transfer while the logic behind it
is in reset, and a transfer accepted at the edge where its port reset takes
effect is completed by logic that is not yet in reset.  Functional flops use
a synchronous reset, because no ASAP7 scan flop has an asynchronous one.

===========  =====================================  =====================================
event        clk_core domain                        clk_reg domain
===========  =====================================  =====================================
port reset   3 or 4 edges after the input falls     3 or 4 edges after the input falls
logic reset  one edge after the port reset          one edge after the port reset
release      logic 3 or 4 edges after the input     logic 3 or 4 edges after the input
             rises, port one edge later             rises, port one edge later
minimum      40 clk_core cycles (36.2 ns)           8 clk_reg cycles (32 ns)
length
===========  =====================================  =====================================

The synchronizer is a plain two-flop chain whose first stage feeds only the
second, followed by the port and logic reset flops.  A ready, valid or
acknowledge flop therefore falls at the fourth or fifth edge after the reset
input falls.

Clock gates stop the lanes, the accumulators, the regenerator and the write
path while they are idle.  The logic reset is ORed into every gate's enable,
because a gated flop with a synchronous reset would otherwise never see the
edge that resets it.  The SRAM clock gates are the exception: a macro has no
reset, and its ``ce_in`` comes from a register that the logic reset clears.
An access registered at the last edge before the logic reset still gets its
edge, one edge into the reset, and after that the macro gets no edge until
the first access after the reset is registered.

Each SRAM clock gate latches ``ce_in`` while its clock is low and passes the
next rising edge when it was high, so the gate's enable has the same meaning
as ``ce_in`` at the macro: an access registered at edge n is done at edge
n + 1, including an access registered at the first edge after the logic
reset.  The enable is the output of a register (the column's ``enable``
flops in the symbol buffer, ``ram_enable`` in the windowing) with no logic
after it.  It must settle one setup time of the gate before the gate's clock
rises, and that clock rises ahead of the registers' clock by the macro lead
of the Floorplan section plus the gate's own delay, about 70 + 50 ps at SS,
which leaves the enable about 700 ps of the 904.2 ps period.  It changes
only after the gate's clock has risen, while the gate's latch is closed, so
the gate cannot glitch.  The
gate's test enable follows ``test_mode`` or ``scan_en`` like every other
gate.  In ``shift`` the macros are therefore clocked on every edge, and they
may write while the chains shift, since ``ce_in`` and ``we_in`` come from
scan flops; no test reads their contents.  The minimum length covers the synchronizer, the two
reset stages and at least two running edges with the logic reset asserted.
The core reset also clears the core side of the register handshake, whose
request flop is on ``clk_reg``.  When both resets start together, as at
power-up, that flop is cleared only after the register side's synchronizer,
up to 5 ``clk_reg`` edges.  The core reset therefore lasts at least 40
``clk_core`` cycles, so that the core never leaves reset while an unreset
request can still reach it.  This covers a register reset that starts no
later than the core reset, which is the rule at power-up (the interface
document, section Resets).

A core reset alone clears the user table, the registers, both banks' state
and every pass in flight.  The symbol being received or sent is abandoned,
and the streams start again with a first beat.  The register port keeps
its request and repeats it when the core leaves reset.  A register reset
alone clears the register port's side of the handshake.  The core finishes
the access that it has already seen and then waits for the request to fall,
so a write in flight when the register reset is asserted may or may not be
done.  The outcomes of a core reset on an access in flight are given in the
interface document.

Floorplan
---------

The die is rectangular at exactly 1:1.4, and the core lies inside it with a
margin of about 1 um.  Utilization is standard-cell area, with scan flops,
over the core area less the macros, and starts at 56%.  The core area is
therefore A_macro + A_std / 0.56, with A_macro = 11 x 33.25 x 84 =
30,723 um2.  The synthesized netlist of commit 3b3af9b with scan flops has
A_std = 10,581 um2, which gives the figures below (layout of commit d581b40).

=====================  =================================================
item                   value
=====================  =================================================
die                    190.105 x 266.147 um (1:1.4000)
core                   188.028 x 264.060 um, 49,651 um2
starting utilization   55.90%
macro columns          A at x 5.08, B at 56.11, C at 89.48, D at 155.79 um
channel 1 (A to B)     17.79 um, 4,911 um2 of cells, and the empty slot of B
channel 2 (C to D)     33.13 um, 5,671 um2 of cells
starting density       68.2% in both channels
=====================  =================================================

From release 1.1 the die width (190.105 um) and the place of column B
(56.106 um) are held in the flow's settings at the figures of the table, so
that a later netlist keeps this outline, these macro places, the pins and the
grid.  The floorplan stage then only checks that the netlist still fits, at
a utilization of at most 57%.  The netlist of release 1.1 fills 10,551 um2,
55.74% of the same core, and that of release 1.2 10,642 um2, 56.22%, with
the spare groups' 178.5 um2 on top (section ECO provisions).

The macros stand unrotated (R0 or MY) in four columns of three tiers, 252 um
high, with the pins of A and B facing channel 1 and those of C and D facing
channel 2.  Column B holds bank 0's ram3 and ram4 with its middle slot empty,
and column D holds bank 1's ram3 and ram4 with the profile macro between
them.  Each channel's width comes from the cell area of the units assigned to
it, the SRAM interface registers and room for hold buffers at the pin edges
included, so that both start at one density.  Channel 1 takes the ingest,
the egress, three of the four lanes and the symbol buffer's shared read path,
and channel 2 the fourth lane, the user selection, the regenerator, the
windowing, the sequencer and the register port.  The west ports enter
channel 1 over column A, and the north ports enter from the middle of column
C to the middle of column D.  The bands above and below the columns are
blocked to cells, and the channel mouths are kept at 40% density, because
every route between the channels and along the columns passes there.

The SRAM clock pins hang on their wrappers' clock gates (on buffers of
their own up to release 1.0), each placed beside the macro's clock pin and
fed from the tree about 70 ps ahead of the registers that feed the macro at
the slow corner, so the 55 ps of SRAM input hold needs few buffers.  The
tree builder never sees these gates: they are taken off the clock before it
runs and fed afterwards, so the registers' tree is built as in release 1.0.  The ``clk_reg`` tree is delayed at its root to the mean
latency of ``clk_core``, because in ``shift`` both clocks come from one
tester clock.

Power grid
----------

The grid has M1 and M2 rails, M5 straps of 0.12 um on a 2.16 um pitch, M6
straps of 0.288 um on a 4.8 um pitch, M7 straps for the via stacks, and an M8
and M9 mesh.  Each macro gets M5 straps over its M4 supply pins.  The bumps
of each rail stand on a 50 um pitch with the rails interleaved, each a set of
feed points under a 16 um pad on M9 (``scripts/power_sources.py``).  A drop
estimate per bump column at 94 mW, before the grid was frozen, gave 1.17% on
VDD and 0.78% on VSS, worst at the column over channel 2, so the straps were
kept at these widths.

Power
-----

Power is judged on the bench's sustained workload at the signed-off period,
with extracted parasitics, and the limits set a goal of at most 90.0 mW.
Each macro is charged the requirements' 4 mW on top of its own view, 44.0 mW
for the eleven, which no design change removes.  The breakdown of release 1.0
(run record 12) gave 116.08 mW, of which the macros' views charged 34.2 mW:
1.345 pJ at every clock edge, whether the macro is accessed or not, and
0.13 mW of leakage a macro.  The workload accesses a symbol-buffer macro in
0.9 to 1.3% of its cycles and the profile macro in 0.02%, so nearly all of
that charge paid for edges that did nothing.  Release 1.1 gates each macro's
clock with its ``ce_in`` (Memories section), which removes about 32 mW at
the cost of eleven clock gates.

The other large shares of release 1.0 are the tap array's registers, logic
and clock (30.2 mW), whose lanes run in both passes of every antenna, and
the clock tree and the clock gates (7.6 mW in all).  They are not changed in
release 1.1; run record 12 gives the estimates and the reasons.

Test and scan
-------------

Scan uses mux-D flops (SDFH), swapped in after the floorplan and stitched by
location after a first global placement into 8 chains, within 5% of each
other in length, with a lockup latch where a chain passes from one clock to
the other.  No chain ends on a synchronizer's first stage.  In ``shift`` mode
both clocks run at 100 MHz and every clock gate is open, the SRAM clock
gates included, because its test enable follows ``test_mode`` or
``scan_en``.

ECO provisions
--------------

From release 1.2 the block is ready for a fix that changes the metal layers
alone.  It carries spare groups spread over its logic, a revision field that
a metal change sets, and a scripted stage that reroutes such a change on
metal and vias and keeps every base layer.

Spare groups
~~~~~~~~~~~~

Each group holds the cells below, chosen from those that the netlist uses
most (INVx1 15,454, SDFHx1 15,280, BUFx2 5,852, OR2x2 2,573, AND2x2 2,501,
AO21x1 1,526, XOR2x2 1,115, NOR2x1 1,006 and NAND2x1 609 in release 1.1's
layout) for the fixes that a block of this kind expects.

==============  =========  ==================================================
cell            per group  fixes
==============  =========  ==================================================
SDFHx1          3          a new register bit
INVx1           4          an inverted condition, Q from the flop's QN
NAND2x1         3          an added condition, a synchronous reset
NOR2x1          3          an added condition, a synchronous reset
AND2x2          2          a gate on read data, an added condition
OR2x2           2          an added term, a sticky bit's set
AO21x1          2          an added term with its condition
AO22x1          2          a mux select, a register enable
XOR2x2          1          an inverted or compared bit
BUFx2           2          a hold delay (the flow's hold buffer), a repeater
TIEHIx1         1          a constant changed to 1
TIELOx1         1          the group's tie, and a constant changed to 0
==============  =========  ==================================================

A group is 26 cells and 2.97 um2, placed as five rows of cells 2.7 um wide
(2.7 x 1.35 um before legalization).  One group serves one fix of each kind,
or two register bits each with an enable and a synchronous reset (a flop, an
AO22x1, two INVx1 and a NOR2x1 each) and a third with a synchronous reset
alone.

Sixty groups take 178.5 um2, 1.66% of the standard-cell area at their
placement and about 1.5% of the final layout's (fill, taps and decap aside).
The share is chosen between the bounds of 1% and 3% for two reasons.  At 1%
a group would hold about 16 cells, too few for a register bit beside one fix
of each other kind.  Each point of utilization adds as much to the channels'
density, where the global route of release 1.1 already ended with a few edges
over capacity.  The synthesized netlist of release 1.2 fills 56.2% of the
core's free area, the floorplan's 57% bound reads the netlist alone, and the
spares come on top: 0.9 points at 1.5%, and 1.9 points at 3%.

Every standard cell lies within 30 um of a group's center.  The stage that
places them runs after the scan chains are stitched on the first global
placement.  It puts a group at the middle of the cells in each 24 um square
that holds at least 20 cells or ports, and then one at each cell or port
that no group reaches within 22 um, until all are reached.  The 8 um between
the 22 um of the stage and the 30 um of the limit is for legalization and
for the cells of the tree and of repair.  A port counts at the nearest place
that takes cells, where the next stage puts its buffer, so groups stand in
the west port strip and along the north edge too.  No group stands on a
macro's halo, on the 3 um in front of a macro's pins, in a channel mouth or
in the bands above and below the columns, so that no group narrows a routing
channel where every route turns.  Groups are legalized with the other cells
and stand between the taps, fill and decap like any cell.

Spare connections
~~~~~~~~~~~~~~~~~

Every input of a group, the flops' CLK, D, SE and SI included, is tied to
the group's own TIELOx1, and every output is left open.  A tied-low input
leaves each gate at a constant output, so the spares draw leakage only.

The spare flops' clocks are tied low, not hung on a leaf of the tree.  On
the tree, the 180 flops would load it with about 86 fF of clock pins,
charge clock power at every edge (about 0.2 mW at release 1.1's figure of
1.2 uW a register), and take part in skew balancing and hold repair, for
flops that hold nothing.  A later fix joins a spare flop's CLK to the
nearest leaf net of its clock, which is at most a group's reach away, and
that fix's sign-off times the leaf with its added pin.  The flops have no
reset pin (no ASAP7 scan flop has one); a register bit built from spares
takes its synchronous reset through a NOR2x1 or an AND2x2 of its group.
Scan enable and scan input are tied low, so no spare joins a chain: the
eight chains, their lockups and their flush are those of the logic alone.
A spare flop powers up in an unknown state, keeps it, since its clock never
rises, and drives nothing.

The layout holds the gates, the tie cells and the tie nets against repair,
so that no repair step resizes, buffers or removes them.  The flops are not
held, since the tree builder refuses a held register even off the tree, and
with every pin tied no repair step reaches them.

A fix joins a spare flop's CLK to the leaf net of the clock, or the output of
the clock gate, that the new register belongs to.  A group stands within
30 um of every register, so a leaf of the tree is always near, but the
nearest leaf of a given gated clock or of ``clk_reg`` may be further, and the
fix's sign-off times the leaf with its added pin.  Groups hold no clock gate,
lockup latch or tree buffer, so a fix that needs a new clock gate is not a
metal-only fix.  A spare flop in use stays off the scan chains unless the fix
also threads it into one.

Revision field
~~~~~~~~~~~~~~

The ID register reads 0x525343 in bits 31:8 and the revision in bits 7:0,
0x01 in release 1.2 and 0x02 in release 1.2.1.  From release 2.0.1 the
revision's bits 7:4 give the speed grade and bits 3:0 the metal revision
(section Release 2.0.1).  Each revision bit comes from
a pair of cells of its own in ``rsc_revision``, a TIEHIx1
(``rev_bit[i].u_high``) and a TIELOx1 (``rev_bit[i].u_low``), and is wired
to one of them.  The other stands beside
it with its output open.  Both are kept through synthesis (a keep attribute)
and layout (held against repair), and no cell serves two bits.  The read
multiplexer sees each bit only through a cell's output pin, which synthesis
can't evaluate, so it can't fold the revision into the multiplexer's logic.
A metal change moves the bit's load pins from one cell's output to the
other's, which sets any revision one bit at a time.

Metal-only ECO
~~~~~~~~~~~~~~

A metal-only ECO starts from the routed database of the release, after fill
and decap.  Its patch names the spare pins to connect to which nets, the
pins to take off their nets, and the revision to set.  The stage applies the
patch, removes the wires of every net whose pins changed, routes those nets
again on the signal layers, and writes the DEF and GDS.  It adds, removes,
resizes and moves no cell, filler, tap or decap.

The stage routes the whole design globally to set up the incremental route,
and the detailed router may move wires of untouched nets beside the changed
ones, on metal and vias only.  The kit's technology LEF has no antenna rules,
so the antenna check finds nothing, and a fix that adds no cell could add no
diode; the router's choice of layers is the only antenna measure.

The change is first written as RTL, and its netlist is synthesized from that
RTL.  The ECO'd layout is then signed off in whole, with the start
database's base layers, pins, pin order and outline kept and checked
unchanged, equivalence against the new RTL's netlist, the bench and the
gate-level runs of the new RTL, and the layout, routing, DRC, LVS, timing,
power and drop checks.  An own check lists the masks that differ, from a
comparison of the two GDS files layer by layer, and fails unless all are
metal or via masks, or when V0 or the power-only masks M8, M9, V7 and V8
differ.  A spare flop keeps its instance name,
and equivalence pairs it with the new RTL's register by its function.  An own
comparison lists the cells, places, nets and wires of both layouts as well.
The testbench, the model and the test cases expect the ID of their grade,
0x52534302 for release 1.2.1 and 0x52534312 for release 2.0.1 of the
1,228.8 MHz grade, and the PROFILE rule (the interface document, section
Register port).  A later fix that changes the revision or the function
changes them with it.  The trial of release 1.2 (run record 15) was not released and is
retired.

Clock latency
~~~~~~~~~~~~~

The spares add no clock pin to the tree, so the tree of release 1.2 is built
as release 1.1's.  The mean clock arrival at the registers of each clock
stays within 10 ps of release 1.1's at SS, TT and FF, so that a chip top
balanced to release 1.1 needs no change.

Release 1.2.1
~~~~~~~~~~~~~

Release 1.2.1 is the first metal-only ECO on release 1.2 (commit 49a2c18).
It reuses every base layer of release 1.2 and makes only the metal and via
masks again.  Its function change is the PROFILE rule of the interface
document, section Register port, by which a PROFILE read returns 0 until the
first symbol after the last core reset has ended.  In release 1.2 such a
read returns whatever the profile macro holds, its power-up contents after
power-up, and a host can't tell them from taps.  The rule does not cover an
entry that no symbol has written since power-up, which still reads the
macro's power-up contents once the first symbol has ended.  The revision
becomes 0x02.  The layouts' figures are in run record 17.

The change is one register bit, ``profile_filled`` (section Register reads),
and five gates, which the spare groups hold.  The register's clock joins a
leaf of the existing tree, no clock gate is needed, and the revision moves
on its cell pairs, so no cell is added, removed, resized or moved.

In the netlist of release 1.2 one AND3x1 (``_079675_``, net ``_027780_``)
computes the profile address term P, address bits 15:10 equal to 000100.
P feeds two gates.  The OR3x4 ``_093076_`` takes the access pulse, the write
bit and P, and gives the inverse of the read access.  The inverter
``_079676_`` gives the inverse of P (net ``_027781_``) to the OR3x4
``_094115_``, which gives the inverse of the profile access start.  The
patch replaces P by P AND ``profile_filled`` at both gates, which is the
whole change of the read path.  The tap address registers keep loading on
the profile access start, as the RTL writes it.

================  =====================================================
spare cell        connection
================  =====================================================
spare_57_sdfh_0   the register, D from spare_57_nor2_0, CLK on
                  ``clknet_leaf_96_clk_core``, QN the inverse of
                  ``profile_filled``
spare_57_and2_0   AND2 of QN and net ``_043049_``, the symbol counter's
                  hold select (the logic reset clear and ``symbol_end``
                  low), so high while the register stays clear
spare_57_nor2_0   NOR2 of the logic reset (net ``net21673``) and
                  spare_57_and2_0, to the register's D
spare_57_buf_0    QN to the two gates of group 51, about 70 um away
spare_51_nor2_0   NOR2 of ``_027781_`` and the buffered QN, P AND
                  ``profile_filled``, to pin C of ``_093076_``
spare_51_or2_0    OR2 of ``_027781_`` and the buffered QN, its inverse, to
                  pin A of ``_094115_``
================  =====================================================

The register's D is therefore 0 while the logic reset is asserted, and
otherwise ``profile_filled`` OR ``symbol_end``, as in the RTL.  The first
plan took ``_043049_`` for the counter's increment enable and fed it to an
OR2x2, which set the register at the first edge after the reset.  The review
of the plan found that net to be the hold select (design review, Release
1.2.1), and equivalence failed on that plan's first layout.  Group 57
stands beside the sequencer's read registers, about 5 um from
``read_pending``, and group 51 about 5 um from the two OR3x4 gates at the
north edge, among the register port's address flops.  The register's QN
reaches group 51 through spare_57_buf_0, about 70 um of wire.  The flop's
own QN drove that wire in the first whole sign-off of the kit-update
layout, and its slew at group 51 was 322 ps at SS against the limit of
320 ps.  The revision goes from 0x01 to
0x02 by moving the loads of revision bits 0 and 1 to the other cell of each
pair.

The stage removes and routes again, on metal and vias, only the nets whose
pins change.  These are the new nets, the two OR3x4 inputs, the revision
bits' nets and the tie nets that lost pins.  The detailed router may move
wires of nets beside them, as in any metal-only ECO.  The same patch applies
to both base layouts of release 1.2, the block's own and the kit-update
ECO's, whose instance and net names agree at every point that the patch
names.

The new register has no RTL name in the netlist, where it is
spare_57_sdfh_0.  Equivalence pairs it with ``profile_filled`` by its
function, as the trial of release 1.2 did with its register (run record 15).
Both store the register's value, with D its next state, so the pair has one
polarity.

The spare flop's SE and SI stay tied low, so the new register is on no
chain, and the chains and their flush are unchanged.  Scan can therefore
neither set nor read the register, and the flop and its two D gates are
neither controlled nor observed by the scan patterns.  Its QN is unknown to a
pattern and gates the profile address term, so the profile access start
can't be forced either: the load of the 11 tap address registers and the
set of ``profile_busy`` become untestable with it.  The review estimates 50
to 80 stuck-at faults from the structure (no pattern generation was run),
a small share of the block's, which scan leaves untested in release 1.2.1.

The flop's CLK joins ``clknet_leaf_96_clk_core``, the leaf that clocks
``read_pending`` and ``read_select``, and adds one clock pin to it, about
0.5 fF.  The tree is not built again, and the sign-off times the leaf with
the added pin and checks the mean latency against the bound above.  The
flop has no reset pin.  It takes 0 through its D at the first clock edge
with the logic reset asserted.  The four-state reset simulation sees that
through the PROFILE read before the first symbol in its passthrough case,
which must return 0.

Speed grade 1,228.8 MHz
-----------------------

A second speed grade runs ``clk_core`` at 1,228.8 MHz (40 x 30.72 Msps), a
period of 813.802 ps, from the RTL of release 1.2.1.  It is a new base on
the released kit, with its own netlist, placement, tree, routing and masks.
Its limits are ``signoff/dibba_rsc_fast.limits.toml``, its constraints
``constraints/fast/func.sdc`` and ``shift.sdc``, and its settings
``flow/fast/settings.tcl``, which are read after the shared ones and change
only what the grade needs.

Floorplan and clocking
~~~~~~~~~~~~~~~~~~~~~~

The grade keeps release 1.0's outline, macro places and orientations, tap
cells, pins, pin order and whole power grid, so that the chip top takes
either grade in one place, and no part of the floorplan may move.  The die,
the macro columns and the channel widths are those of the Floorplan
section.  The LEF abstract and the pin order must equal release 1.2's.

==============  ==========  ===========================================
clock           period      use
==============  ==========  ===========================================
``clk_core``    813.802 ps  all processing, both streams, descriptors
``clk_reg``     4.0 ns      register port, asynchronous to ``clk_core``
==============  ==========  ===========================================

In ``shift`` both clocks run at 10 ns from one tester clock.  The clock
uncertainty is 30 ps for setup and 8 ps for hold, on both clocks in both
modes.  Cells and nets carry a derate of 5% early and late, and the SRAMs,
whose timing view is typical only, 10% on their own delays.  Figures of
paths through the SRAMs are therefore estimates.  The port budgets keep
their absolute values, because the neighbour's side of a port path is a
register and a wire that a faster clock does not shorten.  The block's
share of each ``clk_core`` port path shrinks by the 90.4 ps that the period
loses.

=====================  ===============  ======================  =====================
ports                  external delay   inside, 904.2 ps grade  inside, this grade
=====================  ===============  ======================  =====================
``in_*``, ``out_*``    360 ps           514.2 ps                423.8 ps
``desc_*``             450 ps           424.2 ps                333.8 ps
``reg_*``              1,800 ps         2,170 ps                2,170 ps
crossings, resets      set_max_delay    904.2 ps                813.8 ps
=====================  ===============  ======================  =====================

The resets keep their minimum lengths in cycles, so the core reset's 40
cycles of ``clk_core`` last 32.6 ns in this grade, against 36.2 ns, and
still outlast the register side's five ``clk_reg`` edges (20 ns).

Path groups at 813.8 ps
~~~~~~~~~~~~~~~~~~~~~~~

``flow/fast/plan_paths.tcl`` reads a routed layout with its parasitics at
SS and the grade's functional constraints, and reports for each path group
its worst setup slack and the number of ends that fail.  It then moves the
cells of every failing path to their LVT twins, round after round until a
round moves none, then to their SLVT twins in the same way, and last sizes
single cells up where the path's end gains at least 0.5 ps.  A twin has the
same footprint, so the swaps cost no area.  The x1 SLVT flops, which the
released kit bans, stop at LVT.  Sizing ignores the room in the rows.
``make fast-plan-paths`` runs it on release 1.2.1's kit-update layout as
its sign-off extracted it, and ``PLAN_DEF`` and ``PLAN_SPEF`` name another
layout, such as the grade's final DEF and SPEF.

It stops when the parasitics do not fit the layout.  The table
gives the groups of release 1.2.1's kit-update layout that miss 813.8 ps,
in ps with the number of failing ends.  The first column is the sign-off of
that layout at 904.2 ps less 90.4 ps, the next four are plan_paths on the
same layout, and the last is plan_paths on the grade's second layout
(run 21), before any swap, on the flow's own extraction of that layout.
On the sign-off's extraction at SS, plan_paths reads that layout's worst
end at +15.7 ps, against the sign-off's +16.0 ps, and each group within
a few ps of the sign-off's figure.

================================  ============  ============  ============  ============  ============  =========
group                             sign-off      plan_paths    LVT           and SLVT      and sizing    grade
================================  ============  ============  ============  ============  ============  =========
regenerator phase recursion       -70.6 (119)   -71.4 (121)   -67.3 (63)    -67.5 (28)    -55.1 (18)    +31.0
regenerator ramp                  -33.6 (11)    -33.8 (11)    +14.1         +14.1         +14.1         +47.7
regenerator setup divider         -11.5 (5)     -11.6 (7)     +3.3          +3.3          +3.3          +93.0
lane twiddle and operands         -49.2 (59)    -55.4 (66)    -36.9 (18)    -34.8 (10)    -36.6 (7)     +63.0
lane partial products             -71.8 (295)   -72.0 (296)   -59.9 (174)   -9.9 (10)     -0.7 (1)      +25.3
lane products                     -65.9 (110)   -66.4 (112)   -57.2 (38)    +0.8          +0.8          +10.6
accumulator loop, estimation      -65.8 (37)    -65.9 (42)    -54.1 (16)    -10.3 (2)     +3.5          +44.3
accumulator loop, reconstruction  -56.6 (40)    -56.8 (41)    -35.6 (9)     +0.8          +0.8          +50.8
sum across lanes                  -44.6 (16)    -44.7 (16)    -16.6 (3)     +1.0          +1.0          +58.2
reconstruction to clean data      -53.6 (31)    -56.5 (31)    -26.8 (26)    -1.1 (1)      +19.5         +18.1
windowing squares and scaling     -68.3 (108)   -68.4 (109)   -58.2 (76)    -6.1 (2)      +0.3          +29.3
sequencer                         -32.0 (20)    -32.4 (21)    +5.6          +5.6          +5.6          +43.3
symbol buffer read data           -4.2 (2)      -14.1 (2)     +3.3          +3.3          +3.3          +62.3
ingest stream ports               -50.3 (5)     -50.2 (6)     -21.6 (1)     -13.8 (1)     -11.5 (1)     +20.8
whole design                      -71.8 (859)   -72.0 (882)   -67.3 (424)   -67.5 (54)    -55.1 (27)    +10.6
================================  ============  ============  ============  ============  ============  =========

A group is named by its ends: the registers of the regenerator's phase,
shift phase and Zadoff-Chu phase and step, its ramp, its divider, the
lanes' table index, magnitudes and operands, their partial products and
products, the accumulator ring (estimation) and the lane sums
(reconstruction), the sums across the lanes, ``clean_data``, the windowing's
squares, products and power, the sequencer, and the symbol buffer's read
data registers, which take one RE of each column's 256-bit word.  The
ingest stream group starts at ``in_valid``, ``in_data``, ``in_first``,
``in_last`` and ``in_symbol``, and its worst path ends at
``u_ingest.ready``.  The two accumulator loops close in one cycle by
requirement and take no stage.

The groups below meet 813.8 ps on both layouts.

=========================  ==========================  ==========  ==========
group                      bound                       kit-update  grade
=========================  ==========================  ==========  ==========
SRAM read                  period, 10% macro derate    +53.0       +89.8
SRAM write                 period, 10% macro derate    +135.5      +164.1
SRAM clock-gate enables    period                      +84.1       +144.4
other clock-gate enables   period                      +15.0       +90.9
``in_ready``               period less 360 ps          +113.4      +83.8
egress stream outputs      period less 360 ps          +59.8       +94.1
``out_ready``              period less 360 ps          +55.1       +112.0
descriptor inputs          period less 450 ps          +46.0       +43.3
``desc_ready``             period less 450 ps          +20.8       +54.5
register port inputs       4 ns less 1,800 ps          +1,953.7    +1,926.6
register port outputs      4 ns less 1,800 ps          +1,936.2    +1,940.2
crossings into clk_core    set_max_delay 813.8 ps      +518.8      +466.7
crossings into clk_reg     set_max_delay 813.8 ps      +592.0      +594.9
resets from rst_*          set_max_delay 813.8 ps      +708.3      +536.2
=========================  ==========================  ==========  ==========

The port registers' clock arrivals must lie within 5% of the period of
their mean, 40.7 ps in this grade against 45.2 ps, and the grade's
sign-off reads 27.5 ps of port skew at SS (the kit-update layout 20.7 ps).

The SRAM rows rest on the macro's typical-only view, whose 218 ps clock
to output the 10% derate takes to 239.8 ps at SS.  A macro that slowed
from TT to SS as the kit's flops do, by about 1.48, would take some 83 ps
more.  With the macro's late derate at 1.48 in place of 1.10
(``MACRO_LATE_DERATE=1.48``), plan_paths on the grade's sign-off layout
and parasitics reads +14.3 ps on the SRAM read group and on the symbol
buffer's read data, against +97.1 and +55.1 ps, and leaves every other
group as it was.  The SRAM paths therefore keep a margin of about 14 ps
against such a macro, where the 1,105.92 MHz grade keeps about 78 ps, and
a slow-corner view of the macro should replace the estimate before the
grade is taped out.

The worst of the other clock-gate enables is the regenerator's recursion
gate of slot 4.  On the kit-update layout plan_paths and the sign-off agree
on the worst end within 0.2 ps.  Of the 4,847 ends that plan_paths reads
within 200 ps of failing, 3,167 agree within 0.4 ps and none is looser by
more than 0.5 ps, but 714 read more than 3 ps tighter in plan_paths, up to
55 ps on carry chains of full adders and 46 ps on the output budgets, whose
reference register the two timers take differently, so its slacks err on
the safe side.  Run under the sign-off's own timer, plan_paths reads the
first column of the table exactly, and after the swaps and sizing -54.9 ps
on the phase recursion, -36.3 ps on the operands, -3.4 ps on the windowing
and -11.2 ps on the ingest stream, with the partial products closed at
+0.1 ps and 7,018 SLVT cells (8.87%).

Fixes
~~~~~

The plan adds no RTL stage.  Each group is closed by threshold swaps and
sizing, which synthesis at the grade's period and the layout's repair
choose.  The table gives, for each failing group, the fix that closes it on
the kit-update layout, or the grade's base (its synthesis at 813.8 ps and
its layout's repair) where no swap or sizing does.  It gives the gain of
the swaps and sizing there, the gain of the grade's base over the
kit-update layout, and the area that the grade's synthesis adds to the
group.  That area comes from the two synthesized netlists, without scan
flops, each cell given to the registers that its output reaches
(``scripts/plan_cone_area.py``).

================================  =====================  ==========  ==========  ==========
group                             fix on the kit-update  swaps and   grade's     area
                                  layout                 sizing      base        (um2)
================================  =====================  ==========  ==========  ==========
regenerator phase recursion       the grade's base       +16.3       +102.4      +26.4
regenerator ramp                  LVT                    +47.9       +81.5       +0.3
regenerator setup divider         LVT                    +14.9       +104.6      +1.5
lane twiddle and operands         the grade's base       +18.8       +118.4      +6.5
lane partial products             LVT, SLVT, sizing      +71.3       +97.3       +79.4
lane products                     LVT, SLVT              +67.2       +77.0       -3.4
accumulator loop, estimation      LVT, SLVT, sizing      +69.4       +110.2      +8.5
accumulator loop, reconstruction  LVT, SLVT              +57.6       +107.6      +11.0
sum across lanes                  LVT, SLVT              +45.7       +102.9      +8.3
reconstruction to clean data      LVT, SLVT, sizing      +76.0       +74.6       0.0
windowing squares and scaling     LVT, SLVT, sizing      +68.7       +97.7       +11.5
sequencer                         LVT                    +38.0       +75.7       -0.2
symbol buffer read data           LVT                    +17.4       +76.4       -0.2
ingest stream ports               the grade's base       +38.7       +71.0       +0.1
================================  =====================  ==========  ==========  ==========

The failing groups take 149.7 um2 of the 154.9 um2 by which the grade's
netlist exceeds release 1.2's; of those 154.9 um2, 24.5 come from release
1.2.1's RTL at 904.2 ps and 130.4 from the period and the released kit
(run record 19, which compares the grade with release 1.2.1's netlist).  The lane partial products stay 0.7 ps short
after the swaps and sizing, on one end.  On the kit-update layout the swaps
move 2,492 cells to LVT and then 2,766 to SLVT, 2,588 of them from LVT,
which takes SLVT from 4,353 cells (5.50%) to 7,119 (9.00%) of 79,096.
Sizing then takes 140 cells one size up, for 2.8 um2.

Three groups stay well short there.  The regenerator's phase recursion is a
carry chain 26 cells deep, all SLVT after the swaps, that synthesis built
for 904.2 ps.  The lanes' worst operand path is the selected ramp, which
crosses from channel 2 to lane 2's table index through five buffers.
``in_valid`` passes two hold buffers and its input buffer before its logic,
inside the 423.8 ps that its budget leaves.  The grade's synthesis builds
these paths anew for 813.8 ps, and meets the period with 5 ps to spare by
its own estimate, with 74.9% RVT, 15.5% LVT and 9.6% SLVT of its 65,684
cells, where release 1.2's had 81.4, 12.1 and 6.5% of 63,469.  The grade's
second layout (run 21) then meets every group at SS, worst +10.6 ps on the
lane products, with 6,504 SLVT cells, 8.0% of 80,947, far inside the limit
of 35%.  Its sign-off reads +16.0 ps of setup at SS and +8.9 ps of hold at
FF.  The grade's first layout (run record 20) missed on ``in_valid``,
``in_symbol`` and ``desc_data`` alone, by 22.5 ps at most in plan_paths,
and 239 LVT swaps closed those paths there.

===================  =====================  =====================  ==========
stage                release 1.2, 904.2 ps  grade, 813.8 ps        cells
===================  =====================  =====================  ==========
detailed placement   -60.2 ps               -86.3 ps               71,585
clock tree           +18.8 ps               -16.2 ps               75,815
global route         -5.3 ps                +8.7 ps                79,381
final                +3.2 ps                +10.6 ps               80,795
===================  =====================  =====================  ==========

The stage figures are the flow's own reports at SS, those of the grade from
run 21, and the cells are the grade's without tie cells.

Area budget
~~~~~~~~~~~

The core less the macros is 18,928 um2 (49,650.7 less 30,723.0).  The
floorplan check reads the synthesized netlist with scan flops over it, and
the spares' 178.5 um2 come on top (section ECO provisions).

=============================================  ==========  ===========
item                                           um2         of the free
                                                           core (%)
=============================================  ==========  ===========
release 1.2's netlist with scan flops          10,642.0    56.22
release 1.2.1's RTL at 904.2 ps, stock kit     +24.5       +0.13
synthesis at 813.8 ps on the released kit      +130.4      +0.69
threshold swaps                                0           0
sizing on the failing paths (plan_paths)       +2.8        +0.01
RTL stage                                      0           0
budget, netlist                                10,799.7    57.06
grade's netlist with scan flops, measured      10,796.9    57.04
spares                                         +178.5      +0.94
=============================================  ==========  ===========

Release 1.2's layout routed with 9 tracks of overflow in its first global
route and no violation after detailed routing, at a final cell area of
12,104.6 um2 in the flow's report (12,111.3 um2 at sign-off, with the tie
cells), 64.0% of the free core and 13.7% above its netlist.  The grade's
placement holds 11,434.0 um2 against release 1.2's 11,268.3, and its second
layout (run 21) routed with 3 tracks of overflow and no violation at
12,329.7 um2, 65.1% of the free core and 14.2% above its netlist.  The
budget therefore gives a bound of 57.1%.  That is the sum above, 57.06%, and
it matches the largest netlist whose layout has routed in this outline, the
grade's own at 57.04%.  At the same growth a netlist at 58% would end near
12,540 um2, about 210 um2 beyond any layout routed here.  The floorplan
check holds the starting utilization between 56.20% and 57.10% (a target of
56.65% within 0.45 points), so a later netlist above the budget fails it
before any layout.  Three of the eight synthesis seeds of run record 19 lie
above it, at 57.42 to 57.62%, and seed 0, the netlist of the grade, at
57.04% inside it.

Power budget
~~~~~~~~~~~~

Power is judged at TT on the bench's sustained workload.  The workload's
energy for each cycle is taken as unchanged, so the dynamic power of the
kit-update layout's sign-off at 904.2 ps scales by 904.224 / 813.802 =
1.111.  Each macro is charged 4.5 mW on top of its view.  Leakage of the
standard cells comes from the sign-off's power run at TT, on average 0.15,
0.90 and 11.0 nW a cell for RVT, LVT and SLVT (``scripts/plan_leakage.py``), and does
not scale.

================================  ==============  ==============  ==============
item                              904.2 ps, mW    813.8 ps, mW    grade, mW
================================  ==============  ==============  ==============
macros, the limits' charge        44.00           49.50           49.50
macros' views, dynamic            0.36            0.40            0.40
macros' views, leakage            1.42            1.42            1.42
standard cells, dynamic           37.88           42.09           42.66
standard cells, leakage           0.07            0.09            0.10
total                             83.73           93.50           94.08
goal                              90.0            100.0           100.0
================================  ==============  ==============  ==============

The first column is the sign-off of the kit-update layout, the second the
budget, and the third the sign-off of the grade's second layout (run 21).
The budget's leakage is that of the kit-update layout after the swaps, 9.0%
SLVT.  At the limit of 35% SLVT it would be 0.32 mW, and the total 93.7 mW
(``scripts/plan_leakage.py``).  The grade's standard cells draw 0.58 mW more than the scaled figure.
Its netlist has 2,215 more cells at synthesis (3.5%), more of them LVT and
SLVT, and the grade stays 5.9 mW inside the goal.

Channels and added flops
~~~~~~~~~~~~~~~~~~~~~~~~

The plan adds no flop beyond what synthesis makes of the RTL.  The grade's
netlist has 16,022 registers, release 1.2's 16,021 and the register
``profile_filled`` of release 1.2.1.  The growth is logic, which falls in
each channel with the units that it takes (Floorplan section), so both
channels rise by about one point from their starting density.  The table
gives the grade's floorplan report against release 1.2's.

=========  ========  ===========  ===========  =============  =============
channel    width     cells, 1.2   cells        density, 1.2   density
=========  ========  ===========  ===========  =============  =============
1 (A, B)   17.78 um  4,916.7 um2  4,997.0 um2  68.27%         69.34%
2 (C, D)   33.14 um  5,725.3 um2  5,799.8 um2  68.76%         69.61%
=========  ========  ===========  ===========  =============  =============

The channel mouths stay at 40% density and the macros' pin edges at 50%,
as in release 1.2.

Release 2.0.1
~~~~~~~~~~~~~

In release 2.0 both grades read ID 0x52534302, so software can't tell
which clock a block was closed for.  Release 2.0.1 gives the 1,228.8 MHz
grade its own ID by a metal-only ECO on release 2.0's layout of the grade
(commit b960960, final DEF SHA-256 c0752de3).  It keeps every base layer of
that layout.  Nothing of the 1,105.92 MHz grade changes: its RTL,
netlists, layouts, masks and figures stay release 1.2.1's.

=========  ================================  ==========================
bits       value                             meaning
=========  ================================  ==========================
31:8       0x525343                          the block, unchanged
7:4        0 at 1,105.92 MHz, 1 at 1,228.8   the speed grade
           MHz
3:0        2                                 the metal revision,
                                             unchanged
=========  ================================  ==========================

The 1,228.8 MHz grade therefore reads 0x52534312, and release 1.2.1 keeps
0x52534302, whose grade code 0 it already reads.  The revision field goes
from 0x02 (binary 0000 0010) to 0x12 (binary 0001 0010), so bit 4 alone
changes, from 0 to 1.  Bit 1 stays high and every other bit stays low.

In release 2.0's layout of the grade the pair ``rev_bit[4]`` stands in one
row at y = 146.61 um, the TIELOx1 ``u_low`` at x = 144.558 um and the
TIEHIx1 ``u_high`` at x = 145.476 um.  ``u_low`` drives net ``_029702_``
to pins B2 and B3 of the AO332x1 ``_098122_`` at x = 144.720 um, which
gives bit 4 of the register read multiplexer.  ``u_high``'s output H stands
alone on net ``_037013_``.  The patch (``eco/release_2_0_1/patch.txt``) is
the single line ``revision 0x12``, by which the ECO stage of section
Metal-only ECO moves B2 and B3 of ``_098122_`` from ``_029702_`` to
``_037013_``.  ``_029702_`` keeps ``u_low``'s output alone, as
``_037013_`` did before.  No spare cell is used, and no other pin moves.

The stage removes the wires of the two nets and routes them again on the
block's signal layers (``route(signal_layers)``, M2 to M7, the router
landing on the cells' M1 pins through V1), about 1 um of wire in the row of
the pair.  The detailed router may also move wires of untouched nets beside
them, on metal and vias only.  The masks to make again are those that the
mask list reports, and the masks are ordered from that list.  V1 and M2 are
expected among them, and M1 can be, since each V1 landing draws an M1
enclosure, which stays inside the pin in the cell layouts seen so far.  V0
and every layer below it, and M8, M9, V7 and V8, which carry only the power
grid, must not differ.  Every cell, filler, tap and decap keeps its master,
place and orientation, and the clock tree, the pins, the pin order, the
outline and the power grid are release 2.0's.

With B2 and B3 of ``_098122_`` tied low, its term B1 AND B2 AND B3 is a
constant 0, so the timer carries no path through B1.  Once they are tied
high the term is B1, the read select of the ID address, and the path from
that register through B1 to the read value register becomes a timed path at
every corner.  The sign-off times it.  Should its hold fail, a spare
buffer of the nearest group can be put in front of B1 by metal alone.
Otherwise the timing, slew, power and drop can move only through the
capacitance of the rerouted wires.

The RTL change is ``eco/release_2_0_1/rtl.patch``, which sets
``REVISION`` in ``rsc_sequencer`` to 8'h12.  rtl/ stays release 1.2.1's,
since the 1,105.92 MHz grade and release 2.0's base of the grade build from
it.  The make rules apply the patch to a copy of rtl/ in the grade's
release build folder, and the grade's design file names that copy.  The
copy is synthesized with the grade's constraints and kit, and the ECO'd
layout is signed off against it, with release 2.0's final DEF of the grade
as the frozen start.  Release 1.2's base netlist stays a0a182b1, the
netlist of rtl/ 1735206a, and release 2.0's netlist of the grade 0e60bb49,
which the netlist check holds.

The bench takes the expected ID from its configuration.  Each grade's
design file gives the bench define ``RSC_SPEED_GRADE``, 0 in
``design.json`` and 1 in ``design_fast.json``, and the bench builds the
expected ID from 0x525343, the grade code and the metal revision 2.  The
define sets the ID's grade field alone, since every run takes its clock
period from ``+period_ns``.  A bench built without the define does not
compile.  The cases that read the ID register carry its value in their
operations (passthrough, collisions, dmrs_sizes and dmrs_sizes_fast).  The
1,105.92 MHz grade's cases stay byte-equal in ``tests/cases``.  The
grade's copies of the four, generated by ``model/make_cases.py`` with the
grade's ID, stand in ``tests/cases/fast``, and a bench built for grade 1
reads a case from there wherever it has one.  Before a case runs, the
bench holds every read of the ID register in it to its own ID on all 32
bits, and stops on a case that expects another ID or masks any bit, so that
a case taken from the wrong folder fails at once.  The model and the case
generator take the grade code with no default.  The own scripts that build
the bench themselves, the four-state reset simulation, the profile mutants,
the SRAM capture test and the chain test, read the RTL files and bench
defines from the design file that they are given.

The design file of the grade names the patched copy of rtl/, while the
make rules synthesize release 2.0's base of the grade from rtl/ itself, so
the base keeps its netlist and layout whatever the design file names.
Release 2.0's base is rebuilt and checked, and not signed off again at the
head, as release 1.2's base under release 1.2.1.  A later new base of the
grade must carry this patch in its RTL, or it reads grade 0 again and
fails the grade's bench.

Cross runs show that the bench tells 0x02 from 0x12.  Each grade's bench
must pass on its own grade's RTL and netlists and fail on the other's, and
a run counts as failing only when the bench ran and every failure it
printed is an ID read with the other grade's value.  The designs are both
RTLs, release 2.0's netlist of the grade (0x52534302), the patched RTL's
netlist and the ECO'd layout's netlist (0x52534312).  Eight revision
mutants of the patched RTL, each with one bit of ``REVISION`` inverted,
must each fail the grade's bench at the ID reads alone.

Before the ECO runs, a base check holds the rebuilt final DEF of the grade
to release 2.0's SHA-256, and its self-test fails on a changed DEF.  After
it, the metal check compares the cells, places and nets of both DEFs and
expects the two moved pins, the spare check finds every spare tied and free
and the revision 0x12 on the cell pairs, and the mask list names each GDS
layer that differs from release 2.0's and fails on any layer that is not
metal or via.  Equivalence holds the ECO'd netlist to the patched RTL's
netlist and to the patched RTL.

The chain test runs on the grade too.  Its waits are times, the SRS
214.0625 us after the slot-1 DMRS and the next subframe's DMRS 285.9375 us
after the SRS, which are 236,736 and 316,224 cycles at 904.224 ps and
263,040 and 351,360 cycles at 813.802 ps.

RTL freeze
----------

The RTL is frozen at commit d581b40, whose layout went through the whole
sign-off.  The measured standard-cell area with scan flops is 10,581 um2,
which sets the outline of the Floorplan section.  A later change of the RTL
needs a reason from a report, a review or a failing test, and its record in
the runs folder names that reason.  The kit-update ECO changes no RTL.

Release 1.1 changes the RTL once, for the SRAM clock gates of the Memories
and Power sections, on the reason of run record 12 (where release 1.0's
power goes).  It keeps release 1.0's outline, macro places and
orientations, pin order and pin places, and power grid.

Release 1.2 changes the RTL once, for the revision cells of the ECO
provisions section, which a block needs before tape-out so that a later fix
can show in the ID without a new mask set (run record 15).  It keeps release 1.0's outline, macro places and
orientations, pin order and pin places, and power grid, and adds no
function.

Release 1.2.1 changes the RTL once, for the PROFILE rule of the interface
document, section Register port.  The reason is that the interface left
PROFILE undefined before the first symbol had ended, and a host can't tell
those contents from taps.  The change also sets the revision to 0x02, and
keeps every base layer of release 1.2 (section ECO provisions, Release
1.2.1).

Release 2.0.1 changes no file in rtl/.  Its RTL is rtl/ with the patch of
section Release 2.0.1, which sets the speed grade in the ID's revision
field, and it keeps every base layer of release 2.0's layout of the
1,228.8 MHz grade.
