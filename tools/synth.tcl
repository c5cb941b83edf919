lassign $argv out_dir threads flavours sdc_files
set rtl_files [lrange $argv 4 end]
if {![llength $rtl_files]} { error "no RTL files given" }
file mkdir $out_dir
set_thread_count $threads

# LIBRARIES
# Slow corner only. The first file sets the units (ps, fF), and the macro, which is in ns and pF, comes last.
set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM
set libraries {}
foreach flavour $flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        set found [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
        if {[llength $found] != 1} { error "expected one $group $flavour SS library, found: $found" }
        lappend libraries {*}$found
    }
}
lappend libraries $nldm/fakeregfile_64x64.lib
read_liberty {*}$libraries

# Fractional-drive cells crowd the pins, scan flops are swapped in by the flow, and
# every flip-flop must have a scan twin with the same edge, so DFFHQx4 and the latches are barred.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4_* DFFLQ* DHL* DLL*}

# WIRES
set cell_lefs [list $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef -library {*}$cell_lefs $platform/lef/fakeregfile_64x64.lef
flow_source $platform/setRC.tcl

# Aim 5% beyond the sign-off derate on register paths, so that placement starts with slack
# to spend on wires. It costs about 1% of area.
set_layout_estimate -figures {derate 0.05}

# REGISTERS
# Every register of the RTL keeps its name and polarity, so the netlist can be compared with the
# RTL register by register at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# DESIGN
# The design file's defines (the compact derivative's queue depth); none for the product
set defines {}
if {[info exists ::env(SYNTH_DEFINES)]} {
    foreach define $::env(SYNTH_DEFINES) { lappend defines -define $define }
}
read_rtl -top prf {*}$defines {*}$rtl_files
foreach sdc_file $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc_file
}

# BUILD
file delete -force $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# REPORTS
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -digits 1 > $out_dir/paths.txt
report_check_types -violators > $out_dir/electrical.txt
report_cell_usage -flat > $out_dir/cells.txt
report_self_check > $out_dir/self_check.txt
write_register_record -flat $out_dir/registers.tsv

# Cells by threshold flavour, from the suffix of the cell name (_R, _L, _SL). Macros have none.
array set count {R 0 L 0 SL 0 other 0}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        incr count($flavour)
    } else {
        incr count(other)
    }
}
set standard [expr {$count(R) + $count(L) + $count(SL)}]
set share [expr {$standard ? 100.0 * $count(SL) / $standard : 0.0}]
set report [open $out_dir/flavours.txt w]
puts $report [format "cells %d RVT %d LVT %d SLVT %d other %d" $standard $count(R) $count(L) $count(SL) $count(other)]
puts $report [format "slvt_share_pct %.2f" $share]
close $report

# NETLIST
write_netlist $out_dir/prf.v
