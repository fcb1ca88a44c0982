source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set corner $::env(CORNER)
set report $::env(REPORT)
set corner_tag(typical) TT

# one corner
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
define_corners $corner
foreach file [library_files $corner] {
    read_liberty -corner $corner $file
}
read_db $build_dir/$stage.odb
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

proc ps {value} {
    return [format %.1f $value]
}

# the patch's cells
# Every instance that a 'connect' line of the patch names, spare or not, with each of its pins on a changed net. A
# patch that only sets the revision names no cell, so the loads of the revision bits that it moves are given as CELLS.
set cells [expr {[info exists ::env(CELLS)] ? $::env(CELLS) : {}}]
set in [open $::env(PATCH)]
while {[gets $in line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "connect" && [lsearch $cells [lindex $words 1]] < 0} {
        lappend cells [lindex $words 1]
    }
}
close $in
if {[llength $cells] == 0} {
    error "the patch $::env(PATCH) connects no cell, and CELLS names none"
}

set out [open $report w]
puts $out "ECO cells at $corner ([file tail $::env(SPEF)]), times in ps"

# clock of each register in the patch
# Skew is the register's arrival less the mean arrival at the other registers of its leaf net, and spread the range of
# the leaf's arrivals with it.
puts $out [format "%-24s %-28s %7s %6s %7s %7s %7s %6s" register leaf arrival slew "leaf min" "leaf max" skew sinks]
foreach name $cells {
    set clock_pin [get_pins -quiet $name/CLK]
    if {$clock_pin eq ""} {
        continue
    }
    set arrival [get_property $clock_pin arrival_max_rise]
    set leaf [get_nets -of_objects $clock_pin]
    set others {}
    foreach pin [get_pins -of_objects $leaf -filter "direction == input"] {
        if {[get_full_name $pin] ne [get_full_name $clock_pin]} {
            lappend others [get_property $pin arrival_max_rise]
        }
    }
    if {[llength $others] == 0} {
        error "$name: its clock net [get_full_name $leaf] has no other sink"
    }
    set mean [expr {[tcl::mathop::+ {*}$others] / [llength $others]}]
    set low [tcl::mathfunc::min $arrival {*}$others]
    set high [tcl::mathfunc::max $arrival {*}$others]
    puts $out [format "%-24s %-28s %7s %6s %7s %7s %7s %6d" $name [get_full_name $leaf] [ps $arrival] \
        [ps [get_property $clock_pin slew_max_rise]] [ps $low] [ps $high] [ps [expr {$arrival - $mean}]] \
        [expr {[llength $others] + 1}]]
}
foreach clock {clk_core clk_reg} {
    puts $out "mean register arrival $clock [ps [mean_register_latency $clock]]"
}

# slack at each pin of the patch's cells
puts $out [format "%-24s %-4s %9s %9s" cell pin "setup" "hold"]
set worst_setup {}
set worst_hold {}
foreach name $cells {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup eq "" || $hold eq "" || abs($setup) > 1e20} {
            continue
        }
        puts $out [format "%-24s %-4s %9s %9s" $name [get_property $pin lib_pin_name] [ps $setup] [ps $hold]]
        if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
            set worst_setup [list $setup $pin]
        }
        if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
            set worst_hold [list $hold $pin]
        }
    }
}
if {$worst_setup eq "" || $worst_hold eq ""} {
    error "no timed pin on the patch's cells"
}
puts $out "worst setup through the patch [ps [lindex $worst_setup 0]] at [get_full_name [lindex $worst_setup 1]]"
puts $out "worst hold through the patch [ps [lindex $worst_hold 0]] at [get_full_name [lindex $worst_hold 1]]"
close $out

# worst paths
report_checks -path_delay max -through [lindex $worst_setup 1] -fields {slew cap} -digits 1 >> $report
report_checks -path_delay min -through [lindex $worst_hold 1] -fields {slew cap} -digits 1 >> $report
