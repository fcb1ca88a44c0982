# the 1,228.8 MHz grade's clk_core period in ps, which bounds the resets' wire below as in function
set period 813.802

# clocks
# The tester drives both clocks at 100 MHz in phase, so paths between them are timed like any other.
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro has a typical view only, so its delays carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# test controls
# Shift holds test_mode and scan_en at 1, which opens every clock gate and selects the scan input of every flop.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# scan chains
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max 360 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max 360 [get_ports {scan_out[*]}]

# streams and descriptors
set stream_inputs [get_ports {in_valid in_data[*] in_first in_last in_symbol[*] out_ready}]
set stream_outputs [get_ports {in_ready out_valid out_data[*] out_first out_last out_symbol[*]}]
set_input_delay {*}$core_clock -min 0 $stream_inputs
set_input_delay {*}$core_clock -max 360 $stream_inputs
set_output_delay {*}$core_clock -min 0 $stream_outputs
set_output_delay {*}$core_clock -max 360 $stream_outputs
set_input_delay {*}$core_clock -min 0 [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_clock -max 450 [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]
set_output_delay {*}$core_clock -max 450 [get_ports desc_ready]

# register port
set reg_clock [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_clock -min 0 $register_inputs
set_input_delay {*}$reg_clock -max 1800 $register_inputs
set_output_delay {*}$reg_clock -min 0 $register_outputs
set_output_delay {*}$reg_clock -max 1800 $register_outputs

# resets
# Each reset takes a zero delay on its own clock only so that the timer starts a path at it. The bound below
# replaces the clock's period on that path.
set_input_delay 0 -clock clk_core [get_ports rst_core_n]
set_input_delay 0 -clock clk_reg [get_ports rst_reg_n]
# Both resets stay asynchronous in shift and reach only the first stage of their synchronizer, so their wire keeps the
# functional bound of one clk_core period.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# A reset edge may fall either side of a clock edge and the synchronizer resolves it, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
