read_db $::env(ECO_BASE_DB)
source $::env(FLOW_DIR)/read_corners.tcl
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
set_propagated_clock [all_clocks]

set results $::env(RESULTS_DIR)
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# Names as the netlist writes them, or with the brackets escaped as the database keeps them.
proc find_inst {name} {
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$::block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "no instance $name in the base database"
}

proc find_pin {reference} {
    set split [string last / $reference]
    if {$split < 1} {
        error "'$reference' is not INSTANCE/PIN"
    }
    set inst [find_inst [string range $reference 0 [expr {$split - 1}]]]
    set iterm [$inst findITerm [string range $reference [expr {$split + 1}] end]]
    if {$iterm eq "NULL"} {
        error "no pin $reference in the base database"
    }
    return $iterm
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_tie_net {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [driver_of $net]
    expr {$driver ne "" && [string match "spare_*" [[$driver getInst] getName]]
          && [string match "TIE*" [[[$driver getInst] getMaster] getName]]}
}

proc is_free {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
            return 0
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc kind_of {inst} {
    lindex [split [[$inst getMaster] getName] _] 0
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc spare_report {label} {
    set total [dict create]
    set free [dict create]
    foreach inst [$::block getInsts] {
        if {![string match "spare_*" [$inst getName]] || [string match "TIE*" [[$inst getMaster] getName]]} {
            continue
        }
        dict incr total [kind_of $inst]
        dict incr free [kind_of $inst] [is_free $inst]
    }
    set lines {}
    foreach kind [lsort [dict keys $total]] {
        set left [dict get $free $kind]
        lappend lines [format "%-14s %4d %4d %4d" $kind [dict get $total $kind] \
            [expr {[dict get $total $kind] - $left}] $left]
    }
    puts "SPARES $label\nkind          total used left\n[join $lines \n]"
    return [join $lines \n]
}

# CHANGE LIST
set channel [open $::env(ECO_CHANGES)]
set gates {}
set sinks {}
set line_number 0
foreach line [split [read $channel] "\n"] {
    incr line_number
    set line [string trim [regsub {#.*$} $line ""]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        gate {
            if {[llength $words] < 4} {
                error "line $line_number: gate NAME KIND PIN=SOURCE ..."
            }
            set pins {}
            foreach word [lrange $words 3 end] {
                if {![regexp {^([A-Za-z0-9]+)=(\S+)$} $word -> pin source]} {
                    error "line $line_number: '$word' is not PIN=SOURCE"
                }
                lappend pins $pin $source
            }
            lappend gates [list [lindex $words 1] [lindex $words 2] $pins]
        }
        sink {
            if {[llength $words] != 3} {
                error "line $line_number: sink INSTANCE/PIN NAME"
            }
            lappend sinks [lrange $words 1 2]
        }
        default {
            error "line $line_number: unknown action '[lindex $words 0]'"
        }
    }
}
close $channel
set gate_names [lmap gate $gates {lindex $gate 0}]

# Every source is read from the base database before anything changes.
set source_nets [dict create]
foreach gate $gates {
    foreach {pin source} [lindex $gate 2] {
        if {$source in $gate_names} {
            continue
        }
        set net [[find_pin $source] getNet]
        if {$net eq "NULL"} {
            error "source $source has no net"
        }
        dict set source_nets $source $net
    }
}
set sink_pins [dict create]
foreach sink $sinks {
    lassign $sink reference name
    if {$name ni $gate_names} {
        error "sink $reference names no gate of the list ($name)"
    }
    dict set sink_pins $reference [find_pin $reference]
}

# BASE STATE
proc instance_state {} {
    set state {}
    foreach inst [$::block getInsts] {
        lappend state [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return [lsort $state]
}
set base_state [instance_state]
spare_report "before the change"

# REWIRING
# Each gate takes the free spare of its kind nearest to the pins it connects, in list order,
# so a gate fed by another gate of the list sees where that one went.
set touched [dict create]
set placed [dict create]
set gate_nets [dict create]
global_route -start_incremental
foreach gate $gates {
    lassign $gate name kind pins
    set points {}
    foreach {pin source} $pins {
        if {[dict exists $placed $source]} {
            lappend points [center [dict get $placed $source]]
        } else {
            set driver [driver_of [dict get $source_nets $source]]
            if {$driver ne ""} {
                lappend points [center [$driver getInst]]
            }
        }
    }
    foreach sink $sinks {
        if {[lindex $sink 1] eq $name} {
            lappend points [center [[dict get $sink_pins [lindex $sink 0]] getInst]]
        }
    }
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set target_x [expr {$sum_x / max(1, [llength $points])}]
    set target_y [expr {$sum_y / max(1, [llength $points])}]

    set best ""
    foreach inst [$block getInsts] {
        if {![string match "spare_*" [$inst getName]] || [kind_of $inst] ne $kind || ![is_free $inst]} {
            continue
        }
        lassign [center $inst] x y
        set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "gate $name: no free spare of kind $kind"
    }

    $best setDoNotTouch 0
    set given {}
    foreach {pin source} $pins {
        set iterm [$best findITerm $pin]
        if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
            error "gate $name: $kind has no input $pin"
        }
        set net [expr {[dict exists $gate_nets $source] ? [dict get $gate_nets $source] : [dict get $source_nets $source]}]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        dict set touched [$tie getName] $tie
        $iterm disconnect
        $iterm connect $net
        dict set touched [$net getName] $net
        lappend given $pin
    }
    foreach iterm [$best getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $given} {
            error "gate $name: input [[$iterm getMTerm] getName] of $kind has no source"
        }
    }
    set output ""
    foreach iterm [$best getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [odb::dbNet_create $block "eco_$name"]
    $output connect $net
    dict set touched [$net getName] $net
    dict set gate_nets $name $net
    dict set placed $name $best
    puts [format "eco: gate %s is %s, %.1f um from its pins" $name [$best getName] [expr {$best_distance / 1000.0}]]
}
foreach sink $sinks {
    lassign $sink reference name
    set iterm [dict get $sink_pins $reference]
    set old [$iterm getNet]
    dict set touched [$old getName] $old
    $iterm disconnect
    $iterm connect [dict get $gate_nets $name]
}

# Wires of every touched net go, so that the router lays them again.
proc routed_length {nets} {
    set length 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr length [$wire getLength]
        }
    }
    expr {$length / 1000.0}
}
set length_before [routed_length [dict values $touched]]
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
foreach net [dict values $touched] {
    if {[string match "spare_*" [$net getName]]} {
        $net setDoNotTouch 1
    }
}
global_route -end_incremental -congestion_report_file $results/eco_congestion.rpt
puts "eco: [llength $gates] gates, [llength $sinks] sinks moved, [dict size $touched] nets rerouted"

# DETAILED ROUTE
detailed_route -output_drc $results/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set channel [open $results/eco_drc.rpt]
set violations [regexp -all -line {^violation type:} [read $channel]]
close $channel
if {$violations > 0} {
    error "the ECO route left $violations violations, see $results/eco_drc.rpt"
}

puts [format "eco: routed length of the %d touched nets %.1f um before, %.1f um after" \
    [dict size $touched] $length_before [routed_length [dict values $touched]]]

# NO INSTANCE CHANGED
if {[instance_state] ne $base_state} {
    error "an instance was added, removed, moved, resized or turned"
}
set channel [open $results/spares.txt w]
puts $channel "kind          total used left\n[spare_report {after the change}]"
close $channel

# SAVE
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells $::env(FILL_CELLS) $results/final.v

# TIMING ON EXTRACTED WIRES
extract_as_signoff metal_eco
puts "TIMING after the ECO"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
foreach corner [dict keys $::timing_corners] {
    puts [format "eco: at %s, setup %.1f ps, hold %.1f ps" $corner \
        [worst_slack -max -scene $corner] [worst_slack -min -scene $corner]]
}
report_check_types -max_slew -max_capacitance -violators
foreach sink $sinks {
    report_checks -path_delay max -through [get_pins [string map {[ \\[ ] \\]} [lindex $sink 0]]] -format full_clock_expanded -digits 1
}
