source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
set views $::env(VIEWS)
set corner $::env(CORNER)
set corner_tag(typical) TT
set mode func
if {[info exists ::env(MODE)]} {
    set mode $::env(MODE)
}

# one corner
# With several corners loaded, every model takes the slow corner's clock-to-output, which hides hold at the top, so
# each corner is written in a session of its own.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach flavour $flavours {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform_dir/lef/$macro_master.lef
define_corners $corner
foreach file [library_files $corner] {
    read_liberty -corner $corner $file
}
read_db $build_dir/$stage.odb

# model constraints
# The model counts the clock port's driving cell into every arc, so the hand-off constraints are read without their
# driving cells.
set in [open $views/${design}_$mode.sdc]
set lines [split [read $in] \n]
close $in
set out [file tempfile model_sdc .sdc]
puts $out [join [lsearch -all -inline -not -regexp $lines {^set_driving_cell }] \n]
close $out
read_sdc $model_sdc
file delete $model_sdc
read_spef $views/$design.spef

set view ${design}_$corner
if {$mode ne "func"} {
    set view ${design}_${mode}_$corner
}
write_timing_model -library_name $view -cell_name $design $views/$view.lib
report_clock_latency -digits 1
