source [file join [file dirname [info script]] common.tcl]

read_stage 1_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc straps {grid layer values} {
    lassign $values width spacing pitch offset
    add_pdn_stripe -grid $grid -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# core grid
# M1 and M2 follow the rows, M5 and M6 carry the current across the channels, M7 stands only under the via stacks
# from the M8 and M9 mesh, which the bumps feed.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $pdn(rails) -followpins
add_pdn_stripe -grid core -layer M2 -width $pdn(rails) -followpins
foreach layer {M5 M6 M7 M8 M9} {
    straps core $layer $pdn($layer)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stacked cuts at pdngen's own pitch break the V6, V7 and V8 spacing rules, so the arrays are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $pdn(cut_pitch_M6_M7) $pdn(cut_pitch_M6_M7)]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [list $pdn(cut_pitch_M7_M8) $pdn(cut_pitch_M7_M8)]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $pdn(cut_pitch_M8_M9) $pdn(cut_pitch_M8_M9)]

# macro grid
# M5 straps cross each macro's M4 supply pins and join the core grid's M6.
define_pdn_grid -name sram -macro -cells $macro_master -voltage_domains CORE \
    -halo [lrepeat 4 [expr {$floorplan(macro_halo) / 2}]]
straps sram M5 $pdn(macro_M5)
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build_dir/reports/2_pdn.$net.grid.rpt
}

write_stage 2_pdn
