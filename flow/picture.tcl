source [file join [file dirname [info script]] settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
set width 560
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}

# layout without the supply nets
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# Only the routes below the macros are drawn, since those above them hide the cells.
foreach layer {M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible false
}
save_image -area $area -width $width $::env(PNG)
foreach layer {M5 M6 M7 M8 M9} {
    gui::set_display_controls "Layers/$layer" visible true
}

# named cells highlighted over the cells alone
if {[info exists ::env(HIGHLIGHT)]} {
    gui::set_display_controls "Nets/*" visible false
    select -type Inst -name $::env(HIGHLIGHT) -highlight 0
    save_image -area $area -width $width $::env(HIGHLIGHT_PNG)
    gui::clear_highlights 0
}

# an ECO's cells and changed nets, highlighted over the cells in the area that it changed
if {[info exists ::env(ECO_PNG)]} {
    gui::set_display_controls "Nets/*" visible false
    foreach name $::env(ECO_NETS) {
        select -type Net -name $name -highlight 0
    }
    foreach name $::env(ECO_CELLS) {
        select -type Inst -name $name -highlight 1
    }
    save_image -area $::env(ECO_AREA) -width $width $::env(ECO_PNG)
    gui::clear_highlights -1
}

# heat maps, each alone over the cells
if {[info exists ::env(MAPS)]} {
    gui::set_display_controls "Nets/*" visible false
    foreach {name label} {Placement "Placement Density" RUDY "Estimated Congestion (RUDY)"} {
        gui::set_heatmap $name rebuild
        gui::set_display_controls "Heat Maps/$label" visible true
        save_image -area $area -width $width $::env(MAPS)_[string tolower $name].png
        gui::set_display_controls "Heat Maps/$label" visible false
    }
}
exit
