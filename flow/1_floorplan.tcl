source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_constraints

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} {
        break
    }
}
set site_width [to_um [$site_master getWidth]]
set row_height [to_um [$site_master getHeight]]

# cell areas
# Flops are counted at the area of their scan twins, since the swap follows the floorplan.
set macro_insts {}
set std_area 0.0
set share [channel_shares]
set unit_area [dict create 1 0.0 2 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_insts $inst
        continue
    }
    set twin [scan_twin $master]
    set area [master_area [expr {$twin eq "" ? $master : $twin}]]
    set std_area [expr {$std_area + $area}]
    set value [expr {[dict exists $share $inst] ? [dict get $share $inst] : 0.0}]
    dict set unit_area 1 [expr {[dict get $unit_area 1] + $value * $area}]
    dict set unit_area 2 [expr {[dict get $unit_area 2] + (1.0 - $value) * $area}]
}
set macro_master_object [[ord::get_db] findMaster $macro_master]
set macro_width [to_um [$macro_master_object getWidth]]
set macro_height [to_um [$macro_master_object getHeight]]
set macro_area [expr {[llength $macro_insts] * $macro_width * $macro_height}]

# outline
# The die is solved for width : height = 1 : 1.4 around the core area that the utilization asks, then rounded up
# to 5 database units in width so that the height stays an exact multiple.
set core_target [expr {$macro_area + $std_area / $floorplan(utilization)}]
set ratio [expr {1.0 / $floorplan(height_over_width)}]
set margin $floorplan(margin)
set b [expr {2.0 * $margin * (1.0 + $ratio)}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * (4.0 * $margin * $margin - $core_target))) / (2.0 * $ratio)}]
set column_height [expr {3 * $macro_height + 2 * $floorplan(tier_gap)}]
set step [expr {5.0 / $dbu}]
set die_width [expr {ceil($ratio * $die_height / $step) * $step}]
while 1 {
    set die_height [expr {$die_width * $floorplan(height_over_width)}]
    set core_lx [expr {ceil($margin / $site_width) * $site_width}]
    set core_ly [expr {ceil($margin / $row_height) * $row_height}]
    set core_ux [expr {$core_lx + floor(($die_width - $core_lx - $margin) / $site_width) * $site_width}]
    set core_uy [expr {$core_ly + floor(($die_height - $core_ly - $margin) / $row_height) * $row_height}]
    set core_area [expr {($core_ux - $core_lx) * ($core_uy - $core_ly)}]
    if {$core_area >= $core_target && $core_uy - $core_ly >= $column_height + $row_height} {
        break
    }
    set die_width [expr {$die_width + $step}]
}
if {[info exists floorplan(die_width)]} {
    set die_width $floorplan(die_width)
}
set die_width_dbu [um $die_width]
set die_height_dbu [expr {$die_width_dbu * 7 / 5}]
if {$die_height_dbu * 5 != $die_width_dbu * 7} {
    error "die $die_width_dbu x $die_height_dbu is not 1 : 1.4"
}
set die_height [to_um $die_height_dbu]
set core_ux [expr {$core_lx + floor(($die_width - $core_lx - $margin) / $site_width) * $site_width}]
set core_uy [expr {$core_ly + floor(($die_height - $core_ly - $margin) / $row_height) * $row_height}]
if {($core_ux - $core_lx) * ($core_uy - $core_ly) < $macro_area + $std_area / ($floorplan(utilization) + $floorplan(utilization_tolerance))} {
    error "the netlist no longer fits the held die width of $die_width um"
}
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_lx [to_um [$core xMin]]
set core_ly [to_um [$core yMin]]
set core_ux [to_um [$core xMax]]
set core_uy [to_um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set utilization [expr {$std_area / ($core_width * $core_height - $macro_area)}]

# hold room
# Buffers for SRAM input hold are counted into the channel that faces the macro's pins.
set hold_area [expr {[master_area [[ord::get_db] findMaster $floorplan(hold_buffer)]] * $floorplan(hold_buffers_per_net)}]
set hold_nets [dict create 1 {} 2 {}]
foreach {channel columns} $channels {
    foreach {column side instances} $macro_columns {
        if {$column ni $columns} {
            continue
        }
        foreach path $instances {
            if {$path eq ""} {
                continue
            }
            foreach iterm [[find_macro $path] getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$iterm isInputSignal] && [[$iterm getMTerm] getName] ne $macro_clock_pin} {
                    dict lappend hold_nets $channel [$net getName]
                }
            }
        }
    }
}

# channel widths
# Both channels start at the same density, with the empty middle slot of column B counted into channel 1.
set free_width [expr {$core_width - $floorplan(port_strip) - 4 * $macro_width - $floorplan(column_gap)}]
set empty_slot [expr {$macro_width * $macro_height}]
foreach channel {1 2} {
    set demand($channel) [expr {[dict get $unit_area $channel] + $hold_area * [llength [lsort -unique [dict get $hold_nets $channel]]]}]
}
set width(1) [expr {($demand(1) * $free_width * $core_height - $demand(2) * $empty_slot) / (($demand(1) + $demand(2)) * $core_height)}]
set width(2) [expr {$free_width - $width(1)}]

# macros
# Columns stand in tiers, with the height to spare split between bands along the south and north edges, which leave
# the channel ends open to routes under the columns. Macro edges sit on the M4 track pitch so that their pins meet
# the tracks. Tiers and the back-to-back columns B and C keep a small gap, because the macros' obstructions fill M1
# to M4 up to their edges: abutted, the router met the wide-metal spacing between them, and between a macro and the
# wire into the lowest pin of the one above.
set track_pitch 0.048
set column_x(A) [expr {ceil(($core_lx + $floorplan(port_strip)) / $site_width) * $site_width}]
set column_x(B) [expr {round(($column_x(A) + $macro_width + $width(1)) / $site_width) * $site_width}]
if {[info exists floorplan(column_x_B)]} {
    set column_x(B) $floorplan(column_x_B)
    set width(1) [expr {$column_x(B) - $column_x(A) - $macro_width}]
    set width(2) [expr {$free_width - $width(1)}]
}
set column_x(C) [expr {ceil(($column_x(B) + $macro_width + $floorplan(column_gap)) / $site_width) * $site_width}]
set column_x(D) [expr {floor(($core_ux - $macro_width) / $site_width) * $site_width}]
set tier_pitch [expr {$macro_height + $floorplan(tier_gap)}]
set column_y [expr {ceil(($core_ly + ($core_height - 3 * $tier_pitch + $floorplan(tier_gap)) / 2) / $track_pitch) * $track_pitch}]
foreach {column side instances} $macro_columns {
    set orientation [expr {$side eq "east" ? "MY" : "R0"}]
    set tier 2
    foreach path $instances {
        if {$path ne ""} {
            set inst [find_macro $path]
            set y [expr {$column_y + $tier * $tier_pitch}]
            place_macro -macro_name [$inst getName] -location [list $column_x($column) $y] -orientation $orientation
            $inst setPlacementStatus FIRM
        }
        incr tier -1
    }
}

# keep-outs
# Rows end one halo short of every macro, and a strip along each pin edge stays half empty for hold buffers.
tapcell -distance $floorplan(tap_distance) \
    -tapcell_master $floorplan(tap_cell) -endcap_master $floorplan(tap_cell) \
    -halo_width_x $floorplan(macro_halo) -halo_width_y $floorplan(macro_halo)
foreach {column side instances} $macro_columns {
    foreach path $instances {
        if {$path eq ""} {
            continue
        }
        set box [[find_macro $path] getBBox]
        set halo $floorplan(macro_halo)
        set room $floorplan(pin_edge_room)
        if {$side eq "east"} {
            set x0 [expr {[to_um [$box xMax]] + $halo}]
            set x1 [expr {$x0 + $room}]
        } else {
            set x1 [expr {[to_um [$box xMin]] - $halo}]
            set x0 [expr {$x1 - $room}]
        }
        create_blockage -region [list $x0 [to_um [$box yMin]] $x1 [to_um [$box yMax]]] -max_density $floorplan(pin_edge_density)
    }
}

# The bands above and below the columns take no cells, and lose their taps, which the legalizer would find under
# a blockage. Cells that spilled there from the channels stood 20 um and more from their logic, and global routing
# led their wires round the pin walls.
set bands {}
foreach {column side instances} $macro_columns {
    set boxes [lmap path [lsearch -all -inline -not -exact $instances {}] {[find_macro $path] getBBox}]
    set x0 [expr {[to_um [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]] - $floorplan(macro_halo)}]
    set x1 [expr {[to_um [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]] + $floorplan(macro_halo)}]
    set y0 [to_um [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]]
    set y1 [to_um [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]]
    lappend bands [list $x0 $core_ly $x1 $y0] [list $x0 $y1 $x1 $core_uy]
}
# The channel mouths in the same bands stay half empty, since every route between the channels and along the columns
# turns there.
foreach {channel pair} $channels {
    lassign $pair west east
    set x0 [expr {$column_x($west) + $macro_width + $floorplan(macro_halo)}]
    set x1 [expr {$column_x($east) - $floorplan(macro_halo)}]
    set y0 [to_um [tcl::mathfunc::min {*}[lmap band $bands {um [lindex $band 3]}]]]
    set y1 [to_um [tcl::mathfunc::max {*}[lmap band $bands {um [lindex $band 1]}]]]
    create_blockage -region [list $x0 $core_ly $x1 $y0] -max_density $floorplan(mouth_density)
    create_blockage -region [list $x0 $y1 $x1 $core_uy] -max_density $floorplan(mouth_density)
}
foreach band $bands {
    create_blockage -region $band
    lassign [lmap value $band {um $value}] x0 y0 x1 y1
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {[[$inst getMaster] getName] eq $floorplan(tap_cell)
            && [$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
            odb::dbInst_destroy $inst
        }
    }
}

# pins
proc port_order {a b} {
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $a -> base_a bit_a
    regexp {^([^\[]*)(?:\[(\d+)\])?$} $b -> base_b bit_b
    if {$base_a ne $base_b} {
        return [string compare $base_a $base_b]
    }
    return [expr {($bit_a eq "" ? -1 : $bit_a) - ($bit_b eq "" ? -1 : $bit_b)}]
}

set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set placed_ports {}
set die_height [to_um $die_height_dbu]
# The north ports feed the sequencer and the register port in channel 2. They stand from the middle of column C to
# the middle of column D, so that they come down over channel 2 and the free bands above both columns, not in one
# crowded strip at the channel's top.
foreach {edge layers patterns where} $pin_edges {
    set names {}
    foreach pattern $patterns {
        set matched [lsort -command port_order [lsearch -all -inline -glob $ports $pattern]]
        foreach name $matched {
            if {$name ni $names && $name ni $placed_ports} {
                lappend names $name
            }
        }
    }
    if {$edge eq "west"} {
        set start [expr {$die_height - $pin_corner_keepout}]
        set span [expr {$die_height - 2 * $pin_corner_keepout}]
        set sign -1
    } elseif {$where eq "edge"} {
        set start $pin_corner_keepout
        set span [expr {$die_width - 2 * $pin_corner_keepout}]
        set sign 1
    } else {
        lassign $where west_column east_column
        set start [expr {$column_x($west_column) + $macro_width / 2}]
        set span [expr {$column_x($east_column) - $column_x($west_column)}]
        set sign 1
    }
    set count [llength $names]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        set grid [$block findTrackGrid [$tech findLayer $layer]]
        set position [expr {$start + $sign * $span * ($index + 0.5) / $count}]
        if {$edge eq "west"} {
            set pitch [to_um [lindex [$grid getGridPatternY 0] 2]]
            set offset [to_um [lindex [$grid getGridPatternY 0] 0]]
            set y [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
            place_pin -pin_name $name -layer $layer -location [list 0 $y] -force_to_die_boundary
        } else {
            set pitch [to_um [lindex [$grid getGridPatternX 0] 2]]
            set offset [to_um [lindex [$grid getGridPatternX 0] 0]]
            set x [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
            set y [expr {$edge eq "north" ? $die_height : 0}]
            place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
        }
        lappend placed_ports $name
        incr index
    }
}
foreach name $ports {
    if {$name ni $placed_ports} {
        error "port $name has no edge in the pin settings"
    }
}

# floorplan figures
set out [open $build_dir/reports/1_floorplan.floorplan.rpt w]
puts $out [format "die %.3f x %.3f um, width : height = 1 : %.4f" $die_width $die_height [expr {double($die_height_dbu) / $die_width_dbu}]]
puts $out [format "core %.3f x %.3f um at (%.3f, %.3f), area %.1f um2" $core_width $core_height $core_lx $core_ly [expr {$core_width * $core_height}]]
puts $out [format "macros %d, area %.1f um2" [llength $macro_insts] $macro_area]
puts $out [format "standard cells with scan flops %.1f um2, utilization %.2f%%" $std_area [expr {100.0 * $utilization}]]
foreach channel {1 2} {
    set nets [llength [lsort -unique [dict get $hold_nets $channel]]]
    set area [expr {$width($channel) * $core_height + ($channel == 1 ? $empty_slot : 0.0)}]
    puts $out [format "channel %d width %.2f um, cells %.1f um2, sram input nets %d, hold room %.1f um2, density %.2f%%" \
        $channel $width($channel) [dict get $unit_area $channel] $nets [expr {$hold_area * $nets}] \
        [expr {100.0 * $demand($channel) / $area}]]
}
foreach column {A B C D} {
    puts $out [format "column %s at x %.3f um" $column $column_x($column)]
}
close $out

write_stage 1_floorplan
