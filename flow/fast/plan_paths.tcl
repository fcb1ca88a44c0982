source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $threads
set out_dir $::env(OUT)
file mkdir $out_dir

# libraries at the slow corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
foreach file [lsort [glob $platform_dir/lib/NLDM/asap7sc7p5t_*VT_SS_nldm_2*.lib*]] {
    read_liberty $file
}
read_liberty $platform_dir/lib/NLDM/$macro_master.lib

# layout, wires and constraints
# As in the final stage: the wires are read before the SDC, so that each port budget's reference register is chosen on
# wired timing, and again after it.
read_def $::env(DEF)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# A macro slower than its typical view, for the margin of the paths through the SRAMs.
if {[info exists ::env(MACRO_LATE_DERATE)]} {
    set_timing_derate -late -cell_delay $::env(MACRO_LATE_DERATE) [get_lib_cells */$macro_master]
}

# Parasitics of another run would leave nets partly unwired and the slacks wrong, so they stop the run. Spare outputs
# and unread inputs drive nothing and carry no wires.
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found 0 partially unannotated drivers} $annotation]} {
    error "the parasitics do not fit the layout: [string trim $annotation]"
}

# path groups
# Each group is a name and its ends: registers by a pattern of their names, the macros' pins, the clock gates'
# enables, ports, clocks or start points, each side optional.
set registers {}
foreach register [all_registers -cells] {
    lappend registers [list [get_full_name $register] $register]
}
set macros [get_cells -quiet * -filter "ref_name == $macro_master"]
set macro_gate_enables {}
set gate_enables {}
foreach gate [get_cells -quiet * -filter "ref_name =~ ICG*"] {
    set enable [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
    if {[regexp {ram\d?\.u_gate\.} [get_full_name $gate]]} {
        lappend macro_gate_enables $enable
    } else {
        lappend gate_enables $enable
    }
}
set macro_inputs [get_pins -quiet -of_objects $macros -filter "direction == input && lib_pin_name != $macro_clock_pin"]
set lane {^u_tap_array\.gen_lane\[\d\]\.u_lane\.}
set slot {^u_regen\.gen_slot\[\d\]\.u_slot\.}

set groups [list \
    "regenerator phase recursion" [list -to [list registers "${slot}(phase|shift_phase|zc_phase|zc_step)\\\["]] \
    "regenerator ramp" [list -to [list registers "${slot}ramp\\\["]] \
    "regenerator setup divider" [list -to [list registers {^u_regen\.u_setup\.u_divider\.}]] \
    "lane twiddle and operands" [list -to [list registers "${lane}(table_index|magnitude_\[iq\]|operand)\\\["]] \
    "lane partial products" [list -to [list registers "${lane}(ii|iq|qi|qq)_(low|high)_r\\\["]] \
    "lane products" [list -to [list registers "${lane}product_\[iq\]\\\["]] \
    "accumulator loop, estimation" [list -to [list registers "${lane}ring\\\["]] \
    "accumulator loop, reconstruction" [list -to [list registers "${lane}lane_sum_\[iq\]\\\["]] \
    "sum across lanes" [list -to [list registers {^u_tap_array\.(sum_(high|low)_[iq]|reconstruction_[iq])\[}]] \
    "reconstruction to clean data" [list -to [list registers {^u_tap_array\.clean_data\[}]] \
    "windowing squares and scaling" [list -to [list registers {^u_window\.(square_|product_|power)}]] \
    "sequencer" [list -to [list registers {^u_sequencer\.}]] \
    "symbol buffer read data" [list -to [list registers {^u_symbol_buffer\.gen_column\[\d\]\.read_data\[}]] \
    "SRAM read" [list -from [list cells $macros]] \
    "SRAM write" [list -to [list pins $macro_inputs]] \
    "SRAM clock-gate enables" [list -to [list pins $macro_gate_enables]] \
    "other clock-gate enables" [list -to [list pins $gate_enables]] \
    "ingest stream ports" [list -from [list ports {in_valid in_data* in_first in_last in_symbol*}]] \
    "ingest ready port" [list -to [list ports in_ready]] \
    "egress stream ports" [list -to [list ports {out_valid out_data* out_first out_last out_symbol*}]] \
    "egress ready port" [list -from [list ports out_ready]] \
    "descriptor ports" [list -from [list ports {desc_valid desc_data*}]] \
    "descriptor ready port" [list -to [list ports desc_ready]] \
    "register port inputs" [list -from [list ports {reg_req reg_write reg_addr* reg_wdata*}]] \
    "register port outputs" [list -to [list ports {reg_ack reg_rdata*}]] \
    "crossings to clk_core" [list -from [list clocks clk_reg] -to [list clocks clk_core]] \
    "crossings to clk_reg" [list -from [list clocks clk_core] -to [list clocks clk_reg]] \
    "resets" [list -from [list ports {rst_core_n rst_reg_n}]] \
    "whole design" {} \
]

proc objects {kind what} {
    switch $kind {
        registers {
            set found {}
            foreach entry $::registers {
                if {[regexp $what [lindex $entry 0]]} {
                    lappend found [lindex $entry 1]
                }
            }
            return $found
        }
        ports { return [get_ports $what] }
        clocks { return [get_clocks $what] }
        default { return $what }
    }
}

set group_arguments {}
foreach {name spec} $groups {
    set arguments {}
    foreach {option side} $spec {
        set found [objects {*}$side]
        if {[llength $found] == 0} {
            error "$name: nothing matches $side"
        }
        lappend arguments $option $found
    }
    dict set group_arguments $name $arguments
}

proc group_ends {name count {slack_limit ""}} {
    set arguments [dict get $::group_arguments $name]
    if {$slack_limit ne ""} {
        lappend arguments -slack_max $slack_limit
    }
    return [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
        {*}$arguments]
}

# worst slack, failing ends and their bound of each group, in ps
proc report_groups {phase} {
    foreach {name spec} $::groups {
        set worst ""
        set bound ""
        foreach end [group_ends $name 1] {
            set slack [expr {[$end slack] * 1e12}]
            if {$worst eq "" || $slack < $worst} {
                set worst $slack
                set bound [expr {[$end is_path_delay] ? "max_delay" : "period"}]
            }
        }
        set failing [llength [group_ends $name 200000 0]]
        if {$worst eq ""} {
            puts $::group_table [join [list $phase $name - 0 -] \t]
        } else {
            puts $::group_table [join [list $phase $name [format %.1f $worst] $failing $bound] \t]
        }
    }
    flush $::group_table
    puts [format "%s: setup %.1f ps, hold at SS %.1f ps, %s" $phase [worst_slack -max] [worst_slack -min] [cell_line]]
}

proc cell_line {} {
    set counts [dict create R 0 L 0 SL 0]
    set cells 0
    set area 0.0
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
            continue
        }
        incr cells
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
            dict incr counts $flavour
        }
    }
    return [format "cells %d, area %.1f um2, R %d, L %d, SL %d (%.2f%%)" $cells $area [dict get $counts R] \
        [dict get $counts L] [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
}

# the end pin of every failing path and the instances on its data side, launching register included
proc failing_paths {} {
    set found {}
    foreach end [find_timing_paths -path_delay max -group_path_count 200000 -endpoint_path_count 1 -slack_max 0 \
        -sort_by_slack] {
        set instances {}
        foreach pin [[$end path] pins] {
            if {[sta::is_clock $pin]} {
                break
            }
            if {![$pin is_top_level_port]} {
                lappend instances [$pin instance]
            }
        }
        lappend found [list [$end pin] [lsort -unique $instances]]
    }
    return $found
}

proc usable {name} {
    foreach pattern $::dont_use {
        if {[string match $pattern $name]} {
            return 0
        }
    }
    return 1
}

proc twin {master flavour} {
    if {![regexp {^(.+)_ASAP7_75t_(R|L|SL)$} $master -> base]} {
        return ""
    }
    set name ${base}_ASAP7_75t_$flavour
    if {![usable $name] || [llength [get_lib_cells -quiet */$name]] == 0} {
        return ""
    }
    return $name
}

# Each round moves the cells of the paths that still fail to the faster flavour, until a round moves none. A cell
# only ever moves up, from R to L to SL; where the faster twin is banned (the x1 SLVT flops) it stays.
proc swap_rounds {phase flavour from_flavours} {
    for {set round 1} {$round <= 30} {incr round} {
        set moved [dict create]
        foreach path [failing_paths] {
            foreach inst [lindex $path 1] {
                set name [get_full_name $inst]
                set master [get_property $inst ref_name]
                if {[dict exists $moved $name] || ![regexp {_ASAP7_75t_(R|L|SL)$} $master -> current]
                    || $current ni $from_flavours} {
                    continue
                }
                set target [twin $master $flavour]
                if {$target eq ""} {
                    continue
                }
                replace_cell $inst $target
                dict set moved $name $target
                puts $::swap_table [join [list $phase $round $name $master $target 0.0] \t]
            }
        }
        puts "$phase round $round: [dict size $moved] cells to $flavour"
        if {[dict size $moved] == 0} {
            break
        }
    }
    flush $::swap_table
}

# Sizing takes the next larger cell of the same family and flavour for one cell of a failing path at a time, and
# keeps it where the path's end gains at least 0.5 ps. It ignores the room in the rows, which the fill would give.
proc size_rounds {phase} {
    set added 0.0
    for {set round 1} {$round <= 10} {incr round} {
        set kept 0
        foreach path [failing_paths] {
            set end [lindex $path 0]
            foreach inst [lindex $path 1] {
                set master [get_property $inst ref_name]
                set bigger [next_size $master]
                if {$bigger eq ""} {
                    continue
                }
                set before [get_property $end slack_max]
                replace_cell $inst [lindex $bigger 0]
                if {[get_property $end slack_max] < $before + 0.5} {
                    replace_cell $inst $master
                    continue
                }
                set added [expr {$added + [lindex $bigger 1]}]
                incr kept
                puts $::swap_table [join [list $phase $round [get_full_name $inst] $master {*}$bigger] \t]
            }
        }
        puts "$phase round $round: $kept cells sized up, [format %.1f $added] um2 added"
        if {$kept == 0} {
            break
        }
    }
    flush $::swap_table
}

# the smallest cell of the same family and flavour that is larger than the master, and the area it adds
proc next_size {master} {
    if {![regexp {^(.+?)x[0-9p]+[A-Za-z]*_ASAP7_75t_(R|L|SL)$} $master -> family flavour]} {
        return ""
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set best ""
    foreach other [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
        set name [get_name $other]
        set other_area [get_property $other area]
        if {![regexp "^${family}x\[0-9p\]+\[A-Za-z\]*_ASAP7_75t_${flavour}\$" $name] || ![usable $name]
            || $other_area <= $area} {
            continue
        }
        if {$best eq "" || $other_area < [lindex $best 1]} {
            set best [list $name $other_area]
        }
    }
    if {$best eq ""} {
        return ""
    }
    return [list [lindex $best 0] [expr {[lindex $best 1] - $area}]]
}

set group_table [open $out_dir/plan_paths.tsv w]
puts $group_table [join {phase group worst_ps failing_ends bound} \t]
set swap_table [open $out_dir/plan_swaps.tsv w]
puts $swap_table [join {phase round instance from to added_um2} \t]

# as laid out
report_groups layout

# LVT
swap_rounds lvt L {R}
report_groups lvt

# SLVT
swap_rounds slvt SL {R L}
report_groups slvt

# sizing
size_rounds sizing
report_groups sizing

close $group_table
close $swap_table

# worst path of each group that still fails
set report $out_dir/plan_paths.rpt
file delete $report
foreach {name spec} $groups {
    if {$name eq "whole design" || [llength [group_ends $name 1 0]] == 0} {
        continue
    }
    set out [open $report a]
    puts $out "group: $name"
    close $out
    report_checks -path_delay max {*}[dict get $group_arguments $name] -fields {slew cap fanout} -digits 1 >> $report
}
