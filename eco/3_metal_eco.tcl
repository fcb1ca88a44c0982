source [file join [file dirname [info script]] .. flow common.tcl]

set ::clock_tree_built 1
read_libraries
read_db $::env(START)
read_constraints
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# A metal-only ECO connects spare cells and revision cells of the routed release and reroutes the nets whose pins
# changed. Every cell, filler, tap and decap keeps its master, place and orientation, which the stage checks before it
# writes anything.
proc base_layers {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
            [$inst getPlacementStatus]]
    }
    return $cells
}
set start_cells [base_layers]

proc find_pin {inst_name pin_name} {
    set inst [[ord::get_db_block] findInst $inst_name]
    if {$inst eq "NULL"} {
        error "patch: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "patch: $inst_name has no pin $pin_name"
    }
    return $iterm
}

# A net is named as it stands in the database, or as @INSTANCE/PIN for the net on that pin.
proc find_net {name} {
    if {[string index $name 0] eq "@"} {
        set split [string last / $name]
        set net [[find_pin [string range $name 1 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end]] getNet]
    } else {
        set net [[ord::get_db_block] findNet $name]
    }
    if {$net eq "NULL"} {
        error "patch: no net $name"
    }
    return $net
}

set touched [dict create]
proc touch {net} {
    if {$net ne "NULL"} {
        dict set ::touched [$net getName] $net
        $net setDoNotTouch 0
    }
}

proc move_pin {iterm net} {
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    touch [$iterm getNet]
    $iterm disconnect
    if {$net ne "NULL"} {
        touch $net
        $iterm connect $net
    }
    $inst setDoNotTouch $held
}

# revision
# Each bit moves the loads of its driving cell to the other cell of its pair.
proc set_revision {value} {
    set pairs [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $::spares(revision_pattern) [path_of [$inst getName]] -> bit kind]} {
            dict set pairs $bit $kind $inst
        }
    }
    if {[dict size $pairs] != 8} {
        error "patch: [dict size $pairs] revision bits found, not 8"
    }
    set changed 0
    for {set bit 0} {$bit < 8} {incr bit} {
        foreach kind {high low} {
            foreach iterm [[dict get $pairs $bit $kind] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set output($kind) $iterm
                }
            }
        }
        set want [expr {($value >> $bit) & 1 ? "high" : "low"}]
        set other [expr {$want eq "high" ? "low" : "high"}]
        set from_net [$output($other) getNet]
        set loads {}
        if {$from_net ne "NULL"} {
            foreach iterm [$from_net getITerms] {
                if {$iterm ne $output($other)} {
                    lappend loads $iterm
                }
            }
        }
        if {[llength $loads] == 0} {
            continue
        }
        set to_net [$output($want) getNet]
        if {$to_net eq "NULL"} {
            set to_net [odb::dbNet_create [ord::get_db_block] revision_bit_${bit}_$want]
            $output($want) connect $to_net
        }
        foreach iterm $loads {
            move_pin $iterm $to_net
        }
        incr changed
    }
    return $changed
}

# patch
# Lines: 'revision VALUE', 'net NAME' for a new net, 'connect INSTANCE PIN NET' and 'disconnect INSTANCE PIN'.
set patch_lines 0
set revision_bits 0
set in [open $::env(PATCH)]
while {[gets $in line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        revision {
            set revision_bits [set_revision [expr {[lindex $words 1]}]]
        }
        net {
            if {[$block findNet [lindex $words 1]] ne "NULL"} {
                error "patch: net [lindex $words 1] exists already"
            }
            touch [odb::dbNet_create $block [lindex $words 1]]
        }
        connect {
            move_pin [find_pin [lindex $words 1] [lindex $words 2]] [find_net [lindex $words 3]]
        }
        disconnect {
            move_pin [find_pin [lindex $words 1] [lindex $words 2]] NULL
        }
        default {
            error "patch: can't read '$line'"
        }
    }
    incr patch_lines
}
close $in

# Nets left with no pin, such as a spare tie net whose every input was taken, are removed.
set removed_nets {}
dict for {name net} $touched {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        lappend removed_nets $name
        dict unset touched $name
        odb::dbNet_destroy $net
    }
}

# reroute
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
foreach {layer adjustment} $route(adjustment) {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $build_dir/reports/3_metal_eco.congestion.rpt
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental

lassign [split $route(signal_layers) -] bottom top
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $build_dir/reports/3_metal_eco.drc.rpt
check_antennas -report_file $build_dir/reports/3_metal_eco.antenna.rpt

# base layers
set moved {}
set end_cells [base_layers]
foreach name [lsort -unique [concat [dict keys $start_cells] [dict keys $end_cells]]] {
    if {![dict exists $start_cells $name] || ![dict exists $end_cells $name]
        || [dict get $start_cells $name] ne [dict get $end_cells $name]} {
        lappend moved $name
    }
}
set out [open $build_dir/reports/3_metal_eco.patch.rpt w]
puts $out [format "patch lines %d, revision bits changed %d, nets with changed pins %d, nets removed %d" \
    $patch_lines $revision_bits [dict size $touched] [llength $removed_nets]]
puts $out [format "cells added, removed, resized or moved: %d" [llength $moved]]
foreach name [lsort [dict keys $touched]] {
    puts $out "net $name"
}
foreach name $removed_nets {
    puts $out "removed net $name"
}
close $out
if {[llength $moved] > 0} {
    error "the ECO changed cells: [lrange $moved 0 9]"
}

write_stage 3_metal_eco

# extracted timing
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/3_metal_eco.spef
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $build_dir/3_metal_eco.spef
report_stage 3_metal_eco
report_clock_skew -digits 1 > $build_dir/reports/3_metal_eco.skew.rpt
report_clock_pins 3_metal_eco
if {[read_shift_mode]} {
    read_spef $build_dir/3_metal_eco.spef
    report_shift_hold 3_metal_eco
}
