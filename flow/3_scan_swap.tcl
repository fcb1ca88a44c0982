source [file join [file dirname [info script]] common.tcl]

read_stage 2_pdn

set block [ord::get_db_block]
set enable_port [$block findBTerm $scan(enable)]
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan(enable)]
    $enable_port connect $enable
}

# flops to scan twins
# The twin takes the name and connections of the flop, and its scan input stays open until the chains are stitched.
# The masters differ in their pin count, so the flop is built anew rather than swapped in place.
set swapped 0
foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq ""} {
        continue
    }
    set name [$inst getName]
    set copy [odb::dbInst_create $block $twin "${name}_scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$copy findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    odb::dbInst_destroy $inst
    $copy rename $name
    [$copy findITerm SE] connect $enable
    incr swapped
}

set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match SDF* [$master getName]] && ![string match ICG* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}

set out [open $build_dir/reports/3_scan_swap.scan.rpt w]
puts $out "flops swapped to scan twins: $swapped"
puts $out "sequential cells without a twin: [llength $left]"
foreach line $left {
    puts $out "  $line"
}
close $out

write_stage 3_scan_swap
