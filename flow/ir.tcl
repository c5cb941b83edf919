# The activity file is checked before anything is read, so that a missing one stops at once.
set activity_file [expr {[info exists ::env(ACTIVITY_VCD)] ? $::env(ACTIVITY_VCD) : ""}]
if {$activity_file eq ""} {
    error "no workload activity given: ACTIVITY_VCD is not set (make ir-workload sets it)"
}
if {![file isfile $activity_file] || [file size $activity_file] == 0} {
    error "workload activity $activity_file is missing or empty"
}

set ::env(LIB_CORNER) TT
source $::env(FLOW_DIR)/read_libraries.tcl
set results $::env(RESULTS_DIR)
read_db [expr {[info exists ::env(IR_DATABASE)] ? $::env(IR_DATABASE) : "$results/place.odb"}]
source $::env(FLOW_DIR)/read_constraints.tcl

# WORKLOAD ACTIVITY
# Placement has no clock tree yet.
estimate_parasitics -placement
read_vcd -scope $::env(ACTIVITY_SCOPE) $activity_file

sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set pins 0
set annotated 0
foreach {source count} $annotation {
    incr pins $count
    if {$source eq "vcd"} {
        set annotated $count
    }
}
set share [expr {$pins > 0 ? double($annotated) / $pins : 0.0}]
puts [format "activity: %d of %d pins annotated (%.1f%%) from %s" $annotated $pins [expr {100.0 * $share}] $activity_file]
if {$share < $::env(ACTIVITY_MIN_SHARE)} {
    error [format "workload activity annotates %.1f%% of the pins, under %.0f%%" \
        [expr {100.0 * $share}] [expr {100.0 * $::env(ACTIVITY_MIN_SHARE)}]]
}

# POWER
# The allowance per macro comes on top of the power of the macro's own view, as in the
# sign-off power figure, and not in its place.
set corner [sta::cmd_corner]
set macro_allowance [expr {$::env(MACRO_POWER_MW) / 1000.0}]
set macros 0
foreach inst [get_cells -filter "ref_name == fakeregfile_64x64"] {
    set own_power [lindex [sta::instance_power $inst $corner] 3]
    set db_inst [sta::sta_to_db_inst $inst]
    set_pdnsim_inst_power -inst [$db_inst getName] -power [expr {$own_power + $macro_allowance}]
    incr macros
}
report_power
set total_power [expr {[lindex [sta::design_power $corner] 3] + $macros * $macro_allowance}]
puts [format "workload power: %.1f mW with %.1f mW added on each of %d macros" \
    [expr {1000.0 * $total_power}] $::env(MACRO_POWER_MW) $macros]

# STATIC DROP
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    puts "drop analysis of $net"
    check_power_grid -net $net
    analyze_power_grid -net $net -vsrc $results/$net.vsrc -voltage_file $results/ir_$net.csv
}
