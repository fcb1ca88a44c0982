source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
# A grade may put a routing stage of its own before this one.
set route_stage 8_route
if {[info exists route(final_after)]} {
    set route_stage $route(final_after)
}
read_stage $route_stage
set_propagated_clock [all_clocks]

filler_placement $route(filler)
global_connect
check_placement -verbose -report_file_name $build_dir/reports/9_final.placement.rpt

# The router's patches are lost in extraction, so the database is written first.
write_stage 9_final

# extracted timing
# The constraints take their port budgets from the mean clock arrival, so they are read again on the extracted
# wires, and the parasitics after them, since the constraints set the port loads.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_final.spef
# A grade may read the constraints after the parasitics as well, so that each port budget's reference register is
# chosen on wired timing.
if {[info exists route(sdc_after_parasitics)] && $route(sdc_after_parasitics)} {
    read_spef $build_dir/9_final.spef
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/9_final.spef
report_stage 9_final
report_clock_skew -digits 1 > $build_dir/reports/9_final.skew.rpt
set out [open $build_dir/reports/9_final.latency.rpt w]
foreach clock {clk_core clk_reg} {
    puts $out [format "%s: mean register latency %.1f ps at the slow corner" $clock [mean_register_latency $clock]]
}
close $out
report_clock_pins 9_final
# The shift scenes are new, so they get the parasitics again.
if {[read_shift_mode]} {
    read_spef $build_dir/9_final.spef
    report_shift_hold 9_final
}

# static drop estimate
# The platform gives M8 and M9 no resistance, which stops the grid analysis, so the extraction rules' values are set.
set_layer_rc -layer M8 -resistance $pdn(resistance_M8)
set_layer_rc -layer M9 -resistance $pdn(resistance_M9)
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -source_type BUMPS \
        -voltage_file $build_dir/reports/9_final.$net.voltage.csv \
        -error_file $build_dir/reports/9_final.$net.grid.rpt
}
