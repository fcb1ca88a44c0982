source [file join [file dirname [info script]] common.tcl]

read_stage 5_spares

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# Every port that switches gets a buffer of its own, since sign-off wants no logic straight at a port.
buffer_ports -inputs -outputs -buffer_cell $place(port_buffer)
estimate_parasitics -placement
repair_design
repair_timing -setup

# The pin-edge and channel-mouth blockages have kept room free through global placement. They go now, since the
# legalizer takes them for hard blockages and the taps beside the macros lie under them.
foreach blockage [[ord::get_db_block] getBlockages] {
    if {[$blockage getMaxDensity] > 0} {
        odb::dbBlockage_destroy $blockage
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose -report_file_name $build_dir/reports/6_detail_place.placement.rpt

estimate_parasitics -placement
report_stage 6_detail_place

write_stage 6_detail_place
