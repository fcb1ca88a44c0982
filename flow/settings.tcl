set design dibba_rsc

# paths
set platform_dir /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform_dir $::env(PLATFORM_DIR)
}
set build_dir build/dibba_rsc
if {[info exists ::env(BUILD)]} {
    set build_dir $::env(BUILD)
}
set threads 4
if {[info exists ::env(THREADS)]} {
    set threads $::env(THREADS)
}

# libraries
set flavours {R L SL}
set corners {slow fast}
set corner_tag(slow) SS
set corner_tag(fast) FF
set macro_master fakeram7_256x256
set macro_clock_pin clk
set site asap7sc7p5t
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQNx1*}

# floorplan
set floorplan(utilization) 0.56
# The chip top is built around release 1.0, so its die width and the place of macro column B are held here, and the
# floorplan only checks that the netlist still fits them at the utilization above. Without these two the die and
# column B follow from the netlist's area and its split between the channels.
set floorplan(die_width) 190.105
set floorplan(column_x_B) 56.106
set floorplan(utilization_tolerance) 0.01
set floorplan(height_over_width) 1.4
set floorplan(margin) 1.0
set floorplan(port_strip) 4.0
set floorplan(macro_halo) 1.0
set floorplan(column_gap) 0.108
set floorplan(tier_gap) 0.192
set floorplan(channel_density_tolerance) 0.05
set floorplan(tap_distance) 25
set floorplan(tap_cell) TAPCELL_ASAP7_75t_R
# Each SRAM input net is planned to take this many hold buffers at the fast corner, placed near the pin edge.
set floorplan(hold_buffers_per_net) 5
set floorplan(hold_buffer) BUFx2_ASAP7_75t_R
set floorplan(pin_edge_room) 3.0
set floorplan(pin_edge_density) 50
set floorplan(mouth_density) 40

# macro columns, west to east: column, side that its pins face, instances from the top tier down
set macro_columns {
    A east {u_symbol_buffer/u_bank0_ram0 u_symbol_buffer/u_bank0_ram1 u_symbol_buffer/u_bank0_ram2}
    B west {u_symbol_buffer/u_bank0_ram3 {} u_symbol_buffer/u_bank0_ram4}
    C east {u_symbol_buffer/u_bank1_ram0 u_symbol_buffer/u_bank1_ram1 u_symbol_buffer/u_bank1_ram2}
    D west {u_symbol_buffer/u_bank1_ram3 u_window/u_profile_ram u_symbol_buffer/u_bank1_ram4}
}
set channels {1 {A B} 2 {C D}}

# share of each unit's cell area that channel 1 takes, by the first pattern that fits the cell's path; channel 2
# takes the rest, and cells that no pattern fits
# Channel 1 takes three lanes, the tap array's shared registers and the symbol buffer's read path, so that at equal
# density it is wide enough for the pin traffic of columns A and B; at two lanes it came out 13.6 um wide and its ends
# overflowed in global routing. The step's selection of phase and ramp stays in channel 2 beside the regenerator, so
# that only the 48 selected bits cross the columns and not the 384 of all users.
set channel_share {
    {^u_ingest/} 1.0
    {^u_egress/} 1.0
    {^u_tap_array/gen_lane\[[012]\]/} 1.0
    {^u_tap_array/gen_lane} 0.0
    {^u_tap_array/(current|select)_(phase|ramp|occupied)} 0.0
    {^u_tap_array/} 1.0
    {^u_symbol_buffer/gen_column\[[01]\]/} 1.0
    {^u_symbol_buffer/gen_column} 0.0
    {^u_symbol_buffer/} 1.0
}

# pins by edge, layers alternating, ports in order from the north-west corner, over the whole edge or from the
# middle of one column to the middle of another
set pin_edges {
    west {M4 M6} {in_* out_*} edge
    north {M5 M7} {clk_core rst_core_n desc_* clk_reg rst_reg_n reg_*} {C D}
    south {M5 M7} {test_mode scan_en scan_in* scan_out*} edge
}
set pin_corner_keepout 5.0

# power grid
set pdn(rails) 0.018
set pdn(M5) {0.12 0.072 2.16 0.3}
set pdn(M6) {0.288 0.096 4.8 1.2}
set pdn(M7) {0.544 0.072 8.0 2.0}
set pdn(M8) {1.6 2.4 8.0 2.0}
set pdn(M9) {1.6 2.4 8.0 2.0}
set pdn(macro_M5) {0.12 0.072 2.16 0.3}
set pdn(cut_pitch_M6_M7) 0.078
set pdn(cut_pitch_M7_M8) 0.078
set pdn(cut_pitch_M8_M9) 0.114
set pdn(resistance_M8) 8.4e-3
set pdn(resistance_M9) 8.9e-3
set bump(pitch) 50.0
set bump(pad) 16.0
set bump(feeds_along_strap) 3

# placement
set place(density) 0.62
set place(seed) 2
set place(port_buffer) BUFx2_ASAP7_75t_R

# scan
set scan(chains) 8
set scan(tolerance) 0.05
set scan(enable) scan_en
set scan(inputs) scan_in
set scan(outputs) scan_out
set scan(twins) {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set scan(lockup) DLLx1_ASAP7_75t_R
set scan(output_buffer) BUFx2_ASAP7_75t_R
set scan(clocks) {clk_core clk_reg}
set scan(output_clock) clk_core
set scan(asynchronous_inputs) {rst_core_n rst_reg_n}
set scan(band) 10.0
set scan(enable_buffer) BUFx4f_ASAP7_75t_R
set scan(enable_fanout) 24

# clock tree
set cts(buffers) {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set cts(root_buffer) BUFx24_ASAP7_75t_R
set cts(wire_layer) M5
set cts(max_slew) 60
# Hold is padded to this margin at the fast corner. Most ends under it are scan inputs between neighbouring flops,
# where the 5% clock derate alone takes about 20 ps, so each point of margin costs a few hundred buffers.
set cts(hold_margin) 5
set cts(shift_hold_rounds) 8
# SRAM clock pins hang on their wrappers' clock gates, cts(macro_lead) ps ahead of the registers that feed them at the
# slow corner, each gate through a buffer of its own from a tree net above the registers nearest to it.
set cts(macro_gate) ICG*
set cts(macro_gate_clock_pin) CLK
set cts(macro_buffer) BUFx4_ASAP7_75t_R
set cts(macro_lead) 70
set cts(macro_source_registers) 4
set cts(macro_lead_tolerance) 10
# Each clock's mean register latency at the slow corner, as this stage estimates it, is brought up to release 1.1's
# by delay buffers at its root. Release 1.1's tree gave 469.7 and 479.6 ps here, for 428.4 and 448.5 ps at sign-off.
set cts(latency_target) {clk_core 469.7 clk_reg 479.6}
set cts(latency_tolerance) 8
set cts(delay_buffer) BUFx4_ASAP7_75t_R
set cts(delay_fine_buffer) BUFx2_ASAP7_75t_R
set cts(delay_coarse_step) 33
set cts(delay_offset) 3.0

# routing
set route(signal_layers) M2-M7
set route(clock_layers) M4-M7
set route(top_signal_layer) M7
set route(adjustment) {M2 0.3 M3 0.15 M4 0.1 M5 0.1 M6 0.1 M7 0.1}
set route(filler) {FILLERxp5_ASAP7_75t_* FILLER_ASAP7_75t_* DECAPx1_ASAP7_75t_* DECAPx2_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx10_ASAP7_75t_*}

# spare cells
# Each group holds the mix below, from the cells that the netlist uses most, for the metal-only fixes expected: an
# inverted or added condition, a changed constant, a register bit with enable and synchronous reset, a gate on read
# data, a mux select and a hold delay. One tie-low cell of the group drives every spare input, the flops' clock, scan
# enable and scan input too, and the outputs stay open. Groups stand wherever logic or ports are, spares(reach) um
# apart at most from any cell or port after global placement, and never on a macro's pin edge, in a channel mouth or
# in the bands above and below the columns. The specification, section ECO provisions, gives the reasons.
set spares(mix) {
    SDFHx1_ASAP7_75t_R 3 sdfh
    INVx1_ASAP7_75t_R 4 inv
    NAND2x1_ASAP7_75t_R 3 nand2
    NOR2x1_ASAP7_75t_R 3 nor2
    AND2x2_ASAP7_75t_R 2 and2
    OR2x2_ASAP7_75t_R 2 or2
    AO21x1_ASAP7_75t_R 2 ao21
    AO22x1_ASAP7_75t_R 2 ao22
    XOR2x2_ASAP7_75t_R 1 xor2
    BUFx2_ASAP7_75t_R 2 buf
    TIEHIx1_ASAP7_75t_R 1 tiehi
}
set spares(tie) TIELOx1_ASAP7_75t_R
set spares(pitch) 24.0
set spares(reach) 22.0
set spares(min_points) 20
set spares(row_width) 2.7
set spares(clearance) 1.0
# the revision cells: one tie-high and one tie-low cell for each bit of the ID register's revision field
set spares(revision_pattern) {u_revision/rev_bit\[([0-9]+)\]/u_(high|low)$}

# a speed grade's own settings, read last
if {[info exists ::env(GRADE_SETTINGS)]} {
    source $::env(GRADE_SETTINGS)
}
