source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place

set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

proc distance {pin inst} {
    lassign [$pin getAvgXY] found ax ay
    set box [$inst getBBox]
    return [expr {abs($ax - ([$box xMin] + [$box xMax]) / 2) + abs($ay - ([$box yMin] + [$box yMax]) / 2)}]
}

# SRAM clocks off the tree
# The tree builder would give the macros a branch of their own and clock them early. Each macro's clock pin is
# taken off and later joins the leaf net of the nearest register on its clock.
set neighbours {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set pin [$inst findITerm $macro_clock_pin]
    set nearest ""
    foreach iterm [[$pin getNet] getITerms] {
        set other [$iterm getInst]
        if {[[$other getMaster] isBlock] || ![[$other getMaster] isSequential]} {
            continue
        }
        if {$nearest eq "" || [distance $pin $other] < [distance $pin $nearest]} {
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        error "no register shares the clock of [$inst getName]"
    }
    $pin disconnect
    lappend neighbours $pin $nearest
}

set cts_args [list -buf_list $cts(buffers) -root_buf $cts(root_buffer)]
if {[info exists ::env(CTS_ARGS)]} {
    lappend cts_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args

foreach {pin register} $neighbours {
    $pin connect [[$register findITerm CLK] getNet]
}
estimate_parasitics -placement
repair_clock_nets

# timing behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup
repair_timing -hold -hold_margin $cts(hold_margin)

detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/7_cts.placement.rpt

estimate_parasitics -placement
report_stage 7_cts
report_clock_skew -digits 1 > $build_dir/reports/7_cts.skew.rpt
report_clock_pins 7_cts
if {[read_shift_mode]} {
    estimate_parasitics -placement
    report_shift_hold 7_cts
}

write_stage 7_cts
