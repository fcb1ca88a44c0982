source [file join [file dirname [info script]] common.tcl]

set ::clock_tree_built 1
set stage $::env(STAGE)
set views $::env(VIEWS)
file mkdir $views
read_libraries
read_db $build_dir/$stage.odb

# layout and netlist
file copy -force $build_dir/$design.gds $views/$design.gds
file mtime $views/$design.gds [clock seconds]
write_verilog $views/$design.v

# parasitics
# The extraction rules hold a single model, so one file serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/$design.spef
read_spef $views/$design.spef

# constraints
# The port budgets count from the mean clock arrival on the extracted wires, so the constraints are read once the
# parasitics are in, and written back with each budget tied to the register pin nearest that mean.
set_mode func
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_shift_mode

# The writer names the slow library in every driving cell, which the fast and typical corners lack, so the library
# is taken off and each corner finds the buffer in its own. It states no units either, and the libraries' are added.
proc write_hand_off_sdc {mode file} {
    write_sdc -mode $mode $file
    set in [open $file]
    set text [read $in]
    close $in
    regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
    regsub -line {^current_design .*$} $text "&\nset_units -time ps -capacitance fF" text
    set out [open $file w]
    puts -nonewline $out $text
    close $out
}

write_hand_off_sdc func $views/${design}_func.sdc
write_hand_off_sdc shift $views/${design}_shift.sdc

# abstract
# Every layer in use is blocked over the whole outline, M8 and M9 too, so that no top-level wire crosses the block.
# The supply pins are the M9 straps that the bumps land on, and the M8 mesh below them lies under the blockage.
set block [ord::get_db_block]
foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
        [$block findBTerm [get_full_name $port]] setSigType CLOCK
    }
}
write_abstract_lef -bloat_occupied_layers $views/$design.lef
