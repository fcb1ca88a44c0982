source [file join [file dirname [info script]] common.tcl]

read_stage 5_scan_stitch

set block [ord::get_db_block]
set core [$block getCoreArea]

# Spare groups and revision cells are placed after the chains are stitched, so that no spare flop joins a chain, and
# before the legalization of the next stage, which puts them on sites. The specification's section ECO provisions
# gives their mix, size, spread and ties.

# points to reach: every placed standard cell, and every port, whose buffer the next stage puts beside it
set points {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

# places that take no group: macros with their halo, the bands above and below the columns, the macros' pin edges and
# the channel mouths, each widened by half a group
set group_width [um $spares(row_width)]
set margin [expr {$group_width / 2 + [um 0.05]}]
set halo [um $floorplan(macro_halo)]
set keepout {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepout [list [expr {[$box xMin] - $halo - $margin}] [expr {[$box yMin] - $halo - $margin}] \
            [expr {[$box xMax] + $halo + $margin}] [expr {[$box yMax] + $halo + $margin}]]
    }
}
set hard {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend hard [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
            [expr {[$box yMax] + $halo}]]
    }
}
# The legalizer moves a group by a site or two once the pin-edge and mouth blockages are gone, so a group keeps a
# clearance from them.
set clearance [expr {$margin + [um $spares(clearance)]}]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepout [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
        [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    if {[$blockage getMaxDensity] == 0} {
        lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc is_open {x y} {
    foreach box $::hard {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}
set inner [list [expr {[$core xMin] + $margin}] [expr {[$core yMin] + [um 1.0]}] \
    [expr {[$core xMax] - $margin}] [expr {[$core yMax] - [um 1.0]}]]

proc is_free {x y} {
    lassign $::inner ix0 iy0 ix1 iy1
    if {$x < $ix0 || $x > $ix1 || $y < $iy0 || $y > $iy1} {
        return 0
    }
    foreach box $::keepout {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# the nearest free place, searched on rings of growing radius
proc free_place {x y} {
    if {[is_free $x $y]} {
        return [list $x $y]
    }
    set step [um 0.25]
    for {set ring 1} {$ring <= 200} {incr ring} {
        set best ""
        set best_distance 1e30
        set r [expr {$ring * $step}]
        for {set k 0} {$k < 8 * $ring} {incr k} {
            set angle [expr {2.0 * acos(-1) * $k / (8 * $ring)}]
            set px [expr {$x + $r * cos($angle)}]
            set py [expr {$y + $r * sin($angle)}]
            if {[is_free $px $py]} {
                set best [list $px $py]
                break
            }
        }
        if {$best ne ""} {
            return $best
        }
    }
    error "no free place for a spare group near ([to_um $x], [to_um $y])"
}

# A port's buffer stands at the nearest place that takes cells, so that place is the point to reach.
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        set box [$bpin getBBox]
        lappend points [free_place [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
}

proc distance {a b} {
    return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

# Cells that global placement left on a macro or a band are legalized away from it, so they are not points.
set placed_points [llength $points]
set points [lmap point $points {expr {[is_open {*}$point] ? $point : [continue]}}]
set skipped [expr {$placed_points - [llength $points]}]

# groups: first one at the middle of the points in each square of the pitch that holds enough of them, then one at
# the farthest point that no group reaches, until every point is reached
set pitch [um $spares(pitch)]
set reach [um $spares(reach)]
set bins [dict create]
foreach point $points {
    lassign $point x y
    dict lappend bins [list [expr {int(($x - [$core xMin]) / $pitch)}] [expr {int(($y - [$core yMin]) / $pitch)}]] $point
}
set sites {}
foreach key [lsort [dict keys $bins]] {
    set members [dict get $bins $key]
    if {[llength $members] < $spares(min_points)} {
        continue
    }
    set sx 0.0
    set sy 0.0
    foreach point $members {
        set sx [expr {$sx + [lindex $point 0]}]
        set sy [expr {$sy + [lindex $point 1]}]
    }
    lappend sites [free_place [expr {$sx / [llength $members]}] [expr {$sy / [llength $members]}]]
}
while 1 {
    set farthest ""
    set farthest_distance 0.0
    foreach point $points {
        set nearest 1e30
        foreach site $sites {
            set d [distance $point $site]
            if {$d < $nearest} {
                set nearest $d
                if {$d <= $reach} {
                    break
                }
            }
        }
        if {$nearest > $farthest_distance} {
            set farthest_distance $nearest
            set farthest $point
        }
    }
    if {$farthest_distance <= $reach} {
        break
    }
    set site [free_place {*}$farthest]
    if {[distance $site $farthest] > $reach} {
        error [format "spare groups: no place for a group within %.1f um of (%.2f, %.2f)" [to_um $reach] \
            [to_um [lindex $farthest 0]] [to_um [lindex $farthest 1]]]
    }
    lappend sites $site
}

# each group in two rows from its site, the tie cell first
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
proc row_orient {y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            return [$row getOrient]
        }
    }
    return R0
}
set group_cells {}
set index 0
foreach site $sites {
    set name [format spare_%02d $index]
    lassign $site x y
    set x0 [expr {round($x - $group_width / 2)}]
    set y0 [expr {round(($y - [$core yMin]) / $row_height) * $row_height + [$core yMin]}]
    set cells [list [list $spares(tie) ${name}_tie]]
    foreach {master count kind} $spares(mix) {
        for {set k 0} {$k < $count} {incr k} {
            lappend cells [list $master ${name}_${kind}_$k]
        }
    }
    set tie_net [odb::dbNet_create $block ${name}_tie_net]
    set cx $x0
    set cy $y0
    foreach cell $cells {
        lassign $cell master_name inst_name
        set master [[ord::get_db] findMaster $master_name]
        if {$cx + [$master getWidth] > $x0 + $group_width} {
            set cx $x0
            set cy [expr {$cy + $row_height}]
        }
        set inst [odb::dbInst_create $block $master $inst_name]
        $inst setOrient [row_orient $cy]
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        set cx [expr {$cx + [$master getWidth]}]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] ni {SIGNAL CLOCK}} {
                continue
            }
            if {$master_name eq $spares(tie)} {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $tie_net
                }
            } elseif {[$iterm isInputSignal]} {
                $iterm connect $tie_net
            }
        }
        # The tree builder stops at a flop that may not be touched, so only the gates and ties are held.
        if {[$inst findITerm SI] eq "NULL"} {
            $inst setDoNotTouch 1
        }
        lappend group_cells $inst
    }
    $tie_net setDoNotTouch 1
    incr index
}

# revision cells: the unused cell of each pair goes beside the one that drives the bit, and both are held
set revision [dict create]
foreach inst [$block getInsts] {
    if {[regexp $spares(revision_pattern) [path_of [$inst getName]] -> bit kind]} {
        dict set revision $bit $kind $inst
    }
}
if {[dict size $revision] != 8} {
    error "revision cells: [dict size $revision] bits found, not 8"
}
set revision_lines {}
dict for {bit pair} $revision {
    if {[dict size $pair] != 2} {
        error "revision bit $bit: [dict keys $pair] found, not a high and a low cell"
    }
    set used ""
    set spare ""
    foreach kind {high low} {
        set inst [dict get $pair $kind]
        set net [[lindex [$inst getITerms] 0] getNet]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set net [$iterm getNet]
            }
        }
        set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]] - 1}]
        if {$loads > 0} {
            lappend used $inst
        } else {
            lappend spare $inst
        }
        if {$net ne "NULL"} {
            $net setDoNotTouch 1
        }
        $inst setDoNotTouch 1
    }
    if {[llength $used] != 1 || [llength $spare] != 1} {
        error "revision bit $bit: [llength $used] cells drive the bit, not one"
    }
    set box [$used getBBox]
    $spare setOrient [$used getOrient]
    $spare setLocation [$box xMax] [$box yMin]
    $spare setPlacementStatus PLACED
    lappend revision_lines [format "revision bit %s: %s drives it, %s beside it at (%.3f, %.3f)" $bit \
        [[$used getMaster] getName] [[$spare getMaster] getName] [to_um [$box xMax]] [to_um [$box yMin]]]
}

global_connect

# report
set area 0.0
set counts [dict create]
foreach inst $group_cells {
    set area [expr {$area + [master_area [$inst getMaster]]}]
    dict incr counts [[$inst getMaster] getName]
}
set std_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] eq "CORE" && [string first spare_ [$inst getName]] != 0} {
        set std_area [expr {$std_area + [master_area $master]}]
    }
}
set out [open $build_dir/reports/5_spares.rpt w]
puts $out [format "points %d, %d of them left out on a macro or a band" $placed_points $skipped]
puts $out [format "spare groups %d, cells %d, area %.1f um2, %.2f%% of the other standard cells' %.1f um2" \
    [llength $sites] [llength $group_cells] $area [expr {100.0 * $area / $std_area}] $std_area]
dict for {master count} $counts {
    puts $out [format "  %-24s %5d" $master $count]
}
set index 0
foreach site $sites {
    puts $out [format "group spare_%02d at (%.2f, %.2f)" $index [to_um [lindex $site 0]] [to_um [lindex $site 1]]]
    incr index
}
foreach line $revision_lines {
    puts $out $line
}
close $out
puts [read [open $build_dir/reports/5_spares.rpt] 400]

write_stage 5_spares
