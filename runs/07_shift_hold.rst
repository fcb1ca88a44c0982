Shift-mode hold and port buffers
================================

Three changes followed from the sign-off of run 06:

- After the tree, buffers at the ``clk_reg`` root delay that tree to the mean
  latency of ``clk_core``'s registers at the slow corner, within 12 ps; ten
  BUFx4 took it there.
- The functional constraints are read into a mode of their own, and both
  layout stages with a hold repair load shift mode after it.  The ends of shift
  that still miss the 5 ps margin, 19 after the tree and 38 on global routes,
  all on the register port's crossings, get buffers in front of them.  A repair
  of hold over both modes at once had added 1,500 to 2,400 buffers to ends that
  already met.
- Every port that switches gets a BUFx2 before repair, as sign-off asks.

The final stage also gives the shift scenes the parasitics, which they lacked
in its report.

==========================================  ============  ============
figure                                      run 06        this run
==========================================  ============  ============
global-route overflow, first route          0             2 tracks
detailed-route violations                   0             0
setup, hold, extracted (flow)               +35.9, +6.4   +29.6, +7.8 ps
shift hold, extracted (flow, fast)          --            +8.0 ps
sign-off setup, func SS                     +43.1 ps      +35.9 ps
sign-off hold, func                         +6.2 ps       +6.9 ps
sign-off hold, shift SS / TT / FF           -235.6 ps     +14.9 / +11.4 / +6.9 ps
sign-off port skew                          22.2 ps       28.6 ps
sign-off clock-pin slew, typical            39.7 ps       42.8 ps
cells, standard-cell area                   74,577        74,131, 11,765.1 um2
==========================================  ============  ============

``signoff run`` with ``--only slack,electrical,clocks,placement,macros,grid,routing``
passed all seven groups on this layout.  The port skew, registers on port
paths against the mean clock arrival, came within 1.4 ps of its 30 ps limit.

The same flow after the scan chains were made to start and end in
``clk_core`` (commit d581b40) gave 6 tracks of overflow in the first route, 0
violations, +27.6 ps of setup and +4.8 ps of hold in the final stage, and
74,236 cells of 11,791.2 um2.  Sign-off passed the same seven groups, with
setup +31.9 ps at SS, hold +5.3 ps (shift, FF), clock-pin slew 42.6 ps and
port skew 26.5 ps.

.. image:: 07_shift_hold_rudy.png
.. image:: 07_shift_hold_placement.png

The maps are of the placed tree.
