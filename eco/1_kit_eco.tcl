source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $build_dir/frozen.odb
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set banned [dict create]
set in [open [file join $platform_dir banned_cells.txt]]
foreach name [split [string trim [read $in]] \n] {
    dict set banned $name 1
}
close $in

# The constraints take their port budgets from the mean clock arrival, so they are read again on the extracted
# wires, and the parasitics after them, since the constraints set the port loads. Opens and shorts only warn here:
# the route's violation report lists them, and the sign-off judges the layout.
proc report_extracted {stage} {
    extract_parasitics -allow_connection_faults -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $::build_dir/$stage.spef
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    read_spef $::build_dir/$stage.spef
    report_stage $stage
}

proc placement_of {inst} {
    return [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
    return [lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]]
}

proc signal_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

# frozen layout under the new kit
# Extraction drops the router's patches, so the frozen layout is timed in a trial that is taken back. The input
# slacks of the 3x3 gates are kept from it, for the order in which their inputs are taken apart.
define_process_corner -ext_model_index 0 X
begin_trial
report_extracted 1_kit_eco.frozen
report_clock_pins 1_kit_eco.frozen
set input_slacks [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $banned [[$inst getMaster] getName]] || [[$inst getMaster] isSequential]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [$inst getName]/[[$iterm getMTerm] getName]
            set slack [get_property [get_pins $pin] slack_max]
            dict set input_slacks $pin [expr {[string is double -strict $slack] ? $slack : 1e30}]
        }
    }
}
end_trial -undo

remove_fillers
set frozen_places [dict create]
foreach inst [$block getInsts] {
    dict set frozen_places [$inst getName] [placement_of $inst]
}
set frozen_pins [dict create]
foreach net [signal_nets] {
    dict set frozen_pins [$net getName] [net_pins $net]
}

# 3x3 gates as allowed cells
# Each gate becomes the cells of its entry, the first of which drives the output. A pin of a new cell takes an input
# of the gate by its place, group.rank, with groups and the inputs in each ordered from the least slack, or the
# output of a later cell of the entry, @n. The least critical inputs thus go through the second level.
set decompositions {
    AO33x2     {{AO32x2 {A1 1.1 A2 1.2 A3 1.3 B1 2.1 B2 @1}} {AND2x2 {A 2.2 B 2.3}}}
    OA33x2     {{OA31x2 {A1 1.1 A2 1.2 A3 1.3 B1 @1}} {OR3x1 {A 2.1 B 2.2 C 2.3}}}
    AO333x1    {{AO331x1 {A1 1.1 A2 1.2 A3 1.3 B1 2.1 B2 2.2 B3 2.3 C @1}} {AND3x1 {A 3.1 B 3.2 C 3.3}}}
    AO333x2    {{AO331x2 {A1 1.1 A2 1.2 A3 1.3 B1 2.1 B2 2.2 B3 2.3 C @1}} {AND3x1 {A 3.1 B 3.2 C 3.3}}}
    OA333x1    {{OA331x1 {A1 1.1 A2 1.2 A3 1.3 B1 2.1 B2 2.2 B3 2.3 C1 @1}} {OR3x1 {A 3.1 B 3.2 C 3.3}}}
    OA333x2    {{OA331x2 {A1 1.1 A2 1.2 A3 1.3 B1 2.1 B2 2.2 B3 2.3 C1 @1}} {OR3x1 {A 3.1 B 3.2 C 3.3}}}
    AOI33xp33  {{NOR2x1 {A @1 B @2}} {AND3x1 {A 1.1 B 1.2 C 1.3}} {AND3x1 {A 2.1 B 2.2 C 2.3}}}
    OAI33xp33  {{NAND2x1 {A @1 B @2}} {OR3x1 {A 1.1 B 1.2 C 1.3}} {OR3x1 {A 2.1 B 2.2 C 2.3}}}
    AOI333xp33 {{NOR3x1 {A @1 B @2 C @3}} {AND3x1 {A 1.1 B 1.2 C 1.3}} {AND3x1 {A 2.1 B 2.2 C 2.3}} {AND3x1 {A 3.1 B 3.2 C 3.3}}}
    OAI333xp33 {{NAND3x1 {A @1 B @2 C @3}} {OR3x1 {A 1.1 B 1.2 C 1.3}} {OR3x1 {A 2.1 B 2.2 C 2.3}} {OR3x1 {A 3.1 B 3.2 C 3.3}}}
}

proc output_term {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

proc decompose {inst cells flavour input_slacks} {
    set block [ord::get_db_block]
    set name [$inst getName]
    set groups [dict create]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isInputSignal]} {
            dict lappend groups [string index $pin 0] [list [dict get $input_slacks $name/$pin] [$iterm getNet]]
        }
    }
    set ordered {}
    foreach inputs [dict values $groups] {
        set inputs [lsort -real -index 0 $inputs]
        lappend ordered [list [lindex $inputs 0 0] $inputs]
    }
    set sources [dict create]
    set group 0
    foreach entry [lsort -real -index 0 $ordered] {
        incr group
        set rank 0
        foreach input [lindex $entry 1] {
            dict set sources $group.[incr rank] [lindex $input 1]
        }
    }
    set output [[output_term $inst] getNet]
    lassign [$inst getLocation] x y
    set orient [$inst getOrient]
    odb::dbInst_destroy $inst

    for {set index 1} {$index < [llength $cells]} {incr index} {
        dict set sources @$index [odb::dbNet_create $block ${name}_kit_eco_${index}_y]
    }
    set index 0
    foreach cell $cells {
        lassign $cell base pins
        set master [[ord::get_db] findMaster ${base}_ASAP7_75t_$flavour]
        set new [odb::dbInst_create $block $master [expr {$index == 0 ? $name : "${name}_kit_eco_$index"}]]
        $new setOrient $orient
        $new setLocation $x $y
        $new setPlacementStatus PLACED
        foreach {pin source} $pins {
            [$new findITerm $pin] connect [dict get $sources $source]
        }
        [output_term $new] connect [expr {$index == 0 ? $output : [dict get $sources @$index]}]
        incr index
    }
}

# Sequential cells keep their size and function and take the next slower flavour, which has the same footprint, so
# they stay where they are; repair may size them up where timing needs it.
proc allowed_twin {master banned} {
    regexp {^(.+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour
    foreach slower {L R} {
        set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_$slower]
        if {$twin ne "NULL" && ![dict exists $banned [$twin getName]]} {
            return $twin
        }
    }
    error "no allowed twin of [$master getName]"
}

# banned instances
set found [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![dict exists $banned [$master getName]]} {
        continue
    }
    regexp {^(.+)_ASAP7_75t_(\w+)$} [$master getName] -> base flavour
    dict incr found [$master getName]
    if {[dict exists $decompositions $base]} {
        decompose $inst [dict get $decompositions $base] $flavour $input_slacks
    } elseif {[$master isSequential]} {
        $inst swapMaster [allowed_twin $master $banned]
    } else {
        error "[$inst getName]: no replacement for [$master getName]"
    }
}
global_connect

proc legalize {frozen_places} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $frozen_places $name]
            && [dict get $frozen_places $name] eq [placement_of $inst]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Unchanged cells are locked, so the legalizer moves only new and resized ones.
legalize $frozen_places

# repair under the new capacitance
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/reports/1_kit_eco.congestion.rpt
estimate_parasitics -global_routing
report_stage 1_kit_eco.replaced

# The frozen tree is kept cell for cell, but hold repair nudges the cells beside the buffers that it places, so the
# tree's buffers and inverters are held in place and against resizing while repair runs.
set tree_cells {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            lappend tree_cells [[$iterm getInst] getName]
        }
    }
}
set_dont_touch [get_cells $tree_cells]
foreach name $tree_cells {
    [$block findInst $name] setPlacementStatus LOCKED
}

global_route -start_incremental
repair_design
repair_timing -setup -few_cells -skip_size_down -skip_remap -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin $cts(hold_margin) -skip_cell_moves -skip_placing_again
foreach name $tree_cells {
    [$block findInst $name] setPlacementStatus PLACED
}
legalize $frozen_places

# A net keeps its wires only if its pins and their cells are those of the frozen layout; a Vt swap keeps the
# footprint and pins, so it counts as unchanged.
proc footprint {master} {
    return [list [$master getWidth] [$master getHeight] [regsub {_ASAP7_75t_\w+$} [$master getName] {}]]
}

set rerouted 0
foreach net [signal_nets] {
    set name [$net getName]
    if {[$net getWire] eq "NULL"} {
        continue
    }
    set changed [expr {![dict exists $frozen_pins $name] || [dict get $frozen_pins $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $frozen_places [$inst getName]]} {
            set changed 1
            break
        }
        lassign [dict get $frozen_places [$inst getName]] master x y orient
        if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]
            || [footprint [[ord::get_db] findMaster $master]] ne [footprint [$inst getMaster]]} {
            set changed 1
        }
    }
    if {$changed} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental

estimate_parasitics -global_routing
report_stage 1_kit_eco.global

# detailed route
lassign [split $route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/reports/1_kit_eco.drc.rpt
check_antennas -report_file $build_dir/reports/1_kit_eco.antenna.rpt

filler_placement $route(filler)
global_connect
check_placement -verbose -report_file_name $build_dir/reports/1_kit_eco.placement.rpt

set left {}
foreach inst [$block getInsts] {
    if {[dict exists $banned [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
set out [open $build_dir/reports/1_kit_eco.banned.rpt w]
dict for {master count} $found {
    puts $out [format "%-28s %6d replaced" $master $count]
}
puts $out [format "%-28s %6d" "banned instances left" [llength $left]]
puts $out [format "%-28s %6d" "nets rerouted" $rerouted]
close $out
if {[llength $left] > 0} {
    error "banned instances left: [lrange $left 0 9]"
}

write_stage 1_kit_eco

# extracted timing
report_extracted 1_kit_eco
report_clock_skew -digits 1 > $build_dir/reports/1_kit_eco.skew.rpt
report_clock_pins 1_kit_eco
if {[read_shift_mode]} {
    report_shift_hold 1_kit_eco
}
