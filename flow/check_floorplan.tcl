source [file join [file dirname [info script]] common.tcl]

set placed $::env(PLACED)
if {[file extension $placed] eq ".def"} {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavour $flavours {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    read_lef $platform_dir/lef/$macro_master.lef
    read_def $placed
} else {
    read_db $placed
}
set interface_doc [file join [file dirname [info script]] .. doc interface.rst]
if {[info exists ::env(INTERFACE_DOC)]} {
    set interface_doc $::env(INTERFACE_DOC)
}

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set failures 0

proc verdict {ok item detail} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "ok" : "FAIL"}] $item $detail]
    if {!$ok} {
        incr ::failures
    }
}

proc box_um {box} {
    return [list [to_um [$box xMin]] [to_um [$box yMin]] [to_um [$box xMax]] [to_um [$box yMax]]]
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {max(0.0, min($ax1, $bx1) - max($ax0, $bx0)) * max(0.0, min($ay1, $by1) - max($ay0, $by0))}]
}

proc inside {point box} {
    lassign $point x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

# outline
set die [$block getDieArea]
set die_width [expr {[$die xMax] - [$die xMin]}]
set die_height [expr {[$die yMax] - [$die yMin]}]
verdict [expr {$die_height * 5 == $die_width * 7}] outline \
    [format "die %.3f x %.3f um, height / width %.5f" [to_um $die_width] [to_um $die_height] [expr {double($die_height) / $die_width}]]
lassign [box_um [$block getCoreArea]] core_lx core_ly core_ux core_uy
lassign [box_um $die] die_lx die_ly die_ux die_uy
set margins [list [expr {$core_lx - $die_lx}] [expr {$core_ly - $die_ly}] [expr {$die_ux - $core_ux}] [expr {$die_uy - $core_uy}]]
set margins_ok 1
foreach margin $margins {
    if {$margin < 0.5 * $floorplan(margin) || $margin > 2.0 * $floorplan(margin)} {
        set margins_ok 0
    }
}
verdict $margins_ok core-margin [format "west %.3f south %.3f east %.3f north %.3f um" {*}$margins]

# macros
# Each column holds its instances from the top tier down, its pins facing its side: east is MY and west is R0.
set macros [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        dict set macros [$inst getName] $inst
    }
}
set columns_ok 1
set detail {}
set column_box [dict create]
set expected_count 0
foreach {column side instances} $macro_columns {
    set orientation [expr {$side eq "east" ? "MY" : "R0"}]
    set column_x ""
    set tier_y {}
    set slots {}
    foreach path $instances {
        if {$path eq ""} {
            lappend slots ""
            continue
        }
        incr expected_count
        if {[catch {find_macro $path} inst]} {
            set columns_ok 0
            lappend detail "$path missing"
            continue
        }
        lappend slots $inst
        set box [box_um [$inst getBBox]]
        if {[$inst getOrient] ne $orientation} {
            set columns_ok 0
            lappend detail "$path [$inst getOrient], not $orientation"
        }
        if {![string match {*FIXED*} [$inst getPlacementStatus]] && ![string match {*FIRM*} [$inst getPlacementStatus]]} {
            set columns_ok 0
            lappend detail "$path [$inst getPlacementStatus]"
        }
        if {$column_x eq ""} {
            set column_x [lindex $box 0]
        } elseif {abs([lindex $box 0] - $column_x) > 0.001} {
            set columns_ok 0
            lappend detail "$path out of column $column"
        }
        lappend tier_y [lindex $box 1]
    }
    if {$tier_y ne [lsort -real -decreasing $tier_y]} {
        set columns_ok 0
        lappend detail "column $column tiers out of order"
    }
    if {$column_x ne ""} {
        set master [[ord::get_db] findMaster $macro_master]
        dict set column_box $column [list $column_x $core_ly [expr {$column_x + [to_um [$master getWidth]]}] $core_uy]
        dict set column_slots $column $slots
    }
}
set xs [lmap {column box} $column_box {lindex $box 0}]
if {$xs ne [lsort -real -increasing $xs]} {
    set columns_ok 0
    lappend detail "columns out of west-to-east order"
}
if {[dict size $macros] != $expected_count} {
    set columns_ok 0
    lappend detail "[dict size $macros] macros placed, $expected_count planned"
}
verdict $columns_ok macros [expr {$columns_ok ? "[dict size $macros] macros in columns [dict keys $column_box], orientations R0 and MY" : [join $detail "; "]}]

# utilization
# Starting utilization is the synthesized netlist's cell area, flops counted as their scan twins, over the core less
# the macros of the placed design.
set macro_area 0.0
dict for {name inst} $macros {
    set macro_area [expr {$macro_area + [master_area [$inst getMaster]]}]
}
set free_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly) - $macro_area}]
set netlist_area 0.0
set netlist [open $::env(NETLIST)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(\w+)\s+\S+\s*\($} $line -> cell]} {
        set master [[ord::get_db] findMaster $cell]
        if {$master ne "NULL" && ![$master isBlock]} {
            set twin [scan_twin $master]
            set netlist_area [expr {$netlist_area + [master_area [expr {$twin eq "" ? $master : $twin}]]}]
        }
    }
}
close $netlist
set start [expr {$netlist_area / $free_area}]
verdict [expr {abs($start - $floorplan(utilization)) <= $floorplan(utilization_tolerance)}] utilization \
    [format "%.2f%% (netlist with scan flops %.1f um2 over %.1f um2), target %.2f%% within %.2f points" \
        [expr {100.0 * $start}] $netlist_area $free_area [expr {100.0 * $floorplan(utilization)}] \
        [expr {100.0 * $floorplan(utilization_tolerance)}]]
if {[info exists floorplan(reference_utilization)]} {
    puts [format "utilization against release 1.2's %.2f%%: %+.2f points" [expr {100.0 * $floorplan(reference_utilization)}] \
        [expr {100.0 * ($start - $floorplan(reference_utilization))}]]
}

# channels
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$inst isPlaced]} {
        lappend cells [list [box_um [$inst getBBox]] [master_area $master]]
    }
}
set regions [dict create]
dict for {channel boxes} [channel_boxes] {
    dict set regions $channel [lmap box $boxes {lmap value $box {to_um $value}}]
}
set densities {}
set detail {}
dict for {channel region} $regions {
    set area 0.0
    set used 0.0
    foreach box $region {
        set area [expr {$area + [overlap $box $box]}]
        foreach cell $cells {
            set used [expr {$used + [overlap $box [lindex $cell 0]]}]
        }
    }
    if {$area <= 0.0} {
        lappend densities 1e9
        lappend detail "channel $channel has no area"
        continue
    }
    lappend densities [expr {$used / $area}]
    lappend detail [format "channel %s %.1f%% of %.0f um2" $channel [expr {100.0 * $used / $area}] $area]
}
set spread [expr {[tcl::mathfunc::max {*}$densities] - [tcl::mathfunc::min {*}$densities]}]
verdict [expr {$spread <= $floorplan(channel_density_tolerance)}] channel-density \
    "[join $detail {, }]; apart [format %.1f [expr {100.0 * $spread}]] points, at most [expr {100.0 * $floorplan(channel_density_tolerance)}]"

# keep-outs
# No row, and no cell of a legal placement, comes within a halo of a macro, and the strip along each pin edge is no
# fuller than its blockage allows. Cells of a global placement stand between rows and are not held to the halo.
set rows [lmap row [$block getRows] {box_um [$row getBBox]}]
set row_height [to_um [[[lindex [$block getRows] 0] getSite] getHeight]]
set on_rows 0
foreach cell $cells {
    if {abs(fmod([lindex $cell 0 1] - $core_ly + 0.0005, $row_height)) < 0.001} {
        incr on_rows
    }
}
set legal [expr {$on_rows == [llength $cells]}]
set intruders 0
set rows_in 0
set strip_used 0.0
set strip_area 0.0
dict for {name inst} $macros {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set halo [expr {$floorplan(macro_halo) - 0.001}]
    set keepout [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
    if {[$inst getOrient] eq "MY"} {
        set strip [list [expr {$x1 + $floorplan(macro_halo)}] $y0 [expr {$x1 + $floorplan(macro_halo) + $floorplan(pin_edge_room)}] $y1]
    } else {
        set strip [list [expr {$x0 - $floorplan(macro_halo) - $floorplan(pin_edge_room)}] $y0 [expr {$x0 - $floorplan(macro_halo)}] $y1]
    }
    set strip_area [expr {$strip_area + [overlap $strip $strip]}]
    foreach row $rows {
        if {[overlap $keepout $row] > 0} {
            incr rows_in
        }
    }
    foreach cell $cells {
        set box [lindex $cell 0]
        if {$legal && [overlap $keepout $box] > 0} {
            incr intruders
        }
        set strip_used [expr {$strip_used + [overlap $strip $box]}]
    }
}
verdict [expr {$intruders == 0 && $rows_in == 0}] macro-halo "$rows_in rows and [expr {$legal ? "$intruders cells" : "no cells (global placement)"}] within $floorplan(macro_halo) um of a macro"
set strip_density [expr {100.0 * $strip_used / $strip_area}]
verdict [expr {$strip_density <= $floorplan(pin_edge_density) + 100.0 * $floorplan(channel_density_tolerance)}] pin-edge-room \
    [format "%.1f%% used along the pin edges, at most %s%% and %.0f points over" $strip_density \
        $floorplan(pin_edge_density) [expr {100.0 * $floorplan(channel_density_tolerance)}]]

# pins
# Every port of the interface document stands on its edge, on a layer of that edge.
set expected [dict create]
set doc [open $interface_doc]
set table 0
while {[gets $doc line] >= 0} {
    if {[regexp {^``(\w+)``\s+(in|out|inout)\s+(\d+)\s+\S+\s+([NSEW])\s} $line -> port direction bits edge]} {
        if {$bits == 1} {
            dict set expected $port $edge
        } else {
            for {set bit 0} {$bit < $bits} {incr bit} {
                dict set expected "$port\[$bit\]" $edge
            }
        }
    }
}
close $doc
set layers_of [dict create W {M4 M6} E {M4 M6} N {M5 M7} S {M5 M7}]
set wrong {}
set found 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {![dict exists $expected $name]} {
        lappend wrong "$name not in the interface document"
        continue
    }
    incr found
    set pins [$bterm getBPins]
    if {[llength $pins] == 0} {
        lappend wrong "$name has no pin"
        continue
    }
    foreach box [[lindex $pins 0] getBoxes] {
        lassign [box_um $box] x0 y0 x1 y1
        set edge [expr {$x0 <= $die_lx ? "W" : $x1 >= $die_ux ? "E" : $y1 >= $die_uy ? "N" : $y0 <= $die_ly ? "S" : "-"}]
        set layer [[$box getTechLayer] getName]
        if {$edge ne [dict get $expected $name] || $layer ni [dict get $layers_of $edge]} {
            lappend wrong "$name on $edge $layer, not [dict get $expected $name]"
        }
    }
}
if {$found != [dict size $expected]} {
    lappend wrong "[expr {[dict size $expected] - $found}] ports of the document missing"
}
verdict [expr {[llength $wrong] == 0}] pin-sides \
    [expr {[llength $wrong] == 0 ? "$found ports on their edges" : [join [lrange $wrong 0 9] "; "]}]

# routing layers
# Signals stay on M1 to M7 and only the supplies reach M8 and M9.
set top_level [[$tech findLayer $route(top_signal_layer)] getRoutingLevel]
set high {}
foreach setting [list $route(signal_layers) $route(clock_layers)] {
    if {[[$tech findLayer [lindex [split $setting -] 1]] getRoutingLevel] > $top_level} {
        lappend high "setting $setting"
    }
}
set decoder [odb::dbWireDecoder]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    incr routed
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
            lappend high "net [$net getName] on [$layer getName]"
            break
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high "special wire of [$net getName] on [[$box getTechLayer] getName]"
            }
        }
    }
}
verdict [expr {[llength $high] == 0}] routing-layers \
    [expr {[llength $high] == 0 ? "signals within $route(top_signal_layer), $routed nets routed" : [join [lrange $high 0 9] "; "]}]

# scan chains
# Each chain runs from its scan input through the scan inputs of its flops to its output; lockup latches and buffers
# may stand between two links.
proc next_link {net output} {
    set nets [list $net]
    set seen {}
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        if {$output in [lmap bterm [$net getBTerms] {$bterm getName}]} {
            return [list port $output]
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                return [list flop [$iterm getInst]]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB|DLL)} [[$inst getMaster] getName]]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            }
        }
    }
    return {}
}
# Spare flops stand outside the chains, their scan pins tied low.
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [[$inst getMaster] getType] eq "CORE" && ![string match spare_* [$inst getName]]} {
        incr scan_flops
    }
}
set lengths {}
set detail {}
set chained 0
for {set index 0} {$index < $scan(chains)} {incr index} {
    set port [$block findBTerm "$scan(inputs)\[$index\]"]
    set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
    set length 0
    set done 0
    while {$net ne "NULL" && $length <= $scan_flops} {
        lassign [next_link $net "$scan(outputs)\[$index\]"] kind object
        if {$kind eq "port"} {
            set done 1
            break
        }
        if {$kind ne "flop"} {
            break
        }
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {!$done} {
        lappend detail "chain $index broken after $length flops"
    }
    lappend lengths $length
    incr chained $length
}
if {$chained == 0} {
    verdict 0 scan-chains "no chain stitched ($scan_flops scan flops)"
} else {
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set balanced [expr {$shortest > 0 && double($longest) / $shortest - 1.0 <= $scan(tolerance)}]
    if {$chained != $scan_flops} {
        lappend detail "$chained of $scan_flops scan flops on chains"
    }
    verdict [expr {$balanced && [llength $detail] == 0}] scan-chains \
        "lengths [join $lengths { }], within [expr {100.0 * $scan(tolerance)}]%[expr {[llength $detail] ? "; [join $detail {; }]" : ""}]"
}

puts [expr {$failures ? "floorplan check: $failures FAILED" : "floorplan check: passed"}]
exit [expr {$failures ? 1 : 0}]
