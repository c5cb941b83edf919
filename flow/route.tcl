read_db $::env(RESULTS_DIR)/cts.odb
source $::env(FLOW_DIR)/read_corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

proc count_violations {report} {
    if {![file exists $report]} {
        error "no report $report"
    }
    set channel [open $report]
    set count [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    return $count
}

proc report_timing_summary {label} {
    puts "TIMING $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    foreach corner [dict keys $::timing_corners] {
        puts "hold at $corner"
        report_checks -path_delay min -scenes $corner -format end -group_path_count 1
    }
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
}

# GLOBAL ROUTE
set_global_routing_layer_adjustment M2-M7 $::env(ROUTE_ADJUSTMENT)
global_route -allow_congestion -verbose -congestion_report_file $results/global_route_congestion.rpt
estimate_parasitics -global_routing
read_port_budgets
report_timing_summary "after global route"

# REPAIR ON GLOBAL ROUTES
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
source $::env(FLOW_DIR)/vt_recover.tcl
recover_slvt $::env(SLVT_TARGET) $::env(SLVT_ROUTE_MARGIN)
global_route -end_incremental -congestion_report_file $results/global_route_congestion.rpt
estimate_parasitics -global_routing
report_timing_summary "after repair on global routes"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area
write_db $results/global_route.odb

# The adjusted capacity keeps a quarter of every layer in reserve, so the count over it is
# a warning sign, not a stop. The detailed router below is the judge.
set overflow [count_violations $results/global_route_congestion.rpt]
puts "global route: $overflow gcell edges over the adjusted capacity"

# DETAILED ROUTE
detailed_route -output_drc $results/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations [count_violations $results/route_drc.rpt]
puts "detailed route: $violations violations"
write_db $results/route.odb
if {$violations > 0} {
    error "detailed route left $violations violations, see $results/route_drc.rpt"
}

# TIMING ON EXTRACTED WIRES
extract_as_signoff route
report_timing_summary "after detailed route"
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
