# The activity file is checked before anything is read, so that a missing one stops at once.
set pattern $::env(SHIFT_PATTERN)
set activity_file $::env(SHIFT_VCD)
if {![file isfile $activity_file] || [file size $activity_file] == 0} {
    error "shift activity $activity_file is missing or empty"
}
if {$pattern ni {random alternating}} {
    error "unknown shift pattern $pattern"
}

source $::env(FLOW_DIR)/read_corners.tcl
read_db $::env(SHIFT_DATABASE)
source $::env(FLOW_DIR)/read_constraints.tcl

# SHIFT ACTIVITY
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
    error [format "shift activity annotates %.1f%% of the pins, under %.0f%%" \
        [expr {100.0 * $share}] [expr {100.0 * $::env(ACTIVITY_MIN_SHARE)}]]
}

# PATTERN CHECK
# Toggles per shift at the scan flop outputs: every flop toggles on every shift with the
# alternating pattern, and about half the flops with random fill.
set shift_rate [expr {1.0 / [sta::time_ui_sta [get_property [get_clocks clk] period]]}]
set scan_flops [get_cells -filter "ref_name =~ SDF*"]
set flops 0
set every_shift 0
set toggles 0.0
foreach flop $scan_flops {
    set output [get_pins -of_objects $flop -filter "direction == output"]
    set rate [expr {[lindex [get_property $output activity] 0] / $shift_rate}]
    set toggles [expr {$toggles + $rate}]
    if {$rate >= 0.99} {
        incr every_shift
    }
    incr flops
}
if {$flops == 0} {
    error "no scan flops found"
}
set mean_toggle [expr {$toggles / $flops}]
puts [format "pattern %s: %d scan flops, %.3f toggles per shift on average, %d toggle on every shift" \
    $pattern $flops $mean_toggle $every_shift]
if {$pattern eq "alternating" && $every_shift < 0.99 * $flops} {
    error [format "alternating pattern: only %d of %d scan flops toggle on every shift" $every_shift $flops]
}
if {$pattern eq "random" && ($mean_toggle < 0.4 || $mean_toggle > 0.6)} {
    error [format "random pattern: %.3f toggles per shift on average, outside 0.4 to 0.6" $mean_toggle]
}

# PARASITICS
# Routed wires are extracted as in the layout flow, after the pattern check so that a wrong
# activity file stops early.
extract_as_signoff shift_$pattern

# POWER
# The allowance per macro comes on top of the power of the macro's own view, as in the
# functional drop analysis.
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
set total_mw [expr {1000.0 * ([lindex [sta::design_power $corner] 3] + $macros * $macro_allowance)}]
puts [format "shift power: %.1f mW with %.1f mW added on each of %d macros" $total_mw $::env(MACRO_POWER_MW) $macros]

# STATIC DROP
set supply 0.7
set limit_pct $::env(SHIFT_DROP_LIMIT_PCT)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    set voltage_file $::env(RESULTS_DIR)/ir_${pattern}_$net.csv
    file delete -force $voltage_file
    check_power_grid -net $net
    analyze_power_grid -net $net -vsrc $::env(SHIFT_SOURCES_DIR)/$net.vsrc -voltage_file $voltage_file

    # Worst drop from every instance pin of the rail
    set handle [open $voltage_file]
    gets $handle header
    set worst 0.0
    set worst_instance ""
    set points 0
    while {[gets $handle line] >= 0} {
        set fields [split $line ,]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            close $handle
            error "$voltage_file: cannot read '$line'"
        }
        set volts [lindex $fields 5]
        set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
        if {$drop > $worst} {
            set worst $drop
            set worst_instance [string map {\\ {}} [lindex $fields 0]]
        }
        incr points
    }
    close $handle
    if {$points == 0} {
        error "$voltage_file has no instance pins"
    }
    set drop_pct [expr {100.0 * $worst / $supply}]
    set verdict [expr {$drop_pct <= $limit_pct ? "pass" : "FAIL"}]
    puts [format "SHIFT %-11s %s  power %6.1f mW  worst drop %5.2f mV  %5.3f%% (limit %s%%)  %s at %s" \
        $pattern $net $total_mw [expr {1000.0 * $worst}] $drop_pct $limit_pct $verdict $worst_instance]
}
