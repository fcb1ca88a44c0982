source [file join [file dirname [info script]] common.tcl]

set views $::env(VIEWS)
set corner_tag(typical) TT
set view_corners {slow typical fast}
set shift_corners {slow fast}
set faults {}

proc fault {message} {
    lappend ::faults $message
    puts "fault: $message"
}

# Runs a command with the log held back, and passes on what it printed. An error, or a warning that the pattern
# does not allow, is a fault.
proc read_cleanly {what command {allowed {^$}}} {
    utl::redirectStringBegin
    set failed [catch {uplevel 1 $command} result]
    set text [utl::redirectStringEnd]
    puts -nonewline $text
    if {$failed} {
        fault "$what: $result"
    }
    foreach line [split $text \n] {
        if {[regexp {^\[(WARNING|ERROR)} $line] && ![regexp $allowed $line]} {
            fault "$what: $line"
        }
    }
    return $text
}

proc worst_reported_slack {text} {
    set worst ""
    foreach {match slack} [regexp -all -inline {(-?[0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text] {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc same_content {first second} {
    if {[file size $first] != [file size $second]} {
        return 0
    }
    set one [open $first rb]
    set other [open $second rb]
    set same 1
    while {$same && ![eof $one]} {
        set same [string equal [read $one 1048576] [read $other 1048576]]
    }
    close $one
    close $other
    return $same
}

proc read_cell_views {} {
    read_lef $::platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $::flavours {
        read_lef $::platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $::platform_dir/lef/$::macro_master.lef
}

# layout, netlist, parasitics and constraints
# Fillers, decaps and taps have no timing view, and only they may lack one.
proc check_netlist {} {
    if {![same_content $::views/$::design.gds $::build_dir/$::design.gds]} {
        fault "GDS: the copy differs from $::build_dir/$::design.gds"
    }

    read_cell_views
    define_corners {*}$::view_corners
    foreach corner $::view_corners {
        foreach file [library_files $corner] {
            read_liberty -corner $corner $file
        }
    }
    set no_liberty {ORD-2011\] LEF master (\S+) has no liberty cell}
    set text [read_cleanly netlist {
        read_verilog $::views/$::design.v
        link_design $::design
    } $no_liberty]
    foreach {line master} [regexp -all -inline -line $no_liberty $text] {
        foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                fault "netlist: $master has signal pins but no timing view"
                break
            }
        }
    }

    # scenes
    # The corners become the func scenes, and shift takes one at each corner. A scene defined after read_spef has no
    # parasitics, so all six are made first.
    set_mode func
    set_mode shift
    foreach corner $::view_corners {
        define_scene shift_$corner -mode shift -liberty [library_files $corner]
    }
    set_mode func

    # Drivers of nets without loads have no wire and stay out of the parasitics.
    read_cleanly SPEF {read_spef $::views/$::design.spef}
    set text [read_cleanly annotation {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
        fault "SPEF: report_parasitic_annotation gave no count"
        return
    }
    set floating 0
    foreach line [split $text \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [llength [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
            [get_ports -quiet -of_objects $net]]] > 0} {
            fault "SPEF: the net of $name has loads and no parasitics"
        } else {
            incr floating
        }
    }
    set in [open $::views/$::design.spef]
    set spef_nets 0
    while {[gets $in line] >= 0} {
        if {[string match {\*D_NET *} $line]} {
            incr spef_nets
        }
    }
    close $in
    puts "SPEF: $spef_nets nets, $unannotated drivers without parasitics of which $floating drive no load, $partial in part"

    # constraints and paths
    # Reading into a mode makes it the mode of commands and then goes back, each time with a warning that commands
    # naming no scene take its first. Every report here names its scene.
    set mode_switch {STA-1556\] mode (func|shift) has several scenes; commands that name none take the first}
    # The fast corner's RVT simple-gate library is a later release, whose XOR and XNOR cells have an unconditional arc
    # beside the conditional ones of the slow cells. The timer passes it by with a warning and keeps the others.
    set kit_arcs {STA-1122\] asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407/XN?OR2x[12]_ASAP7_75t_R [AB] to Y: the linked cell}
    set slacks {}
    foreach mode {func shift} {
        read_cleanly "$mode SDC" {read_sdc -mode $mode $::views/${::design}_$mode.sdc} $mode_switch
        foreach corner $::view_corners {
            set scene [expr {$mode eq "func" ? $corner : "shift_$corner"}]
            foreach delay {max min} {
                set text [read_cleanly "$mode $corner $delay" {
                    report_checks -scene $scene -path_delay $delay -group_path_count 1 -digits 1
                } $kit_arcs]
                set slack [worst_reported_slack $text]
                if {$slack eq ""} {
                    fault "$mode $corner: no $delay path"
                    continue
                }
                lappend slacks [format "%-5s %-7s %-3s slack %7.1f ps" $mode $corner $delay $slack]
            }
        }
    }
    puts [join $slacks \n]
}

# block in a top level
# Reads the LEF and the timing models named prefix_corner, one a corner, checks that every model has the LEF's signal
# pins and no other, and links a top level that wires every port of the block to a port of its own.
proc link_block {prefix corners} {
    read_cell_views
    read_cleanly LEF {read_lef $::views/$::design.lef}
    define_corners {*}$corners
    foreach corner $corners {
        foreach file [library_files $corner] {
            read_liberty -corner $corner $file
        }
        read_cleanly "${prefix}_$corner Liberty" {read_liberty -corner $corner $::views/${prefix}_$corner.lib}
    }

    set master [[ord::get_db] findMaster $::design]
    if {$master eq "NULL"} {
        fault "LEF: no macro $::design"
        return 0
    }
    set lef_pins {}
    set supplies {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
            }
        }
        if {[llength $layers] == 0} {
            fault "LEF: pin $name has no shape"
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            dict set supplies [$mterm getSigType] [lsort -unique $layers]
        } else {
            lappend lef_pins $name
        }
    }
    foreach type {POWER GROUND} {
        if {![dict exists $supplies $type] || "M9" ni [dict get $supplies $type]} {
            fault "LEF: no [string tolower $type] pin on M9"
        }
    }

    set ports [dict create]
    foreach corner $corners {
        set library ${prefix}_$corner
        set names {}
        foreach pin [get_lib_pins $library/$::design/*] {
            lappend names [get_name $pin]
            dict set ports [get_name $pin] [get_property $pin direction]
        }
        foreach name $lef_pins {
            if {$name ni $names} {
                fault "$library Liberty: no pin $name, which the LEF has"
            }
        }
        foreach name $names {
            if {$name ni $lef_pins} {
                fault "LEF: no pin $name, which the $library Liberty has"
            }
        }
    }
    puts "LEF: [llength $lef_pins] signal pins, supplies [dict keys $supplies], size [to_um [$master getWidth]] x [to_um [$master getHeight]] um"

    set buses [dict create]
    dict for {name direction} $ports {
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base $bit
            dict set directions $base $direction
        } else {
            dict set buses $name {}
            dict set directions $name $direction
        }
    }
    set top_file [file tempfile top_netlist .v]
    set connections {}
    puts $top_file "module views_top ([join [dict keys $buses] {, }]);"
    dict for {base bits} $buses {
        set range [expr {[llength $bits] ? "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] " : ""}]
        puts $top_file "  [dict get $directions $base] $range$base;"
        lappend connections ".$base\($base\)"
    }
    puts $top_file "  $::design u_block ([join $connections {, }]);"
    puts $top_file "endmodule"
    close $top_file
    read_cleanly "top netlist" {
        read_verilog $top_netlist
        link_design views_top
    }
    file delete $top_netlist
    return 1
}

# func models
# Each clock's paths into and out of the block are timed at every corner, from and to its ports. The two clocks are
# asynchronous in function, as at the chip, so every port takes a delay on both and is timed against the clock of
# the block's own arcs.
proc check_macro {} {
    if {![link_block $::design $::view_corners]} {
        return
    }

    create_clock -name clk_core -period 904.224 [get_ports clk_core]
    create_clock -name clk_reg -period 4000 [get_ports clk_reg]
    set_clock_groups -asynchronous -group clk_core -group clk_reg
    foreach clock {clk_core clk_reg} {
        set_input_delay 0 -clock $clock -add_delay [all_inputs -no_clocks]
        set_output_delay 0 -clock $clock -add_delay [all_outputs]
    }
    # Resets have no hold check.
    set paths {
        clk_core {-to u_block/in_valid} {max min}
        clk_core {-to u_block/desc_valid} {max min}
        clk_core {-to u_block/rst_core_n} max
        clk_core {-through u_block/out_valid} {max min}
        clk_reg {-to u_block/reg_req} {max min}
        clk_reg {-to u_block/rst_reg_n} max
        clk_reg {-through u_block/reg_ack} {max min}
    }
    foreach corner $::view_corners {
        foreach {clock selection delays} $paths {
            foreach delay $delays {
                set command [list report_checks {*}$selection -path_delay $delay -corner $corner -from [get_clocks $clock] \
                    -digits 1]
                if {[catch {with_output_to_variable report $command} message]} {
                    fault "$corner Liberty: $selection: $message"
                    continue
                }
                if {![regexp {(-?[0-9.]+)\s+slack} $report -> slack]} {
                    fault "$corner Liberty: no $delay path $selection from $clock"
                    continue
                }
                puts [format "%-8s %-26s %-4s %-9s slack %7.1f ps" $corner $selection $delay $clock $slack]
            }
        }
        report_checks -through u_block/out_valid -corner $corner -path_delay max -format full_clock_expanded -digits 1
    }
}

# shift models
# Both clocks run at 10 ns in phase, as the tester drives them in shift, so the paths between them are timed like
# any other. Every scan input and output takes its delay on clk_core, as in the block's shift constraints, and is
# timed at each corner; each line gives the worst of the chains.
proc check_shift {} {
    if {![link_block ${::design}_shift $::shift_corners]} {
        return
    }

    set chain_inputs [get_ports -quiet {scan_in[*]}]
    set chain_outputs [get_ports -quiet {scan_out[*]}]
    if {[llength $chain_inputs] == 0 || [llength $chain_inputs] != [llength $chain_outputs]} {
        fault "top netlist: [llength $chain_inputs] scan inputs and [llength $chain_outputs] scan outputs"
        return
    }
    set_mode shift
    create_clock -name clk_core -period 10000 [get_ports clk_core]
    create_clock -name clk_reg -period 10000 [get_ports clk_reg]
    set_input_delay 0 -clock clk_core $chain_inputs
    set_output_delay 0 -clock clk_core $chain_outputs

    foreach corner $::shift_corners {
        foreach delay {max min} {
            foreach {side ports} [list scan_in $chain_inputs scan_out $chain_outputs] {
                set worst ""
                foreach port $ports {
                    set name [get_name $port]
                    if {$side eq "scan_in"} {
                        set selection [list -from $port -to u_block/$name]
                    } else {
                        set selection [list -through u_block/$name -to $port]
                    }
                    set report ""
                    read_cleanly "$corner $name" {
                        with_output_to_variable report \
                            [list report_checks {*}$selection -path_delay $delay -corner $corner -digits 1]
                    }
                    set slack [worst_reported_slack $report]
                    if {$slack eq ""} {
                        fault "${::design}_shift_$corner Liberty: no $delay path through $name"
                        continue
                    }
                    if {$worst eq "" || $slack < [lindex $worst 0]} {
                        set worst [list $slack $name]
                    }
                }
                if {$worst ne ""} {
                    puts [format "shift %-5s %-8s %-3s %d ports, worst slack %7.1f ps at %s" $corner $side $delay \
                        [llength $ports] {*}$worst]
                }
            }
        }
    }
}

switch $::env(VIEWS_CHECK) {
    netlist { check_netlist }
    macro { check_macro }
    shift { check_shift }
    default { error "VIEWS_CHECK is netlist, macro or shift" }
}

if {[llength $faults] > 0} {
    puts "check_views: [llength $faults] faults in $views"
    exit 1
}
puts "check_views: $::env(VIEWS_CHECK) views in $views read cleanly"
