source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads
file mkdir $build_dir/reports

proc library_files {corner} {
    set kit $::platform_dir/lib/NLDM
    set tag $::corner_tag($corner)
    set files {}
    foreach flavour $::flavours {
        lappend files $kit/asap7sc7p5t_SEQ_${flavour}VT_${tag}_nldm_220123.lib
        lappend files $kit/asap7sc7p5t_INVBUF_${flavour}VT_${tag}_nldm_220122.lib.gz
        foreach group {SIMPLE AO OA} {
            lappend files $kit/asap7sc7p5t_${group}_${flavour}VT_${tag}_nldm_211120.lib.gz
        }
    }
    lappend files $kit/$::macro_master.lib
    return $files
}

proc read_libraries {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $::flavours {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $::platform_dir/lef/$::macro_master.lef
    define_corners {*}$::corners
    foreach corner $::corners {
        foreach file [library_files $corner] {
            read_liberty -corner $corner $file
        }
    }
}

# The functional constraints get a mode of their own, since the first mode named later would replace the default
# mode and drop them.
proc read_constraints {} {
    set_mode func
    read_sdc $::env(SDC)
    source $::platform_dir/setRC.tcl
    set_wire_rc -clock -layer $::cts(wire_layer)
    set_dont_use $::dont_use
}

# A grade may read the constraints again once the wires are estimated, so that each port budget's reference register
# is chosen on wired timing, and then estimate the wires once more, since the constraints set the port loads.
proc read_constraints_on_wires {parasitics} {
    if {![info exists ::route(sdc_after_parasitics)] || !$::route(sdc_after_parasitics)} {
        return
    }
    read_sdc $::env(SDC)
    set_propagated_clock [all_clocks]
    estimate_parasitics $parasitics
}

proc read_stage {stage} {
    read_libraries
    read_db $::build_dir/$stage.odb
    read_constraints
}

proc write_stage {stage} {
    write_db $::build_dir/$stage.odb
    write_def $::build_dir/$stage.def
    write_verilog $::build_dir/$stage.v
}

# shift mode
# Scan shift is timed as a mode of its own at both corners, for hold on the chains and on the register port's
# crossings, which shift times as ordinary paths.
proc read_shift_mode {} {
    if {![info exists ::env(SHIFT_SDC)]} {
        return 0
    }
    read_sdc -mode shift $::env(SHIFT_SDC)
    define_scene shift_fast -mode shift -liberty [library_files fast]
    define_scene shift_slow -mode shift -liberty [library_files slow]
    set_mode shift
    set_propagated_clock [all_clocks]
    set_mode func
    return 1
}

# Shift times the register port's crossings, which the functional constraints leave out. The few ends of shift that
# miss the margin once functional hold is repaired get buffers in front of them, one a round; a repair over both
# modes padded thousands of ends that already met.
proc repair_shift_hold {margin rounds parasitics} {
    set_mode shift
    set added 0
    for {set round 0} {$round < $rounds} {incr round} {
        estimate_parasitics $parasitics
        set missing {}
        foreach pin [all_registers -data_pins] {
            if {[get_property $pin slack_min] < $margin} {
                lappend missing $pin
            }
        }
        if {[llength $missing] == 0} {
            break
        }
        foreach pin $missing {
            insert_buffer -buffer_cell $::floorplan(hold_buffer) -load_pins $pin -buffer_name shift_hold -net_name shift_hold_net
            incr added
        }
    }
    set_mode func
    return $added
}

proc report_shift_hold {stage} {
    set out [open $::build_dir/reports/$stage.shift.rpt w]
    set worst 1e30
    set worst_pin ""
    set failing 0
    foreach pin [get_pins -hierarchical */SI] {
        set slack [get_property $pin slack_min]
        if {$slack < $worst} {
            set worst $slack
            set worst_pin [get_full_name $pin]
        }
        if {$slack < 0} {
            incr failing
        }
    }
    puts $out [format "scan inputs: worst hold %.1f ps at %s, %d below zero" $worst $worst_pin $failing]
    close $out
    report_checks -path_delay min -scene shift_fast -group_path_count 10 -digits 1 >> $::build_dir/reports/$stage.shift.rpt
}

proc report_stage {stage} {
    set report $::build_dir/reports/$stage
    report_checks -path_delay max -corner slow -group_path_count 20 -fields {slew cap fanout} -digits 1 > $report.setup.rpt
    report_checks -path_delay min -corner fast -group_path_count 20 -digits 1 > $report.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.drv.rpt
    set out [open $report.summary.rpt w]
    puts $out "setup wns slow [format %.1f [worst_slack -max -corner slow]] ps"
    puts $out "setup tns slow [format %.1f [total_negative_slack -max -corner slow]] ps"
    puts $out "hold wns fast [format %.1f [worst_slack -min -corner fast]] ps"
    puts $out [design_area_line]
    close $out
}

proc design_area_line {} {
    set block [ord::get_db_block]
    set cells 0
    set area 0.0
    set flavour_count [dict create R 0 L 0 SL 0]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} {
            continue
        }
        incr cells
        set area [expr {$area + [master_area $master]}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr flavour_count $flavour
        }
    }
    set slvt [expr {100.0 * [dict get $flavour_count SL] / max($cells, 1)}]
    return [format "cells %d area %.1f um2 slvt %.1f%%" $cells $area $slvt]
}

proc master_area {master} {
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

proc path_of {name} {
    return [string map {. / \\ ""} $name]
}

proc find_macro {path} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master && [string first "$path/" [path_of [$inst getName]]] == 0} {
            return $inst
        }
    }
    error "no $::macro_master under $path"
}

proc scan_twin {master} {
    if {![regexp {^(.+?)_(ASAP7_75t_.+)$} [$master getName] -> base suffix]} {
        return ""
    }
    if {![dict exists $::scan(twins) $base]} {
        return ""
    }
    set twin [[ord::get_db] findMaster [dict get $::scan(twins) $base]_$suffix]
    if {$twin eq "NULL"} {
        return ""
    }
    return $twin
}

proc um {value} {
    return [expr {round($value * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc to_um {value} {
    return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# register, clock-gate and SRAM clock pins, with the names of those over the slew limit
proc report_clock_pins {stage} {
    set worst 0.0
    set worst_pin ""
    set over {}
    set gates [get_cells -quiet * -filter "ref_name =~ ICG*"]
    set pins [concat [all_registers -clock_pins] [get_pins -quiet -of_objects $gates -filter "lib_pin_name == CLK"] \
        [get_pins -quiet */$::macro_clock_pin]]
    foreach pin $pins {
        set slew [get_property $pin slew_max]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $::cts(max_slew)} {
            lappend over [get_full_name $pin]
        }
    }
    set out [open $::build_dir/reports/$stage.clock_pins.rpt w]
    puts $out [format "clock pins %d, worst slew %.1f ps at %s, over %s ps: %d" [llength $pins] $worst $worst_pin \
        $::cts(max_slew) [llength $over]]
    foreach name $over {
        puts $out "over: $name"
    }
    close $out
    return $over
}

# Synthesis names only registers by their unit, so every other cell takes the share of the nearest named cell or
# macro across its nets; a macro counts for the channel that faces its pins. The result maps each cell to the share
# of its area that channel 1 takes.
proc channel_shares {} {
    set share [dict create]
    set queue {}
    foreach {channel columns} $::channels {
        foreach {column side instances} $::macro_columns {
            if {$column ni $columns} {
                continue
            }
            foreach path $instances {
                if {$path ne ""} {
                    set macro [find_macro $path]
                    dict set share $macro [expr {$channel == 1 ? 1.0 : 0.0}]
                    lappend queue $macro
                }
            }
        }
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        set path [path_of [$inst getName]]
        if {[string first / $path] < 0} {
            continue
        }
        set value 0.0
        foreach {pattern channel_one} $::channel_share {
            if {[regexp $pattern $path]} {
                set value $channel_one
                break
            }
        }
        dict set share $inst $value
        lappend queue $inst
    }
    while {[llength $queue] > 0} {
        set next {}
        foreach inst $queue {
            set value [dict get $share $inst]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 64} {
                    continue
                }
                foreach neighbour [$net getITerms] {
                    set other [$neighbour getInst]
                    if {![dict exists $share $other] && ![[$other getMaster] isBlock]} {
                        dict set share $other $value
                        lappend next $other
                    }
                }
            }
        }
        set queue $next
    }
    return $share
}

# Channel 1 runs between its two columns and takes the empty slots of both, and so does channel 2. Boxes are in
# database units.
proc channel_boxes {} {
    set core [[ord::get_db_block] getCoreArea]
    set column_box [dict create]
    set column_slots [dict create]
    foreach {column side instances} $::macro_columns {
        set slots [lmap path $instances {expr {$path eq "" ? "" : [find_macro $path]}}]
        set placed [lsearch -all -inline -not -exact $slots {}]
        set box [[lindex $placed 0] getBBox]
        dict set column_box $column [list [$box xMin] [$box xMax]]
        dict set column_slots $column $slots
    }
    set boxes [dict create]
    foreach {channel pair} $::channels {
        lassign $pair west east
        set region [list [list [lindex [dict get $column_box $west] 1] [$core yMin] [lindex [dict get $column_box $east] 0] [$core yMax]]]
        foreach column $pair {
            set slots [dict get $column_slots $column]
            for {set tier 0} {$tier < [llength $slots]} {incr tier} {
                if {[lindex $slots $tier] ne ""} {
                    continue
                }
                set above [expr {$tier > 0 ? [lindex $slots [expr {$tier - 1}]] : ""}]
                set below [lindex $slots [expr {$tier + 1}]]
                set y0 [expr {$below eq "" ? [$core yMin] : [[$below getBBox] yMax]}]
                set y1 [expr {$above eq "" ? [$core yMax] : [[$above getBBox] yMin]}]
                lassign [dict get $column_box $column] x0 x1
                lappend region [list $x0 $y0 $x1 $y1]
            }
        }
        dict set boxes $channel $region
    }
    return $boxes
}

# hold ends by kind
# Ends that miss hold, or meet it by less than the margin, are counted as SRAM inputs, scan inputs or others, which
# tells where the hold buffers of the next repair go.
proc report_hold_ends {stage margin} {
    set file $::build_dir/reports/$stage.hold_ends.rpt
    report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 > $file
    set count [dict create sram 0 scan 0 other 0]
    set worst [dict create sram 0.0 scan 0.0 other 0.0]
    set in [open $file]
    while {[gets $in line] >= 0} {
        if {![regexp {^(\S+) \((\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+)} $line -> pin cell slack] || $slack >= $margin} {
            continue
        }
        set kind [expr {$cell eq $::macro_master ? "sram" : [string match */SI $pin] ? "scan" : "other"}]
        dict incr count $kind
        dict set worst $kind [expr {min([dict get $worst $kind], $slack)}]
    }
    close $in
    set out [open $::build_dir/reports/$stage.hold_summary.rpt w]
    dict for {kind number} $count {
        puts $out [format "%-6s ends under %.1f ps: %6d, worst %.1f ps" $kind $margin $number [dict get $worst $kind]]
    }
    close $out
}

# mean clock arrival at the registers of a clock at the slow corner, macros and clock gates aside
proc mean_register_latency {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_macro] && ![string match ICG* [get_property $cell ref_name]]} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
}
