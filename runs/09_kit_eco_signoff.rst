Kit-update ECO, whole sign-off
==============================

The ECO of ``eco/1_kit_eco.tcl`` was built from the frozen final database of
commit d581b40 with ``make eco`` and run through the whole sign-off of its
configuration, ``signoff run signoff/dibba_rsc_eco.toml -j 8``, at commit
87d7736.  The ECO's timing and extraction use the released kit's Liberty
and rules.

First run
---------

The first whole run passed 29 checks.  Its only failure was the record
check, because ``runs/signoff.csv`` held no row of the ECO yet::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for dibba_rsc_eco: run once with --record, and commit it
    SIGNOFF FAIL dibba_rsc_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

No other class of failure came up, so the ECO script was not changed.  A
trial of the ``frozen`` check alone with ``clock_tree`` added to the kept
items showed the tree unchanged (``pass clock_tree: 0 changes``), so the
configuration now holds it too (commit b2b9733).  The second whole run,
with ``--record`` on the configuration of that commit, wrote the ECO's
figures into ``runs/signoff.csv`` beside the frozen design's.

What the ECO changed
--------------------

The ECO replaced all 537 banned instances, the 3x3 AO and OA gates by two
or three allowed cells and the SLVT scan flops by their LVT twins, and then
repaired timing and hold with the released kit.  ``scripts/check_eco.py``
finds no banned instance left and the macros, taps and power grid below M8
as frozen.

========================  =========  =========
figure                    frozen     ECO
========================  =========  =========
placed cells              74,252     76,572
cells added                          2,320
cells resized                        985
cells moved                          638
nets rerouted                        9,367
cell area, um2            11,791.9   11,989.7
wire length, um           822,667    828,819
wire capacitance, pF      155.47     171.07
router violations         0          0
========================  =========  =========

The ``[frozen]`` table of the configuration holds the ports, the pin shapes,
the pin order, the outline, the clock tree and the wires and vias of V7, M8,
V8 and M9, and the run found no change in any of them.  The command has no
item for the macros alone, and its ``placement`` item would fail on each of
the 638 cells that legalization moved.  Its ``layers`` item compares every
wire on a layer, and the grid below M8 shares M1 to M7 with the 9,367
rerouted nets, so ``scripts/check_eco.py`` holds the macros and that part of
the grid.

Slack by mode and corner
------------------------

Setup and hold slack in ps of the whole runs, with extracted parasitics of
each layout.  The flow pads hold to 5 ps at the fast corner, and the ECO
keeps more than that at every corner in both modes.

======  ======  ============  ============  ============  ============
mode    corner  frozen setup  ECO setup     frozen hold   ECO hold
======  ======  ============  ============  ============  ============
func    SS      +31.9         +18.8         +21.6         +23.2
func    TT      +180.5        +171.0        +13.8         +15.4
func    FF      +233.5        +226.3        +5.3          +7.1
shift   SS      +807.1        +805.2        +21.6         +23.2
shift   TT      +841.7        +840.4        +13.8         +15.4
shift   FF      +857.8        +856.7        +5.3          +7.1
======  ======  ============  ============  ============  ============

The ECO loses 13.1 ps of setup at SS, because the released rules add 10% of
wire capacitance and the two-level gates that replace the 3x3 gates are
slower.  Its worst paths are those of the frozen design, in the
regenerator's phase adders (run record 10).

Drop and power
--------------

==============  ====================================  ====================================
layout          VDD                                   VSS
==============  ====================================  ====================================
frozen          1.37% (9.57 mV) in ``u_bank1_ram3``   1.19% (8.32 mV) in ``u_bank0_ram2``
ECO             1.37% (9.59 mV) in ``u_bank1_ram3``   1.19% (8.34 mV) in ``u_bank0_ram2``
==============  ====================================  ====================================

The power of the workload is 116.08 mW for the frozen layout and 116.75 mW
for the ECO, of which 78.18 mW is the eleven macros'.  Both figures rest on
the macros' typical-only view and the requirements' 4 mW a macro, so they
are estimates.

.. image:: ../doc/layout.png
   :width: 240

.. image:: ../doc/layout_eco.png
   :width: 240

The pictures of the frozen and the ECO's final layout were drawn by ``make
picture`` and ``make picture-eco``.  Run record 11 quotes the slack and drop
lines of the release run, which gave the same figures.
