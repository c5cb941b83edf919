read_db $::env(RESULTS_DIR)/place.odb
source $::env(FLOW_DIR)/read_corners.tcl
source $::env(FLOW_DIR)/read_constraints.tcl

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $micron)}]
set macro_master fakeregfile_64x64
set clock_slew $::env(CLOCK_SLEW_LIMIT)
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# PORT BUFFERS
# Every switching port gets a buffer of its own, so that no port meets logic directly. The
# ports have time to spare, and an RVT buffer keeps them out of the SLVT share.
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)
detailed_placement

# CLOCK SINKS AND LEAVES
proc is_buffer {inst} {
    string match BUF* [[$inst getMaster] getName]
}

# Clock gates sit high in the tree, so only registers and macros count as sinks.
proc is_sink {iterm} {
    set master [[$iterm getInst] getMaster]
    expr {[$iterm isInputSignal] && ![string match BUF* [$master getName]] && ![string match ICG* [$master getName]]}
}

proc is_register_clock {iterm} {
    expr {[is_sink $iterm] && [[$iterm getMTerm] getSigType] eq "CLOCK"}
}

# Nets that reach register clock pins, each with its list of those pins.
proc register_clock_nets {block} {
    set nets {}
    foreach inst [$block getInsts] {
        # Spare flops and clock gates are clocked by their island's tie until an ECO uses them.
        if {[string match "spare_*" [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[is_register_clock $iterm] && [$iterm getNet] ne "NULL"} {
                dict lappend nets [$iterm getNet] $iterm
            }
        }
    }
    return $nets
}

# CLOCK REGIONS BETWEEN MACROS
# The core is cut into horizontal bands at the macros' top and bottom edges (with their halos).
# A band that holds macros is cut again at each macro's side edges, so no region has a macro
# inside it, and a cluster of one region never reaches across a macro.
proc merge_spans {spans} {
    set merged {}
    foreach span [lsort -integer -index 0 $spans] {
        lassign $span low high
        if {[llength $merged] && $low <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
        } else {
            lappend merged [list $low $high]
        }
    }
    return $merged
}

proc clock_regions {macros halo} {
    set rows {}
    foreach macro $macros {
        set box [$macro getBBox]
        lappend rows [list [expr {[$box yMin] - $halo}] [expr {[$box yMax] + $halo}]]
    }
    set regions {}
    foreach row [merge_spans $rows] {
        set columns {}
        foreach macro $macros {
            set box [$macro getBBox]
            if {[$box yMin] >= [lindex $row 0] && [$box yMax] <= [lindex $row 1]} {
                lappend columns [list [expr {[$box xMin] - $halo}] [expr {[$box xMax] + $halo}]]
            }
        }
        lappend regions [list $row [merge_spans $columns]]
    }
    return $regions
}

proc region_of {regions x y} {
    set band 0
    foreach region $regions {
        lassign $region row columns
        lassign $row low high
        if {$y < $low} {
            return "band $band"
        }
        if {$y <= $high} {
            set slab 0
            foreach column $columns {
                if {$x > [lindex $column 1]} {
                    incr slab
                }
            }
            return "row $band slab $slab"
        }
        incr band
    }
    return "band $band"
}

# LEAVES ACROSS MACROS
# A leaf net whose pins' bounding box reaches into a macro by more than the halo has sinks on
# two sides of that macro. Its wire then runs over or around the macro, which costs slew and skew.
proc leaves_across_macros {block macros halo} {
    set crossings {}
    dict for {net sinks} [register_clock_nets $block] {
        set xs {}
        set ys {}
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found x y
            if {$found} {
                lappend xs $x
                lappend ys $y
            }
        }
        set x1 [tcl::mathfunc::min {*}$xs]
        set x2 [tcl::mathfunc::max {*}$xs]
        set y1 [tcl::mathfunc::min {*}$ys]
        set y2 [tcl::mathfunc::max {*}$ys]
        foreach macro $macros {
            set box [$macro getBBox]
            set overlap_x [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
            set overlap_y [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
            if {$overlap_x > $halo && $overlap_y > $halo} {
                lappend crossings [list [$net getName] [llength $sinks] [$macro getName] $overlap_x $overlap_y]
            }
        }
    }
    return $crossings
}

proc check_leaves {block macros halo micron} {
    set crossings [leaves_across_macros $block $macros $halo]
    foreach crossing $crossings {
        lassign $crossing net sinks macro overlap_x overlap_y
        puts [format "leaf %s (%d sinks) reaches %.2f x %.2f um into %s" $net $sinks \
            [expr {double($overlap_x) / $micron}] [expr {double($overlap_y) / $micron}] $macro]
    }
    if {[llength $crossings]} {
        error [format "%d clock leaves reach into a macro by more than the %.2f um halo" \
            [llength $crossings] [expr {double($halo) / $micron}]]
    }
    puts "clock leaves: none reaches into a macro"
}

# MACRO CLOCK GATES OFF THE TREE
# Every macro clock pin is driven by a clock gate of its own, a read gate and a write gate for
# each copy. The tree builder would give the gates and macros a tree of their
# own, clocked apart from the registers that launch into the macros and capture from them, so
# the gates' clock pins leave the core clock net here and join the register tree once it is built.
set core_clock_net [[$block findBTerm clk] getNet]

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set macros {}
set gate_pins [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    foreach pin {rclk wclk} {
        set iterm [$inst findITerm $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin is not connected"
        }
        set gate [net_driver $net]
        if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "[$inst getName]/$pin is not driven by a clock gate"
        }
        dict lappend gate_pins $gate $iterm
    }
    lappend macros $inst
}
if {[llength $macros] != 16} {
    error "expected 16 $macro_master instances, found [llength $macros]"
}
# Thirty-two gates of one macro pin each
dict for {gate pins} $gate_pins {
    if {[llength $pins] != 1} {
        error "[$gate getName] drives [llength $pins] macro clock pins"
    }
}
if {[dict size $gate_pins] != 32} {
    error "expected 32 macro clock gates, found [dict size $gate_pins]"
}
dict for {gate pins} $gate_pins {
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne $core_clock_net} {
        error "[$gate getName]/CLK is not on the core clock net"
    }
    $clock_pin disconnect
}

# CLOCK REGIONS
# Each region of a clock net gets a buffer of its own, so that the tree builder clusters the
# registers of one region apart from the rest. CTS_LEAF_REGIONS=0 leaves the nets whole.
set regions [clock_regions $macros $halo]
set region_master [$db findMaster [lindex $::env(CTS_BUFFERS) end]]
set region_count 0
if {$::env(CTS_LEAF_REGIONS)} {
    dict for {net sinks} [register_clock_nets $block] {
        set groups {}
        foreach iterm $sinks {
            lassign [$iterm getAvgXY] found x y
            dict lappend groups [region_of $regions $x $y] $iterm
        }
        if {[dict size $groups] < 2} {
            continue
        }
        dict for {region pins} $groups {
            # The buffer and its net need different names, since sign-off's SPEF reader takes the
            # nodes of a net for pins of an instance that has the net's name.
            set buffer [odb::dbInst_create $block $region_master clock_region_buffer_$region_count]
            set region_net [odb::dbNet_create $block clock_region_$region_count]
            $region_net setSigType CLOCK
            [$buffer findITerm A] connect $net
            [$buffer findITerm Y] connect $region_net
            set sum_x 0
            set sum_y 0
            foreach iterm $pins {
                lassign [$iterm getAvgXY] found x y
                incr sum_x $x
                incr sum_y $y
                $iterm disconnect
                $iterm connect $region_net
            }
            $buffer setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
            $buffer setPlacementStatus PLACED
            incr region_count
        }
    }
    detailed_placement
}
puts "clock regions: [llength $regions] macro rows, $region_count region buffers"

# CLOCK TREES
# The clock slew limit is the typical corner's, applied here at the slow one to keep room.
set_max_transition $clock_slew -clock_path [all_clocks]
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
    -sink_clustering_enable -balance_levels -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# MACRO LEAF BUFFERS
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Buffers of the tree below net whose outputs reach register clock pins.
proc tree_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_buffer $inst]} {
            continue
        }
        set below [output_net $inst]
        set drives_sinks 0
        foreach load [$below getITerms] {
            if {[is_sink $load]} {
                set drives_sinks 1
            }
        }
        if {$drives_sinks} {
            lappend leaves $inst
        }
        lappend leaves {*}[tree_leaves $below]
    }
    return $leaves
}

proc pin_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc leaf_arrival {leaf} {
    set arrivals {}
    foreach load [[output_net $leaf] getITerms] {
        if {[is_sink $load]} {
            lappend arrivals [pin_arrival [$load getName]]
        }
    }
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

set leaves [tree_leaves $core_clock_net]
puts "core clock tree: [llength $leaves] leaf buffers"
set gate_masters $::env(MACRO_CLOCK_GATES)
set half_row [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / 2}]

proc mean_pin_arrival {pins} {
    set sum 0.0
    foreach iterm $pins {
        set sum [expr {$sum + [pin_arrival [$iterm getName]]}]
    }
    expr {$sum / [llength $pins]}
}

proc worst_pin_slew {pins} {
    set worst 0.0
    foreach iterm $pins {
        set worst [expr {max($worst, [get_property [get_pins [$iterm getName]] slew_max])}]
    }
    return $worst
}

# MACRO CLOCK GATES ON THE REGISTER TREE
# Each gate stands beside its pin just outside the halo. It takes the net and size whose arrival at its pins lies closest to the
# registers of the leaf nearest its pins, within the slew limit: the leaf's input net or a net
# one or two buffers above it.
dict for {gate pins} $gate_pins {
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    set pin_x [expr {$sum_x / [llength $pins]}]
    set pin_y [expr {$sum_y / [llength $pins]}]

    set best ""
    foreach leaf $leaves {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set target [leaf_arrival $best]

    # The gate is slower than a leaf buffer, so it may take a net up to two buffers above the leaf.
    set candidate_nets {}
    set net [[$best findITerm A] getNet]
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
        lappend candidate_nets $net
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![is_buffer $driver]} {
            break
        }
        set net [[$driver findITerm A] getNet]
    }

    set macro [[lindex $pins 0] getInst]
    set offset [expr {round(($::env(MACRO_HALO) + 0.3) * $micron)}]
    set side [expr {[$macro getOrient] eq "MY" ? 1 : -1}]
    $gate setLocation [expr {$pin_x + $side * $offset}] [expr {$pin_y - $half_row}]
    $gate setPlacementStatus PLACED

    set chosen ""
    set clock_pin [$gate findITerm CLK]
    foreach net $candidate_nets {
        $clock_pin disconnect
        $clock_pin connect $net
        foreach master_name $gate_masters {
            $gate swapMaster [$db findMaster $master_name]
            estimate_parasitics -placement
            set arrival [mean_pin_arrival $pins]
            set slew [worst_pin_slew $pins]
            set gap [expr {abs($arrival - $target)}]
            puts [format "  %s %s on %s: arrival %.1f ps against %.1f, slew %.1f ps" \
                [$gate getName] $master_name [$net getName] $arrival $target $slew]
            if {$slew <= $clock_slew && ($chosen eq "" || $gap < $chosen_gap)} {
                set chosen $master_name
                set chosen_net $net
                set chosen_gap $gap
            }
        }
    }
    if {$chosen eq ""} {
        error "no gate of $gate_masters keeps the pins of [$gate getName] under $clock_slew ps"
    }
    $clock_pin disconnect
    $clock_pin connect $chosen_net
    $gate swapMaster [$db findMaster $chosen]
    puts [format "macro clock gate %s (%d pins): %s on %s, %.1f ps from the registers of %s" \
        [$gate getName] [llength $pins] $chosen [$chosen_net getName] $chosen_gap [$best getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement
check_leaves $block $macros $halo $micron

# PORT BUDGETS AFTER THE TREE
set ::clock_tree_built 1
read_port_budgets
set_max_transition $clock_slew -clock_path [all_clocks]
estimate_parasitics -placement

puts "before repair"
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# TIMING REPAIR
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement

# SLVT SHARE
# Routing takes some slack from every path, so only cells with SLVT_CTS_MARGIN to spare go back.
source $::env(FLOW_DIR)/vt_recover.tcl
recover_slvt $::env(SLVT_TARGET) $::env(SLVT_CTS_MARGIN)
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_latency
report_clock_skew

# MACRO CLOCK BALANCE
# A macro clocked far from its registers turns into hold buffers on every input, or lost setup
# on every read, so the stage stops on a gap beyond MACRO_CLOCK_GAP.
set slow_corner [lindex [dict keys $timing_corners] 0]
set register_mean [mean_clock_arrival clk $slow_corner]
set worst_gap 0.0
foreach macro $macros {
    foreach pin_name {rclk wclk} {
        set pin [[$macro findITerm $pin_name] getName]
        with_output_to_variable text [list report_arrival -scene $slow_corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no clock arrival at $pin"
        }
        set gap [expr {($early + $late) / 2 - $register_mean}]
        puts [format "macro clock %s: %+.1f ps from the register mean at %s" $pin $gap $slow_corner]
        set worst_gap [expr {max($worst_gap, abs($gap))}]
    }
}
if {$worst_gap > $::env(MACRO_CLOCK_GAP)} {
    error [format "a macro clock pin lies %.1f ps from the register mean, limit %s ps" $worst_gap $::env(MACRO_CLOCK_GAP)]
}
foreach corner [dict keys $timing_corners] {
    puts "corner $corner"
    report_checks -path_delay max -scenes $corner -format end -group_path_count 1
    report_checks -path_delay min -scenes $corner -format end -group_path_count 1
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# SAVE
check_leaves $block $macros $halo $micron
write_db $results/cts.odb
