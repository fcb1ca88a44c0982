source [file join [file dirname [info script]] .. flow settings.tcl]

set def $build_dir/1_kit_eco.def
if {[info exists ::env(DEF)]} {
    set def $::env(DEF)
}
set cell_gds [lmap flavour $flavours {file join $platform_dir gds asap7sc7p5t_28_${flavour}_220121a.gds}]
set lefs [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach flavour $flavours {
    lappend lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
lappend lefs $platform_dir/lef/$macro_master.lef

exec klayout -zz -r [file join [file dirname [info script]] .. flow gds_merge.py] \
    -rd def_file=[file normalize $def] \
    -rd lef_files=[join [lmap file $lefs {file normalize $file}] ,] \
    -rd gds_files=[join $cell_gds ,] \
    -rd tech_file=$platform_dir/KLayout/asap7.lyt \
    -rd top_name=$design \
    -rd out_file=[file normalize $build_dir/$design.gds] >@ stdout 2>@ stderr
