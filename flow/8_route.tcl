source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
read_stage 7_cts
set_propagated_clock [all_clocks]

# global route
# Lower layers lose more capacity, since cell pins and the rails crowd them.
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Without -allow_congestion the first route stops the stage where an edge is left with no free track. Its report of
# edges over the adjusted capacity is the figure of the run record.
global_route -verbose -congestion_report_file $build_dir/reports/8_route.congestion.rpt

# repair on global routes
# The repair's few buffers may leave a track or two over the adjusted capacity where a route could already take
# them, so the update accepts that.
global_route -start_incremental -allow_congestion
estimate_parasitics -global_routing
read_constraints_on_wires -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)
set shift_loaded [read_shift_mode]
if {$shift_loaded} {
    puts "shift hold buffers: [repair_shift_hold $cts(hold_margin) $cts(shift_hold_rounds) -global_routing]"
}
detailed_placement
global_route -end_incremental
check_placement -verbose -report_file_name $build_dir/reports/8_route.placement.rpt

estimate_parasitics -global_routing
report_stage 8_route.global

# detailed route
lassign [split $route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/reports/8_route.drc.rpt
check_antennas -report_file $build_dir/reports/8_route.antenna.rpt

write_stage 8_route
