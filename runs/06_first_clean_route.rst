First clean route and sign-off
==============================

With the changes of runs 02 to 05 the flow ran from the netlist to the GDS in
about five minutes on 8 threads, half of it in the detailed route.

==========================================  ================
figure                                      value
==========================================  ================
setup after detailed placement (slow)       -64.1 ps
setup, hold after the tree                  +12.2, +5.1 ps
global-route overflow, first route          0
setup, hold on global routes                +28.9, +6.2 ps
detailed-route violations                   0 (51 s, 7 iterations)
setup, hold, extracted                      +35.9, +6.4 ps
cells, standard-cell area                   74,577, 11,813.8 um2
clock-pin slew, slow corner                 58.0 ps
==========================================  ================

``signoff run`` with ``--only slack,electrical,clocks,placement,macros,grid,routing``
passed placement, grid, macros, routing and clocks.  Functional setup was
+43.1 ps at SS and hold +6.2 ps at FF, clock-pin slew 39.7 ps at typical and
port skew 22 ps.  Two checks failed::

    fail hold/shift/SS: -0.23561 ns, u_reg_port.held_write_data[31]$_DFFE_PP_/QN to
         u_reg_port.access_write_data[31]$_DFFE_PP_/D; 51 of 35029 endpoints miss
    fail output_hold/shift/SS: -0.049636 ns, u_reg_port.address_input[9]$_DFF_P_/QN to scan_out[5]
    fail port_buffers: 2 ports meet logic with no buffer or pad between: in_first, out_ready

In shift both clocks come from one tester clock, so the register port's
crossings into ``clk_core`` and the chain that ends on a ``clk_reg`` flop are
timed as ordinary paths.  The ``clk_reg`` tree, with 142 sinks, reached its
registers about 240 ps before ``clk_core``'s 16,000 did.  The stages repaired
hold in the functional mode alone and only reported shift.  Loading shift
earlier did not help at first: the first mode named in a session replaces the
default one and drops its constraints, so the functional constraints now get
a mode of their own when they are read.  Run 07 has the fixes.
