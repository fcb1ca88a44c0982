source [file join [file dirname [info script]] common.tcl]

read_stage 6_detail_place

set block [ord::get_db_block]
set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)

# SRAM clocks off the tree
# Each SRAM's clock comes through the clock gate of its wrapper, which drives the macro's clock pin alone. The tree
# builder would put the gates on a branch of their own and clock the macros far too early, so each gate's clock pin is
# taken off here, and the gate gets a buffer of its own beside the macro once the tree stands.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set pin [$inst findITerm $macro_clock_pin]
        set gate ""
        foreach iterm [[$pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
        if {$gate eq "" || ![string match $cts(macro_gate) [[$gate getMaster] getName]]} {
            error "the clock pin of [$inst getName] is not driven by a clock gate"
        }
        [$pin getNet] setSigType CLOCK
        set gate_clock [$gate findITerm $cts(macro_gate_clock_pin)]
        set old_net [$gate_clock getNet]
        $gate_clock disconnect
        lappend macro_pins $pin $gate $old_net
    }
}

set cts_args [list -buf_list $cts(buffers) -root_buf $cts(root_buffer)]
if {[info exists ::env(CTS_ARGS)]} {
    lappend cts_args {*}$::env(CTS_ARGS)
}
clock_tree_synthesis {*}$cts_args
estimate_parasitics -placement
repair_clock_nets

# early SRAM branches
# SRAM inputs need about 55 ps of hold at every corner, so each macro sees the edge cts(macro_lead) before the mean of
# the registers that feed it. Its clock gate stands beside its clock pin, and the gate's buffer is fed from one of
# the tree nets above the registers nearest to the pin: each is tried, and the one that brings the macro closest to that time is kept. Read data then
# leaves the macro earlier, and the write and address paths give up the same time, which they have to spare.
proc sta_pin {iterm} {
    return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc feeding_registers {inst} {
    set pins {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == input"] {
        if {[get_property $pin lib_pin_name] ne $::macro_clock_pin} {
            lappend pins $pin
        }
    }
    set clocks {}
    foreach pin [get_fanin -to $pins -flat -startpoints_only] {
        if {[get_property $pin is_register_clock]} {
            lappend clocks $pin
        }
    }
    return $clocks
}

proc lead_target {inst} {
    set arrivals [lmap clock [feeding_registers $inst] {get_property $clock arrival_max_rise}]
    return [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals] - $::cts(macro_lead)}]
}

proc is_repeater {inst} {
    return [expr {[regexp {^(BUF|INV)} [[$inst getMaster] getName]] && ![string match macro_clock_buffer_* [$inst getName]]}]
}

# registers whose clock comes from the port through buffers and inverters alone, with the nets above each
proc ungated_registers {port} {
    set found {}
    set queue [list [list [[[ord::get_db_block] findBTerm $port] getNet] {}]]
    while {[llength $queue] > 0} {
        lassign [lindex $queue 0] net path
        set queue [lrange $queue 1 end]
        set path [linsert $path 0 $net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [list [$output getNet] $path]
                    }
                }
            } elseif {[$inst findITerm SI] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend found $iterm $path
            }
        }
    }
    return $found
}

proc try_sources {inst buffer registers} {
    set pin [$inst findITerm $::macro_clock_pin]
    lassign [$pin getAvgXY] found px py
    set near {}
    foreach {iterm path} $registers {
        lassign [$iterm getAvgXY] found x y
        lappend near [list [expr {abs($x - $px) + abs($y - $py)}] $path]
    }
    set nets {}
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$::cts(macro_source_registers) - 1}]] {
        foreach net [lindex $entry 1] {
            if {$net ni $nets} {
                lappend nets $net
            }
        }
    }
    set target [lead_target $inst]
    set input [$buffer findITerm A]
    set best ""
    foreach net $nets {
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect $net
        estimate_parasitics -placement
        set error [expr {abs([get_property [sta_pin $pin] arrival_max_rise] - $target)}]
        if {$best eq "" || $error < [lindex $best 1]} {
            set best [list $net $error]
        }
    }
    $input disconnect
    $input connect [lindex $best 0]
    return [lindex $best 1]
}

# The gate stands beside the macro's clock pin and its buffer beside the gate, so that the gate's clock pin and the
# macro's see short wires; the buffer takes the long wire from the tree net.
set buffer_master [[ord::get_db] findMaster $cts(macro_buffer)]
set registers [ungated_registers clk_core]
set branches {}
set index 0
foreach {pin gate old_net} $macro_pins {
    set inst [$pin getInst]
    lassign [$pin getAvgXY] found px py
    set box [$inst getBBox]
    set gap [um [expr {$floorplan(macro_halo) + 0.5}]]
    set gate_master [$gate getMaster]
    set y [expr {$py - [$gate_master getHeight]}]
    if {[$inst getOrient] eq "MY"} {
        set x [expr {[$box xMax] + $gap}]
        set buffer_x [expr {$x + [$gate_master getWidth]}]
    } else {
        set x [expr {[$box xMin] - $gap - [$gate_master getWidth]}]
        set buffer_x [expr {$x - [$buffer_master getWidth]}]
    }
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    $buffer setLocation $buffer_x $y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_gate_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [$gate findITerm $cts(macro_gate_clock_pin)] connect $net
    if {[llength [$old_net getITerms]] == 0 && [llength [$old_net getBTerms]] == 0} {
        odb::dbNet_destroy $old_net
    }
    try_sources $inst $buffer $registers
    lappend branches $inst $buffer
    lappend macro_gates $gate
    incr index
}
set_dont_touch [lmap {inst buffer} $branches {get_cells [$buffer getName]}]
set_dont_touch [lmap gate $macro_gates {get_cells [$gate getName]}]
set macro_gate_pins [lmap gate $macro_gates {string cat [$gate getName] / $cts(macro_gate_clock_pin)}]

# test enable
# The moved gates stretch the test enable's net to the macros' edges. Both modes hold that net constant, so the
# timer leaves its slew out of repair unless the case analysis is lifted for it; sign-off judges it all the same.
unset_case_analysis [get_ports {test_mode scan_en}]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The registers move with every repair of setup, so a branch whose lead is then off by more than
# cts(macro_lead_tolerance) tries its sources again.
proc rebalance {branches} {
    set registers [ungated_registers clk_core]
    estimate_parasitics -placement
    foreach {inst buffer} $branches {
        set arrival [get_property [sta_pin [$inst findITerm $::macro_clock_pin]] arrival_max_rise]
        if {abs($arrival - [lead_target $inst]) > $::cts(macro_lead_tolerance)} {
            unset_dont_touch [get_cells [$buffer getName]]
            try_sources $inst $buffer $registers
            set_dont_touch [get_cells [$buffer getName]]
        }
    }
}

# clock latency
# A chip top balanced to release 1.1 expects that release's mean register latency on each clock, so a clock whose tree
# comes out earlier than its target at the slow corner gets delay buffers at its root, a coarse one while the
# shortfall exceeds its delay and then fine ones. Each new buffer drives the one before it, so the first, which drives
# the tree's root buffer and its long wire, is always a coarse one: a fine one there added 110 ps, not 27. The targets are release 1.1's latencies as this stage estimates them.
# clk_reg's, about 10 ps above clk_core's, also holds the shift-mode crossings, where one tester clock drives both.
set delay_buffers {}
set latency_lines {}
estimate_parasitics -placement
foreach {clock target} $cts(latency_target) {
    set port [$block findBTerm $clock]
    set port_box [[lindex [$port getBPins] 0] getBBox]
    set location [list [to_um [$port_box xMin]] [expr {[to_um [$port_box yMin]] - $cts(delay_offset)}]]
    set start [mean_register_latency $clock]
    set added {}
    while {[set short [expr {$target - [mean_register_latency $clock]}]] > $cts(latency_tolerance)} {
        set cell [expr {$short > $cts(delay_coarse_step) || [llength $added] == 0 ? $cts(delay_buffer) : $cts(delay_fine_buffer)}]
        set buffer [insert_buffer -buffer_cell $cell -net [get_nets -of_objects [get_ports $clock]] \
            -location $location -buffer_name clock_delay -net_name clock_delay_net]
        lappend delay_buffers [get_full_name $buffer]
        lappend added $buffer
        estimate_parasitics -placement
    }
    lappend latency_lines [format "%s: tree %.1f ps, with delay %.1f ps, target %.1f ps" $clock $start \
        [mean_register_latency $clock] $target]
}
if {[llength $delay_buffers] > 0} {
    set_dont_touch [get_cells $delay_buffers]
}
set out [open $build_dir/reports/7_cts.latency.rpt w]
puts $out [join $latency_lines \n]
close $out

# timing behind the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
read_constraints_on_wires -placement
repair_timing -setup
rebalance $branches
report_hold_ends 7_cts $cts(hold_margin)
repair_timing -hold -hold_margin $cts(hold_margin)
set shift_loaded [read_shift_mode]
if {$shift_loaded} {
    puts "shift hold buffers: [repair_shift_hold $cts(hold_margin) $cts(shift_hold_rounds) -placement]"
}

detailed_placement
check_placement -verbose -report_file_name $build_dir/reports/7_cts.placement.rpt

estimate_parasitics -placement
report_stage 7_cts
report_clock_skew -digits 1 > $build_dir/reports/7_cts.skew.rpt
# The SRAM clocks and their gates are built here and nowhere else, so a slew over the limit on them stops the stage.
foreach name [report_clock_pins 7_cts] {
    if {[string match */$macro_clock_pin $name] || [lsearch -exact $macro_gate_pins $name] >= 0} {
        error "slew over $cts(max_slew) ps at $name"
    }
}

set out [open $build_dir/reports/7_cts.macro_clocks.rpt w]
puts $out [format "%-44s %9s %9s %9s %9s" macro "slow" "lead" "fast" "lead"]
foreach {inst buffer} $branches {
    set pin [sta_pin [$inst findITerm $macro_clock_pin]]
    set registers [feeding_registers $inst]
    set line [format "%-44s" [$inst getName]]
    foreach side {max min} {
        set mean [expr {[tcl::mathop::+ {*}[lmap clock $registers {get_property $clock arrival_${side}_rise}]] / [llength $registers]}]
        set arrival [get_property $pin arrival_${side}_rise]
        append line [format " %9.1f %9.1f" $arrival [expr {$mean - $arrival}]]
    }
    puts $out $line
}
close $out
if {$shift_loaded} {
    report_shift_hold 7_cts
}

write_stage 7_cts
