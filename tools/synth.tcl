set platform /opt/orfs/flow/platforms/asap7
# A grade built on another copy of the kit names it, and its constraints.
if {[info exists env(KIT_DIR)]} {
    set platform $env(KIT_DIR)
}
set sdc constraints/func.sdc
if {[info exists env(SYNTH_SDC)]} {
    set sdc $env(SYNTH_SDC)
}
set out $env(SYNTH_DIR)
file mkdir $out
set_thread_count $env(THREADS)

# slow corner, three flavours
set kit $platform/lib/NLDM
foreach flavour {RVT LVT SLVT} {
    read_liberty $kit/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
    foreach group {INVBUF_%s_SS_nldm_220122 SIMPLE_%s_SS_nldm_211120 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
        read_liberty $kit/asap7sc7p5t_[format $group $flavour].lib.gz
    }
}
read_liberty $kit/fakeram7_256x256.lib

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef {*}[glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_220121a.lef] $platform/lef/fakeram7_256x256.lef
flow_source $platform/setRC.tcl

# cells
# Every flop must have a scan twin for the swap after the floorplan, so only DFFHQNx1 to x3 (SDFHx1 to x3) remain.
# The fractional drives stay barred as in the platform.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASR* DHL* DLL*}
# the cells that a kit release bans, one name a line
if {[info exists env(BANNED_CELLS)]} {
    set banned [open $env(BANNED_CELLS)]
    lappend dont_use {*}[split [string trim [read $banned]] \n]
    close $banned
    # A release's list also names cells of flavours that are not read.
    set_dont_use -quiet $dont_use
} else {
    set_dont_use $dont_use
}
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# registers
# Keeping constant and equal registers lets the netlist pair register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs {rst_core_n rst_reg_n}

read_rtl -top dibba_rsc -parameter LANES=$env(LANES) {*}$argv
if {[info exists env(SYNTH_UNITS)]} {
    set_keep_hierarchy $env(SYNTH_UNITS)
}
read_sdc -read_dir /opt/signoff $sdc

# Another draw of the same design, for the spread of a new base.
if {[info exists env(SYNTH_SEED)]} {
    synthesize -stages $out/stages -seed $env(SYNTH_SEED)
} else {
    synthesize -stages $out/stages
}

report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_cell_usage > $out/cells_by_module.txt
report_checks -path_count 20 > $out/paths.txt
report_estimate -path_count 4 > $out/estimate.txt
report_self_check > $out/self_check.txt

write_netlist $out/dibba_rsc.v

# threshold flavours
set count [dict create R 0 L 0 SL 0]
set total 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavour]} {
        dict incr count $flavour
        incr total
    }
}
set report [open $out/flavours.txt w]
dict for {flavour cells} $count {
    puts $report [format "%-3s %7d %6.2f%%" $flavour $cells [expr {100.0 * $cells / max($total, 1)}]]
}
close $report

set slvt_share [expr {100.0 * [dict get $count SL] / max($total, 1)}]
if {$slvt_share > 35.0} {
    error [format "SLVT cells are %.2f%% of %d, over the 35%% limit" $slvt_share $total]
}
