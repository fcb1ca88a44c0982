source [file join [file dirname [info script]] .. common.tcl]

set ::clock_tree_built 1
read_stage 8_route
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted timing
# The constraints are read after the parasitics, so that each port budget's reference register is chosen on wired
# timing, and the parasitics once more after them, since the constraints set the port loads.
define_process_corner -ext_model_index 0 X
proc read_extracted {stage} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$stage.spef
    read_spef $::build_dir/$stage.spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::build_dir/$stage.spef
}
read_extracted 8_route_hold.before
report_stage 8_route_hold.before
report_hold_ends 8_route_hold.before $route(extracted_hold_margin)

# cells and nets before the repair
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}
proc net_pins {} {
    set pins [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
        }
    }
    return $pins
}
set start_places [cell_places]
set start_pins [net_pins]

# hold repair on extracted wires
# Cells do not move for timing here, since their wires are routed. Shift ends are padded one buffer a round, with the
# functional repair done, as in the earlier stages.
repair_timing -hold -hold_margin $route(extracted_hold_margin) -skip_cell_moves
set shift_added 0
if {[read_shift_mode]} {
    read_spef $build_dir/8_route_hold.before.spef
    set_mode shift
    for {set round 0} {$round < $route(extracted_shift_hold_rounds)} {incr round} {
        set missing {}
        foreach pin [all_registers -data_pins] {
            if {[get_property $pin slack_min] < $route(extracted_hold_margin)} {
                lappend missing $pin
            }
        }
        if {[llength $missing] == 0} {
            break
        }
        foreach pin $missing {
            insert_buffer -buffer_cell $floorplan(hold_buffer) -load_pins $pin -buffer_name shift_hold -net_name shift_hold_net
            incr shift_added
        }
    }
    set_mode func
}

# placement of the new and resized cells
# Every other cell is locked, so that only these move and no routed wire loses its pin.
set changed_cells {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name] || [lindex [dict get $start_places $name] 0] ne [[$inst getMaster] getName]} {
        lappend changed_cells $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose -report_file_name $build_dir/reports/8_route_hold.placement.rpt

# nets whose pins changed or moved
set end_places [cell_places]
set end_pins [net_pins]
set touched [dict create]
dict for {name pins} $end_pins {
    if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne $pins} {
        dict set touched $name 1
    }
}
foreach inst $changed_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] 1
        }
    }
}
set out [open $build_dir/reports/8_route_hold.repair.rpt w]
puts $out [format "cells added or resized %d, shift hold buffers %d, nets rerouted %d" [llength $changed_cells] \
    $shift_added [dict size $touched]]
close $out

# route the changed nets
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/reports/8_route_hold.congestion.rpt
global_route -start_incremental
dict for {name value} $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
lassign [split $route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/reports/8_route_hold.drc.rpt
check_antennas -report_file $build_dir/reports/8_route_hold.antenna.rpt

write_stage 8_route_hold

read_extracted 8_route_hold
report_stage 8_route_hold
report_hold_ends 8_route_hold $route(extracted_hold_margin)
