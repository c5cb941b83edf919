source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/pdn.odb
source $::env(FLOW_DIR)/read_constraints.tcl

set results $::env(RESULTS_DIR)
set density $::env(PLACE_DENSITY)
set_routing_layers -signal M2-M7 -clock M4-M7

# FIRST GLOBAL PLACEMENT
global_placement -density $density

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl

# SPARE CELLS
# Added after the chains are stitched, so no spare flop is on a chain.
source $::env(FLOW_DIR)/spares.tcl

# TIMING-DRIVEN GLOBAL PLACEMENT
global_placement -timing_driven -density $density
estimate_parasitics -placement
report_design_area

# DESIGN REPAIR
repair_design
report_design_area

# DETAILED PLACEMENT
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "spare_*" [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# UTILIZATION WITH AND WITHOUT SPARES
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
set macro_area 0.0
set cell_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * double([$master getHeight]) / ($units * $units)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match "spare_*" [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
    } elseif {![string match "TAP*" [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "utilization: %.2f%% with spares, %.2f%% without (cells %.1f um2, spares and ties %.1f um2, %.2f%% of the cells, macros %.1f um2, core %.1f um2)" \
    [expr {100 * ($cell_area + $spare_area + $macro_area) / $core_area}] \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $spare_area \
    [expr {100 * $spare_area / $cell_area}] $macro_area $core_area]

# SAVE
write_db $results/place.odb
write_def $results/place.def
write_verilog $results/place.v
