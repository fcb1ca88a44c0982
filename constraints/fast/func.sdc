# clocks
# the 1,228.8 MHz grade: 40 x 30.72 Msps, in ps; every bound below that is one period follows it
set period 813.802
create_clock -name clk_core -period $period [get_ports clk_core]
create_clock -name clk_reg -period 4000 [get_ports clk_reg]
set_clock_uncertainty -setup 30 [get_clocks {clk_core clk_reg}]
set_clock_uncertainty -hold 8 [get_clocks {clk_core clk_reg}]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macro has a typical view only, so its delays carry a 10% derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram7_256x256]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram7_256x256]

# test controls
# Function runs with test_mode and scan_en at 0, so clock gates follow their enables and flops take their data inputs.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk_core]

# ingest stream
set ingest_inputs [get_ports {in_valid in_data[*] in_first in_last in_symbol[*]}]
set_input_delay {*}$core_clock -min 0 $ingest_inputs
set_input_delay {*}$core_clock -max 360 $ingest_inputs
set_output_delay {*}$core_clock -min 0 [get_ports in_ready]
set_output_delay {*}$core_clock -max 360 [get_ports in_ready]

# egress stream
set egress_outputs [get_ports {out_valid out_data[*] out_first out_last out_symbol[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports out_ready]
set_input_delay {*}$core_clock -max 360 [get_ports out_ready]
set_output_delay {*}$core_clock -min 0 $egress_outputs
set_output_delay {*}$core_clock -max 360 $egress_outputs

# descriptors
set descriptor_inputs [get_ports {desc_valid desc_data[*]}]
set_input_delay {*}$core_clock -min 0 $descriptor_inputs
set_input_delay {*}$core_clock -max 450 $descriptor_inputs
set_output_delay {*}$core_clock -min 0 [get_ports desc_ready]
set_output_delay {*}$core_clock -max 450 [get_ports desc_ready]

# The scan ports carry nothing while scan_en is 0, and are timed at the stream budget so that no port goes untimed.
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -max 360 [get_ports {scan_in[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -max 360 [get_ports {scan_out[*]}]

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
# Both resets are asynchronous and reach only the first stage of their synchronizer, so their wire is bounded by one
# clk_core period from the pin.
set_max_delay $period -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
# A reset edge may fall either side of a clock edge and the synchronizer resolves it, so no hold check applies.
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# register port crossings
# The request level and the held address, data and write bit pass to clk_core, where the request goes through two
# flops before it is used. One clk_core period settles the held bits before the synchronized request reads them.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
# The acknowledge level and the held read data pass back to clk_reg the same way, under the same bound.
set_max_delay $period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
# The two clocks have no fixed phase, so hold between them is not checked and the synchronizers resolve either value.
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
# Hold from clk_core into clk_reg is left out for the same reason.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
