Dibba-RSC interface
===================

Dibba-RSC is seen through two sample streams on ``clk_core``, a descriptor
stream on ``clk_core`` and a request and acknowledge register port on
``clk_reg``.  This document gives every port, transfer, register and
collision rule that a testbench needs.  Function, number formats and timing
are given in the specification.

Ports
-----

=================  =====  =====  ==========  ====  ===============================================
port               dir    bits   clock       edge  use
=================  =====  =====  ==========  ====  ===============================================
``clk_core``       in     1      \-          N     core clock, 1,105.92 or 1,228.8 MHz by grade
``rst_core_n``     in     1      async       N     core reset, active low
``clk_reg``        in     1      \-          N     register-port clock, 250 MHz
``rst_reg_n``      in     1      async       N     register-port reset, active low
``in_valid``       in     1      clk_core    W     ingest beat offered
``in_ready``       out    1      clk_core    W     ingest beat accepted when both are high
``in_data``        in     128    clk_core    W     four REs, RE j in bits 32j+31 to 32j
``in_first``       in     1      clk_core    W     first beat of a symbol
``in_last``        in     1      clk_core    W     last beat of a symbol
``in_symbol``      in     6      clk_core    W     slot (bits 4:0) and kind (bit 5) of the symbol
``out_valid``      out    1      clk_core    W     egress beat offered
``out_ready``      in     1      clk_core    W     egress beat taken when both are high
``out_data``       out    128    clk_core    W     four cleaned REs, same layout as ``in_data``
``out_first``      out    1      clk_core    W     first beat of a cleaned symbol
``out_last``       out    1      clk_core    W     last beat of a cleaned symbol
``out_symbol``     out    6      clk_core    W     ``in_symbol`` of the symbol on every beat
``desc_valid``     in     1      clk_core    N     descriptor offered
``desc_ready``     out    1      clk_core    N     descriptor accepted when both are high
``desc_data``      in     48     clk_core    N     one user entry
``reg_req``        in     1      clk_reg     N     register request, four-phase
``reg_ack``        out    1      clk_reg     N     register acknowledge
``reg_write``      in     1      clk_reg     N     1 for a write, 0 for a read
``reg_addr``       in     16     clk_reg     N     register word address
``reg_wdata``      in     32     clk_reg     N     write data
``reg_rdata``      out    32     clk_reg     N     read data, valid while ``reg_ack`` is high
``test_mode``      in     1      static      S     0 in function, 1 in scan
``scan_en``        in     1      static      S     scan shift enable
``scan_in``        in     8      clk_core    S     scan chain inputs
``scan_out``       out    8      clk_core    S     scan chain outputs
=================  =====  =====  ==========  ====  ===============================================

Edges are west (W), north (N) and south (S).  In functional mode
``test_mode`` and ``scan_en`` are 0.  The scan ports are present in the RTL
with ``scan_out`` tied low, and the chains are stitched during layout.

Sample streams
--------------

A beat is transferred at a rising edge of ``clk_core`` where ``valid`` and
``ready`` are both high.  The sender holds data and flags stable while
``valid`` is high and the beat is not taken.

A symbol is exactly 2,400 beats in antenna order.  Beat b carries antenna
floor(b / 300) and subcarriers 4 (b mod 300) to 4 (b mod 300) + 3, the lowest
subcarrier in RE 0.  The first beat has ``in_first`` high and the last has
``in_last`` high.  ``in_symbol`` is sampled with the first beat.  Beats that
arrive outside a symbol without a first flag are accepted and discarded,
whatever their last flag, and set no status bit.  A first beat inside a
symbol, a last flag on any beat but the 2,400th, or a 2,400th beat without
one, sets STATUS.framing, and the symbol ends at its 2,400th beat.

``in_ready`` is high inside a symbol.  Outside a symbol it is high while one
bank of the symbol buffer is free.  A bank is free from the end of its
symbol's processing until the next first beat that claims it.

The egress stream sends every symbol that was received, in order, in the same
beat layout.  ``out_first`` and ``out_last`` mark beats 0 and 2,399, and
``out_symbol`` is the symbol's ``in_symbol`` on every beat.  The egress stream
carries at most one beat every two cycles, because ``out_valid`` is low for
at least one cycle after every beat taken.  ``out_ready`` may be low for any
number of cycles, and the block then holds its beat.  A held egress stream
stalls processing once 16 cleaned REs wait, so the turnaround bound assumes
that ``out_ready`` stays high.

A symbol's processing ends at an edge after its egress beat 2,395 has been
taken and before its beat 2,399 is offered.  At that edge SYMBOLS counts the
symbol, its entries are released, its bank is freed and the profile set
changes.  STATUS.overlap (specification, Tap grid) is set at the same edge.

Descriptor stream
-----------------

A descriptor is transferred at a rising edge of ``clk_core`` where
``desc_valid`` and ``desc_ready`` are both high.  The fields and the rules that
accept, discard and bind descriptors are given in the specification, section
User table and descriptors.  ``desc_ready`` is low while the entries in use
and the descriptors taken in the last three cycles, which are still being
judged, would fill all 16 entries of the user table, and during reset.  A
descriptor discarded as toomany counts for one cycle more.

Register port
-------------

A transfer is four-phase on ``clk_reg``.  The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` stable.  The block performs the
access in ``clk_core`` and raises ``reg_ack``.  For a read, ``reg_rdata`` is
valid while ``reg_ack`` is high.  The host then lowers ``reg_req``, and the
block lowers ``reg_ack``.  The host may raise ``reg_req`` again in the cycle
after ``reg_ack`` falls.  The request fields must not change while
``reg_req`` or ``reg_ack`` is high.  ``reg_ack`` rises at most 8 ``clk_reg``
cycles after ``reg_req`` rises, and falls at most 7 after ``reg_req`` falls,
apart from the wait of a PROFILE read and a core reset.

Addresses are word addresses.  Reserved bits read 0 and ignore writes, and an
address that is not listed reads 0 and ignores writes.

===============  =========  ======  ====================================================
address          name       access  fields
===============  =========  ======  ====================================================
0x0000           ID         RO      bits 31:8 0x525343, bits 7:0 revision, set by
                                    metal alone (specification, ECO provisions);
                                    from release 2.0.1 bits 7:4 speed grade and
                                    bits 3:0 metal revision (table below)
0x0001           CONTROL    RW      bit 0 group hopping enable, bit 1 sequence hopping
                                    enable, bit 8 flush (write 1, reads 0)
0x0002           CELL       RW      bits 8:0 N_ID, bits 20:16 delta_ss
0x0003           THRESHOLD  RW      tap power threshold, unsigned
0x0004           STATUS     W1C     bit 0 late, bit 1 invalid, bit 2 toomany,
                                    bit 3 overlap, bit 4 framing
0x0005           SYMBOLS    RO      symbols processed since reset, empty ones too,
                                    modulo 2^32
0x0006           TABLE      RO      bits 15:0 entry valid, bits 31:16 entry bound
0x0010 + e       ENTRY      RO      bits 28:0 descriptor bits 28:0 of entry e,
                                    bit 31 valid; an entry that is not valid
                                    reads 0
0x1000 + 64 e    PROFILE    RO      tap t of entry e on antenna a, I in bits 15:0,
+ 8 a + t                           Q in bits 31:16
===============  =========  ======  ====================================================

Every register resets to 0.  CELL and the hopping bits of CONTROL are sampled
when a symbol's user set closes at its first beat, so a write applies to the
symbols whose first beat comes after the write is acknowledged.  THRESHOLD is
read by every windowing step, so a write applies from the next antenna whose
windowing starts after it.

A flush releases every valid entry that is not bound to a symbol.  A
descriptor accepted in the same cycle as the flush, or in the three cycles
before it, is kept.  STATUS bits are set by events and cleared by writing 1.
An event in the same cycle as the clearing write leaves its bit set.

A PROFILE read returns 0 until the first symbol after the last core reset
has ended.  From then on it returns the taps written by the last symbol
whose processing ended, from the profile set (SYMBOLS - 1) mod 2, as in
release 1.2.  An entry that was not bound in that symbol returns what an
earlier symbol wrote for it in that set, which may date from before the
core reset, or the profile macro's power-up contents if no symbol has
written it since power-up.  Windowing has priority on the profile macro, so
a PROFILE read during processing waits for at most one windowing step.  A
PROFILE read that returns 0 does not wait.

ID by release and grade:

=======================  ==============  ==========
release                  grade           ID
=======================  ==============  ==========
1.0 to 1.2               1,105.92 MHz    0x52534301
1.2.1                    1,105.92 MHz    0x52534302
2.0                      1,105.92 MHz    0x52534302
2.0                      1,228.8 MHz     0x52534302
2.0.1                    1,105.92 MHz    0x52534302
2.0.1                    1,228.8 MHz     0x52534312
=======================  ==============  ==========

Bits 7:4 of ID give the speed grade, 0 for 1,105.92 MHz and 1 for
1,228.8 MHz, and bits 3:0 the metal revision of the RTL line that both
grades share.  Every earlier ID reads grade 0, which is right for every
release but release 2.0's 1,228.8 MHz grade.  Releases 2.0 and 2.0.1 of
the 1,105.92 MHz grade are release 1.2.1 itself.  A host decodes the two
fields apart: the PROFILE rule below holds where bits 3:0 are 2 or more,
whatever bits 7:4 read.

Up to release 1.2 a PROFILE read before the first symbol has ended returns
the profile macro's contents, which a host can't tell from taps.  A host
that serves both releases tells them apart by the metal revision in ID
bits 3:0.

Collisions
----------

The outcome of requests that meet on one address or resource is as follows.

+------------------------------------------------+----------------------------------------------------+
| collision                                      | outcome                                            |
+================================================+====================================================+
| descriptor and first beat in the same cycle    | the descriptor is judged against the key of that   |
|                                                | first beat, so one for that symbol is late         |
+------------------------------------------------+----------------------------------------------------+
| descriptor accepted in the cycle of a flush or | the descriptor is kept                             |
| in the three cycles before it                  |                                                    |
+------------------------------------------------+----------------------------------------------------+
| descriptor stored in the cycle where a flush   | it takes the lowest entry that was free before     |
| or a symbol's end frees entries                | that cycle, so the entries need not follow the     |
|                                                | order in which the descriptors were taken          |
+------------------------------------------------+----------------------------------------------------+
| flush in the cycle of a first beat or in the   | the unbound entries with the symbol's key are      |
| next cycle                                     | released, and the symbol gets none of them.  A     |
|                                                | flush from the second cycle after the first beat   |
|                                                | finds them bound and keeps them.  No entry is both |
|                                                | bound and released                                 |
+------------------------------------------------+----------------------------------------------------+
| descriptor written to entry e and ENTRY e read | the read returns the entry before the write        |
| in the same cycle                              |                                                    |
+------------------------------------------------+----------------------------------------------------+
| event and STATUS clearing write in one cycle   | the bit stays set                                  |
+------------------------------------------------+----------------------------------------------------+
| THRESHOLD write during a symbol                | applies from the next windowing step               |
+------------------------------------------------+----------------------------------------------------+
| CELL or CONTROL write during a symbol          | applies from the next first beat                   |
+------------------------------------------------+----------------------------------------------------+
| PROFILE read while windowing writes the macro  | the read waits, and returns the last completed set |
+------------------------------------------------+----------------------------------------------------+
| last entry released and a descriptor in one    | the descriptor waits one cycle (``desc_ready``     |
| cycle with the table full                      | follows the table of the previous cycle)           |
+------------------------------------------------+----------------------------------------------------+
| PROFILE read whose access reaches the core in  | the read returns 0, because the register that      |
| the cycle where the first symbol after a core  | records the first symbol's end is set at the end   |
| reset ends                                     | of that cycle.  An access one cycle later returns  |
|                                                | the taps.  A SYMBOLS read with its access in that  |
|                                                | cycle already returns 1, since its value is taken  |
|                                                | a cycle later, so a PROFILE read that the host     |
|                                                | starts after reading SYMBOLS as 1 always returns   |
|                                                | taps                                               |
+------------------------------------------------+----------------------------------------------------+
| PROFILE read waiting on windowing when a core  | the reset cuts the read off.  The register port    |
| reset comes                                    | keeps the request and repeats it when the core     |
|                                                | leaves reset (section Resets), and the repeated    |
|                                                | read returns 0, since no symbol has ended since    |
|                                                | the reset                                          |
+------------------------------------------------+----------------------------------------------------+

Resets
------

Each reset input is active low and asynchronous.  Inside the block both its
assertion and its release are synchronized to its own clock.  The minimum
length of ``rst_reg_n`` is 8 ``clk_reg`` cycles (32 ns), and that of
``rst_core_n`` is 40 ``clk_core`` cycles (36.2 ns, or 32.6 ns in the
1,228.8 MHz grade), because the core reset must also outlast the register
side's synchronizer when both start together.  At power-up both resets must
be asserted, and ``rst_reg_n``, with ``clk_reg`` running, no later than
``rst_core_n``.  After that, each reset may be asserted and released at any
time.

A port's ready, valid and acknowledge outputs fall at the fourth or fifth
rising edge after the reset input falls, and the logic behind them is reset
one edge later.  A transfer accepted at the edge where the output falls is
completed.  After the input rises, the logic leaves reset at the third or
fourth edge and the ports one edge later.  No output is unknown once the
port reset has taken effect.

+----------------------------------------+------------------------------------------------------+
| reset                                  | outcome                                              |
+========================================+======================================================+
| ``rst_core_n`` alone                   | the user table, every register, both banks and every |
|                                        | pass are cleared.  The symbols in flight are lost,   |
|                                        | and the egress stream restarts with a first beat.  A |
|                                        | register request that is still high is served after  |
|                                        | the reset ends.                                      |
+----------------------------------------+------------------------------------------------------+
| ``rst_core_n`` just after the core     | the access was done and ``reg_ack`` completes the    |
| performed a write                      | transfer, or the access is repeated after the reset. |
|                                        | In both cases the register then holds its reset      |
|                                        | value or the written value, so the host must write   |
|                                        | its settings again after a core reset.               |
+----------------------------------------+------------------------------------------------------+
| ``rst_reg_n`` alone                    | ``reg_ack`` falls and the transfer is dropped.  A    |
|                                        | write that the core has already seen is done,        |
|                                        | otherwise it is not.  Processing, the streams and    |
|                                        | the registers in ``clk_core`` are not affected.      |
+----------------------------------------+------------------------------------------------------+
| both together                          | as a core reset, and the register transfer is        |
|                                        | dropped                                              |
+----------------------------------------+------------------------------------------------------+

After a register reset the port starts a new transfer only once the core has
finished the handshake of the dropped one, which takes at most 6 ``clk_reg``
cycles once the core has finished the dropped access.  A dropped PROFILE read
can first wait for one windowing step.  A ``reg_req`` raised earlier is held
until then.  A ``reg_req`` that stays high through a register reset starts a
new transfer once the port opens, so a write that the core had already done
is done again.
