set db [ord::get_db]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

# The flop behind a data pin, through buffers and inverters only.
proc data_source_flop {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [net_driver $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        set inputs {}
        foreach term [$inst getITerms] {
            if {[$term isInputSignal]} {
                lappend inputs $term
            }
        }
        if {[llength $inputs] != 1} {
            return ""
        }
        set net [[lindex $inputs 0] getNet]
    }
    return ""
}

# FLOPS AND THEIR CLOCKS
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {![string match "SDF*" [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk ring_clk}} {
        error "scan flop [$inst getName] has no clock port behind it ($clock)"
    }
    dict set domain $inst $clock
    lappend flops $inst
}

# A synchronizer's first stage takes its data from a flop of the other clock.
# It must never end a chain, nor follow the lockup latch.
set first_stages {}
foreach inst $flops {
    set source [data_source_flop [$inst findITerm D]]
    if {$source eq "" || [$source findITerm CLK] eq "NULL"} {
        continue
    }
    if {[clock_source [$source findITerm CLK]] ne [dict get $domain $inst]} {
        lappend first_stages $inst
    }
}

# CHAIN ORDER
# The flops are split into bands of equal count from south to north, one band
# a chain. Each chain runs east along the lower half of its band and back west
# along the upper half, so both ends sit near the west edge. Ring clock flops
# come first, and a lockup latch hands over to the core clock part.
set by_height [lsort -command {apply {{a b} {
    expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]}
}}} $flops]
set total [llength $flops]

set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first [expr {$chain * $total / $chain_count}]
    set last [expr {($chain + 1) * $total / $chain_count - 1}]
    set band [lrange $by_height $first $last]
    set half [expr {[llength $band] / 2}]
    set by_x {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}}
    set lower [lsort -command $by_x [lrange $band 0 [expr {$half - 1}]]]
    set upper [lsort -decreasing -command $by_x [lrange $band $half end]]
    set order [concat $lower $upper]

    set ring_part {}
    set core_part {}
    foreach inst $order {
        if {[dict get $domain $inst] eq "ring_clk"} {
            lappend ring_part $inst
        } else {
            lappend core_part $inst
        }
    }
    set order [concat $ring_part $core_part]

    # Move first stages off the chain end and off the spots on either side of the latch.
    # The flop ahead of the latch also drives it, and a first stage may feed nothing but
    # its second stage and the next scan flop.
    set guarded [list [expr {[llength $order] - 1}]]
    set ahead_of_latch -1
    if {[llength $ring_part] > 0 && [llength $core_part] > 0} {
        set ahead_of_latch [expr {[llength $ring_part] - 1}]
        lappend guarded $ahead_of_latch [llength $ring_part]
    }
    foreach position $guarded {
        set inst [lindex $order $position]
        if {$inst ni $first_stages} {
            continue
        }
        set step [expr {$position == [llength $order] - 1 || $position == $ahead_of_latch ? -1 : 1}]
        set other [expr {$position + $step}]
        while {[lindex $order $other] in $first_stages
               || [dict get $domain [lindex $order $other]] ne [dict get $domain $inst]} {
            incr other $step
        }
        set swap [lindex $order $other]
        lset order $other $inst
        lset order $position $swap
    }
    lappend chains [list $order [llength $ring_part]]
}

# STITCH
proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "${name}_net"]
        $bterm connect $net
    }
    return $net
}

proc output_net {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

set latch_master [$db findMaster DLLx1_ASAP7_75t_R]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
foreach entry $chains {
    lassign $entry order ring_count
    set previous [port_net "scan_in\[$chain\]"]
    set position 0
    foreach inst $order {
        if {$position == $ring_count && $ring_count > 0} {
            set launch [lindex $order [expr {$position - 1}]]
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
            $latch setLocation {*}[$launch getLocation]
            $latch setPlacementStatus PLACED
            [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm D] connect $previous
            set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
            [$latch findITerm Q] connect $previous
        }
        [$inst findITerm SI] connect $previous
        set previous [output_net [$inst findITerm QN] "[$inst getName]_qn_scan"]
        incr position
    }

    # The scan output is tied low in the RTL: drop the tie and buffer the chain end.
    set out_net [port_net "scan_out\[$chain\]"]
    set tie [net_driver $out_net]
    if {$tie ne ""} {
        set tie_inst [$tie getInst]
        $tie disconnect
        set used 0
        foreach term [$tie_inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set used 1
            }
        }
        if {!$used} {
            odb::dbInst_destroy $tie_inst
        }
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    $buffer setLocation {*}[[lindex $order end] getLocation]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $previous
    [$buffer findITerm Y] connect $out_net

    set lockups [expr {$ring_count > 0 && $ring_count < [llength $order] ? 1 : 0}]
    puts $report [format "chain %2d flops %5d ring %4d lockups %d first %s last %s" $chain [llength $order] \
        $ring_count $lockups [[lindex $order 0] getName] [[lindex $order end] getName]]
    incr chain
}
close $report
global_connect
puts "scan stitch: $total flops in $chain_count chains, [llength $first_stages] synchronizer first stages kept off the ends"
