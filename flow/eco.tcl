read_db $::env(RESULTS_DIR)/route.odb
source $::env(FLOW_DIR)/read_corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin $::env(ECO_HOLD_MARGIN)
set_routing_layers -signal M2-M7 -clock M4-M7

proc timing_summary {label} {
    puts "TIMING $label"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    foreach corner [dict keys $::timing_corners] {
        puts [format "eco: %s at %s, setup %.1f ps, hold %.1f ps" $label $corner \
            [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
    }
    report_check_types -max_slew -max_capacitance -violators
}

# TIMING ON EXTRACTED WIRES
read_parasitics $results/route.spef
timing_summary "routed database"

proc misses {} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
    set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
    puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and load violations" $setup $hold $limits]
    expr {$setup < $::setup_margin || $hold < $::hold_margin || $limits > 0}
}

# REPAIR
# Extracted wires take some of the tree stage's hold margin, most at the macro inputs, so hold
# is brought back to a margin of its own. The wires are extracted as sign-off extracts them, so
# the setup margin is slack that sign-off will also see. Setup is repaired only below it, because
# on a routed design every moved cell costs new wires.
# Repair works on estimates for the wires that it changes, and the new routes can break a slew
# limit that only the next extraction shows, so the round repeats up to ECO_ROUNDS times.
set round 0
while {[misses] && $round < $::env(ECO_ROUNDS)} {
    incr round
    set instances_before [llength [$block getInsts]]
    global_route -start_incremental
    repair_design
    if {[sta::time_sta_ui [sta::worst_slack_cmd max]] < $setup_margin} {
        repair_timing -setup -setup_margin $setup_margin
    }
    if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $hold_margin} {
        repair_timing -hold -hold_margin $hold_margin
    }
    detailed_placement
    global_route -end_incremental
    puts "eco: round $round, [expr {[llength [$block getInsts]] - $instances_before}] cells added"

    # INCREMENTAL DETAILED ROUTE
    detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
    set channel [open $results/eco_drc.rpt]
    set violations [regexp -all -line {^violation type:} [read $channel]]
    close $channel
    if {$violations > 0} {
        error "the ECO route left $violations violations, see $results/eco_drc.rpt"
    }
    extract_as_signoff eco
    timing_summary "after ECO round $round"
}
if {$round == 0} {
    puts "eco: nothing to repair"
}

# SLVT SHARE
# LVT cells have the footprint and pins of their SLVT twins, so the swaps need no new wires.
source $::env(FLOW_DIR)/vt_recover.tcl
recover_slvt $::env(SLVT_TARGET) $setup_margin
timing_summary "after SLVT recovery"
write_db $results/eco.odb

# RESULT
if {$round > 0} {
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
