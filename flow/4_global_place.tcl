source [file join [file dirname [info script]] common.tcl]

read_stage 3_scan_swap

set block [ord::get_db_block]

# channel regions
# Each cell is held to the channel of its unit for the global placement. The regions are closed to all other cells,
# so the placement adds no buffers, and they are removed once it is done; the port strip and the rows above the
# columns stay free for the buffers of later steps.
set groups [dict create]
dict for {channel boxes} [channel_boxes] {
    set region [odb::dbRegion_create $block channel_$channel]
    $region setRegionType INCLUSIVE
    foreach box $boxes {
        odb::dbBox_create $region {*}$box
    }
    dict set groups $channel [odb::dbGroup_create $region channel_${channel}_cells]
}
dict for {inst share} [channel_shares] {
    if {![[$inst getMaster] isBlock]} {
        [dict get $groups [expr {$share >= 0.5 ? 1 : 2}]] addInst $inst
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE" && [$inst getGroup] eq "NULL" && ![$inst isFixed]} {
        [dict get $groups 2] addInst $inst
    }
}

set_routing_layers -signal $route(signal_layers) -clock $route(clock_layers)
global_placement -timing_driven -keep_resize_below_overflow 0 -density $place(density) -random_seed $place(seed)
foreach group [$block getGroups] {
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_stage 4_global_place

write_stage 4_global_place
