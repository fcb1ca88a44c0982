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

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc clock_pins_of {pins} {
    set clocks {}
    foreach pin $pins {
        set cell [get_cells -of_objects $pin]
        foreach clock [get_pins -quiet -of_objects $cell -filter "is_register_clock"] {
            lappend clocks $clock
        }
    }
    return $clocks
}

proc ps {value} {
    return [format %.1f $value]
}

# each macro
# Slew is at the macro's clock pin and at its gate's. Skew is the macro's clock arrival less the mean arrival at the
# registers that launch into it or capture from it, so a negative figure means the macro is clocked first, and spread
# is the range of those registers' arrivals. Slacks are the worst over the macro's pins, and at the gate's enable.
set out [open $report w]
puts $out "SRAM clocks at $corner ([file tail $::env(SPEF)]), times in ps"
puts $out [format "%-30s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" macro slew "gate" arrival \
    "skew in" "spread" "skew out" spread "hold in" "setup in" "setup out" "gate su" "gate ho"]
set worst_hold {}
set worst_gate {}
foreach inst [get_cells -hierarchical * -filter "ref_name == $macro_master"] {
    set name [get_full_name $inst]
    set clock_pin [get_pins $name/$macro_clock_pin]
    set inputs [get_pins -of_objects $inst -filter "direction == input && lib_pin_name != $macro_clock_pin"]
    set outputs [get_pins -of_objects $inst -filter "direction == output"]
    set arrival [get_property $clock_pin arrival_max_rise]

    set launch {}
    foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend launch [get_property $pin arrival_max_rise]
        }
    }
    set capture {}
    foreach pin [clock_pins_of [get_fanout -from $outputs -flat -endpoints_only]] {
        lappend capture [get_property $pin arrival_max_rise]
    }
    if {[llength $launch] == 0 || [llength $capture] == 0} {
        error "$name: no registers found on its inputs or outputs"
    }

    set gate [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]]
    set enable [get_pins [get_full_name $gate]/ENA]
    set hold_in [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_min}]]
    set setup_in [tcl::mathfunc::min {*}[lmap pin $inputs {get_property $pin slack_max}]]
    set setup_out [tcl::mathfunc::min {*}[lmap pin [get_fanout -from $outputs -flat -endpoints_only] {get_property $pin slack_max}]]
    set gate_setup [get_property $enable slack_max]
    set gate_hold [get_property $enable slack_min]
    puts $out [format "%-30s %6s %6s %7s %7s %7s %7s %7s %7s %7s %7s %7s %7s" [string map {.u_macro ""} $name] \
        [ps [get_property $clock_pin slew_max_rise]] [ps [get_property [get_pins [get_full_name $gate]/CLK] slew_max_rise]] \
        [ps $arrival] \
        [ps [expr {$arrival - [mean $launch]}]] \
        [ps [expr {[tcl::mathfunc::max {*}$launch] - [tcl::mathfunc::min {*}$launch]}]] \
        [ps [expr {$arrival - [mean $capture]}]] \
        [ps [expr {[tcl::mathfunc::max {*}$capture] - [tcl::mathfunc::min {*}$capture]}]] \
        [ps $hold_in] [ps $setup_in] [ps $setup_out] [ps $gate_setup] [ps $gate_hold]]
    if {$worst_hold eq "" || $hold_in < [lindex $worst_hold 0]} {
        set worst_hold [list $hold_in $inputs]
    }
    if {$worst_gate eq "" || $gate_setup < [lindex $worst_gate 0]} {
        set worst_gate [list $gate_setup $enable]
    }
}
close $out

# worst paths
report_checks -path_delay min -to [lindex $worst_hold 1] -fields {slew cap} -digits 1 >> $report
report_checks -path_delay max -to [lindex $worst_gate 1] -fields {slew cap} -digits 1 >> $report
