source [file join [file dirname [info script]] common.tcl]

# Every functional path between the two clocks must stand in the crossing report of the sign-off, judged under a
# scheme, so the timer lists them here on the final layout and each pair of registers is looked up there.
set ::clock_tree_built 1
read_stage $::env(STAGE)
set_propagated_clock [all_clocks]

proc register_name {pin} {
    set name [get_full_name [get_property $pin instance]]
    regsub {\$_.*$} $name {} name
    return $name
}

# crossing report
set judged [dict create]
set in [open $::env(CROSSINGS)]
gets $in header
if {$header ne "mode\tfrom\tclock\tto\tclock\tentry"} {
    error "$::env(CROSSINGS): unexpected header '$header'"
}
while {[gets $in line] >= 0} {
    lassign [split $line \t] mode from from_clock to to_clock entry
    if {$mode eq "func"} {
        dict set judged "$from $to" $entry
    }
}
close $in

set out [open $::env(REPORT) w]
set missing 0
set found 0
set scan_links 0
foreach {launch capture} {clk_reg clk_core clk_core clk_reg} {
    set pairs [dict create]
    set links [dict create]
    foreach path [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -group_path_count 100000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        # A path into a scan input is a link of a chain, which the functional mode never selects, since it holds
        # scan_en low. It is listed apart and needs no scheme.
        if {[get_property [get_property $end liberty_port] name] eq "SI"} {
            dict set links "[get_full_name $start] [get_full_name $end]" 1
            continue
        }
        set from [expr {[get_property $start is_port] ? [get_full_name $start] : [register_name $start]}]
        dict set pairs "$from [register_name $end]" 1
    }
    foreach pair [lsort [dict keys $pairs]] {
        incr found
        if {[dict exists $judged $pair]} {
            puts $out "$launch $capture $pair [dict get $judged $pair]"
        } else {
            puts $out "$launch $capture $pair NOT IN THE CROSSING REPORT"
            incr missing
        }
    }
    foreach link [lsort [dict keys $links]] {
        puts $out "$launch $capture $link scan link"
        incr scan_links
    }
}
close $out
puts "crossing paths: $found pairs of registers between clk_reg and clk_core, $missing not in the crossing report,\
    $scan_links scan links apart"
if {$found == 0 || $missing > 0} {
    puts "crossing paths: FAILED (report $::env(REPORT))"
    exit 1
}
puts "crossing paths: passed"
