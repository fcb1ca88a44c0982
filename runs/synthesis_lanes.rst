Synthesis and the lane count
============================

The whole design was synthesized at the slow corner (SS, 0.63 V, 100 C) with
RVT, LVT and SLVT cells, at LANES = 4, 5 and 6, from commit 44b5ed7, with the
project's synthesis script (``make synth`` and ``make synth-units`` with
LANES set).  The counts by unit come from the same run with each unit kept
as a module.  Macros are not counted.

=============================  =========  =========  =========
figure                         LANES = 4  LANES = 5  LANES = 6
=============================  =========  =========  =========
standard cells (flat)          63,281     70,848     74,566
registers                      16,486     16,948     17,410
standard-cell area (um2)       9,543.7    10,453.9   11,051.0
SLVT share of cells            6.50%      6.90%      6.96%
slack by the layout estimate   +4 ps      +4 ps      +4 ps
tap array                      33,272     40,520     45,806
regenerator                    13,548     13,623     13,602
windowing                      4,757      4,744      4,699
symbol buffer                  4,622      4,638      4,639
sequencer                      4,584      4,631      4,595
egress                         1,868      1,856      1,878
ingest                         786        790        785
register port                  628        645        639
=============================  =========  =========  =========

Every count is above the planned 50,000 cells, so LANES = 4 comes nearest and
was chosen.  The locked ceiling is 100,000 cells.  Against the plan's size
table, the tap array (plan 26,000) and the regenerator (plan 5,000) are over.
The regenerator keeps two banks of slot parameters and eight parallel
recursions of 148 bits each, about 11,600 cells, which the plan did not count.
The symbol buffer's interface registers (R4) came to 1,666 flops, within the
plan's 2,600.

After the bus narrowing of commit 3b3af9b the flat count is 65,218 cells and
16,342 registers at LANES = 4, with the layout estimate met at 0 ps of
spare.
