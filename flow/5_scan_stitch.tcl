source [file join [file dirname [info script]] common.tcl]

read_stage 4_global_place

set block [ord::get_db_block]

proc input_pin {inst} {
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL"} {
        return $clock
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

# clock domain of a flop: the port reached back through buffers and clock gates
proc clock_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set input [input_pin [$driver getInst]]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# source of a flop's data: a port or a register, seen through buffers and inverters
proc data_source {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName]]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return {}
        }
        set inst [$driver getInst]
        if {![is_repeater $inst]} {
            return [list inst $inst]
        }
        set net [[input_pin $inst] getNet]
    }
    return {}
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst pin name} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc new_cell {master name location} {
    set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    $inst setLocation {*}$location
    $inst setPlacementStatus PLACED
    return $inst
}

# scan flops by domain
set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] getType] eq "CORE"} {
        lappend flops $inst
    }
}
set domain [dict create]
foreach inst $flops {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {$port ni $scan(clocks)} {
        error "[$inst getName] is clocked from '$port', not from $scan(clocks)"
    }
    dict set domain $inst $port
}

# synchronizer first stages
# A flop whose data comes straight from another domain's register or from an asynchronous input may not end a chain,
# since its output would then reach a port unsynchronized.
set first_stage [dict create]
foreach inst $flops {
    set source [data_source [[$inst findITerm D] getNet]]
    lassign $source kind object
    if {$kind eq "port" && $object in $scan(asynchronous_inputs)} {
        dict set first_stage $inst 1
    } elseif {$kind eq "inst" && [dict exists $domain $object] && [dict get $domain $object] ne [dict get $domain $inst]} {
        dict set first_stage $inst 1
    }
}

# chains by location
# Flops are cut into vertical stripes of equal count, one a chain, and each stripe is walked north along its west
# half and back south along its east half in bands, so that a chain starts and ends near the south edge.
proc by_x {a b} {
    return [expr {[lindex [center $a] 0] - [lindex [center $b] 0]}]
}
set band [um $scan(band)]
proc walk {insts north} {
    set keyed {}
    foreach inst $insts {
        lassign [center $inst] x y
        set row [expr {$y / $::band}]
        if {!$north} {
            set row [expr {-$row}]
        }
        lappend keyed [list $row [expr {($row % 2 == 0) ? $x : -$x}] $inst]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}
set ordered [lsort -command by_x $flops]
set count [llength $ordered]
set chains {}
for {set i 0} {$i < $scan(chains)} {incr i} {
    set stripe [lrange $ordered [expr {$i * $count / $scan(chains)}] [expr {($i + 1) * $count / $scan(chains) - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set walked [concat [walk [lrange $stripe 0 [expr {$half - 1}]] 1] [walk [lrange $stripe $half end] 0]]
    # The scan ports are timed on scan(output_clock), so a chain starts and ends in that domain, and the other
    # domain's flops sit in the middle, with a lockup latch at each change of clock.
    set port_flops {}
    set other_flops {}
    foreach inst $walked {
        if {[dict get $domain $inst] eq $scan(output_clock)} {
            lappend port_flops $inst
        } else {
            lappend other_flops $inst
        }
    }
    set middle [expr {[llength $port_flops] / 2}]
    set chain [concat [lrange $port_flops 0 [expr {$middle - 1}]] $other_flops [lrange $port_flops $middle end]]
    set k [expr {[llength $chain] - 1}]
    while {$k > 0 && [dict exists $first_stage [lindex $chain $k]]} {
        incr k -1
    }
    set chain [concat [lreplace $chain $k $k] [list [lindex $chain $k]]]
    lappend chains $chain
}

# synchronizer second stages
# A first stage may feed nothing but its own second stage, so the second stage is moved to follow it in the chain,
# where it takes the first stage's output as its scan input too.
set follower [dict create]
foreach inst $flops {
    lassign [data_source [[$inst findITerm D] getNet]] kind object
    if {$kind eq "inst" && [dict exists $first_stage $object]} {
        dict set follower $object $inst
    }
}
dict for {first second} $follower {
    set chains [lmap chain $chains {lsearch -all -inline -not -exact $chain $second}]
    set chains [lmap chain $chains {
        set at [lsearch -exact $chain $first]
        expr {$at < 0 ? $chain : [linsert $chain [expr {$at + 1}] $second]}
    }]
}

# stitching
# Each flop's scan input takes the previous flop's QN, through a lockup latch on the launching clock where the clock
# changes, so that the capturing flop sees the bit half a cycle late.
set lockups 0
set report [open $build_dir/reports/5_scan_stitch.chains.rpt w]
set order [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set port [$block findBTerm "$scan(inputs)\[$index\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "$scan(inputs)\[$index\]"]
        $port connect $net
    }
    set previous ""
    set switches 0
    foreach inst $chain {
        if {$previous ne "" && [dict get $domain $previous] ne [dict get $domain $inst]} {
            set clock [[$block findBTerm [dict get $domain $previous]] getNet]
            set latch [new_cell $scan(lockup) "scan_lockup_${index}_$switches" [$previous getLocation]]
            [$latch findITerm D] connect $net
            [$latch findITerm CLK] connect $clock
            set net [output_net $latch Q "scan_lockup_${index}_${switches}_q"]
            puts $order "$index lockup [$latch getName] [dict get $domain $previous]"
            incr switches
            incr lockups
        }
        [$inst findITerm SI] connect $net
        set net [output_net $inst QN "scan_chain_${index}_[$inst getId]"]
        puts $order "$index flop [$inst getName] [dict get $domain $inst]"
        set previous $inst
    }

    # The tied output is freed and driven from the last flop through a buffer.
    set port [$block findBTerm "$scan(outputs)\[$index\]"]
    set tied [$port getNet]
    $port disconnect
    if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
        set tie [[lindex [$tied getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tied
    }
    set buffer [new_cell $scan(output_buffer) "scan_out_buffer_$index" [$previous getLocation]]
    [$buffer findITerm A] connect $net
    set out [odb::dbNet_create $block "scan_chain_${index}_out"]
    [$buffer findITerm Y] connect $out
    $port connect $out

    set clocks [lsort -unique [lmap inst $chain {dict get $domain $inst}]]
    puts $report [format "chain %d flops %d lockups %d clocks %s first %s last %s" $index [llength $chain] $switches \
        [join $clocks ,] [[lindex $chain 0] getName] [$previous getName]]
    incr index
}
puts $report "lockup latches $lockups, synchronizer first stages kept off chain ends [dict size $first_stage]"
close $order

# scan enable tree
# Buffers that placement put on the enable are taken out, and the tree is built anew from the pins' places: each
# buffer drives a cluster of nearby pins, found by halving the pins along the longer side until a cluster fits the
# fanout, and the buffers are clustered the same way up to the port.
proc clusters {pins limit} {
    if {[llength $pins] <= $limit} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] [clusters [lrange $sorted $half end] $limit]]
}

set enable [[$block findBTerm $scan(enable)] getNet]
set nets [list $enable]
set repeaters {}
set leaves {}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend repeaters $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend nets [$output getNet]
                }
            }
        } else {
            lappend leaves $iterm
        }
    }
}
foreach inst $repeaters {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
set loads {}
foreach iterm $leaves {
    $iterm disconnect
    if {[[$iterm getMTerm] getName] eq "SE"} {
        lassign [center [$iterm getInst]] x y
        lappend loads [list $iterm $x $y]
    } else {
        $iterm connect $enable
    }
}
set level 0
while {[llength $loads] > $scan(enable_fanout)} {
    set drivers {}
    set number 0
    foreach cluster [clusters $loads $scan(enable_fanout)] {
        set x [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 1}]] / double([llength $cluster]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap pin $cluster {lindex $pin 2}]] / double([llength $cluster]))}]
        set buffer [new_cell $scan(enable_buffer) "scan_enable_${level}_$number" [list $x $y]]
        set net [odb::dbNet_create $block "scan_enable_${level}_${number}_net"]
        [$buffer findITerm Y] connect $net
        foreach pin $cluster {
            [lindex $pin 0] connect $net
        }
        lappend drivers [list [$buffer findITerm A] $x $y]
        incr number
    }
    set loads $drivers
    incr level
}
foreach pin $loads {
    [lindex $pin 0] connect $enable
}
puts $report "scan enable tree: [llength [lsearch -all [lmap iterm $leaves {[$iterm getMTerm] getName}] SE]] pins, $level levels, [llength $repeaters] placement buffers removed"
close $report

write_stage 5_scan_stitch
