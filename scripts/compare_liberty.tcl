set role $::env(COMPARE_ROLE)
set handoff_sdc $::env(HANDOFF_SDC)
set table $::env(PORT_TABLE)

proc read_lines {path} {
    set channel [open $path r]
    set lines [split [read $channel] "\n"]
    close $channel
    return $lines
}

# Ports named by the given commands of an SDC file. The file is read in a safe interpreter in
# which every other command does nothing, so that variables holding port lists resolve.
proc sdc_ports {path commands} {
    set reader [interp create -safe]
    $reader eval {
        proc unknown {args} { return 0 }
        proc get_ports {args} { return [list ports [lindex $args end]] }
    }
    set ::sdc_patterns {}
    foreach command $commands {
        $reader alias $command ::apply {{args} {
            set target [lindex $args end]
            if {[lindex $target 0] eq "ports"} {
                lappend ::sdc_patterns {*}[lindex $target 1]
            }
        }}
    }
    $reader eval [join [read_lines $path] "\n"]
    interp delete $reader
    set names {}
    foreach port [get_ports $::sdc_patterns] {
        lappend names [get_full_name $port]
    }
    return [lsort -unique $names]
}

# Worst setup and hold slack of every data port, in ps; INF where no path is constrained.
proc port_slacks {} {
    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_ports [get_full_name $source]
        }
    }
    set slacks {}
    foreach port [concat [all_inputs] [all_outputs]] {
        set name [get_full_name $port]
        if {$name in $clock_ports} continue
        dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

# Least and greatest clock latency of every clock and edge, in ps, from report_clock_latency, whose
# every line must be known. The arguments are passed on to the report.
proc clock_latencies {args} {
    set found {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        with_output_to_variable text [list report_clock_latency -clock $name {*}$args]
        set edge ""
        foreach line [split $text "\n"] {
            if {[regexp {^\s*$|^-+$|^\s+min\s+max$|^\s+[-\d.]+\s+skew$|^\[INFO } $line]} continue
            if {[regexp {^Clock (\S+)$} $line -> reported]} {
                if {$reported ne $name} {
                    error "report_clock_latency -clock $name reported $reported"
                }
            } elseif {[regexp {^(rise|fall) -> (rise|fall)$} $line -> from to]} {
                set edge $from
            } elseif {[regexp {^\s+(-?[\d.]+\s+)?(-?[\d.]+)?\s+(source latency|network latency \S+|internal clock latency)$} $line]} {
                continue
            } elseif {$edge ne "" && [regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+latency$} $line -> least greatest]} {
                dict set found $name $edge [list $least $greatest]
            } else {
                error "clock latency of $name: unexpected line '$line'"
            }
        }
        foreach edge {rise fall} {
            if {![dict exists $found $name $edge]} {
                error "clock latency of $name: no total for the $edge edge"
            }
        }
    }
    return $found
}

# The driving cell lines of the hand-off constraints, written to a file of their own
proc driver_sdc {source target} {
    set lines [lsearch -all -inline -regexp [read_lines $source] {^\s*set_driving_cell\s}]
    if {![llength $lines]} {
        error "$source sets no driving cell"
    }
    set channel [open $target w]
    puts $channel [join $lines "\n"]
    close $channel
}

# BLOCK SIDE
# The routed block at one corner, with the extracted parasitics and the hand-off constraints
# without driving cells, as the models were written. The parasitics are read again after the
# constraints, because a load set after them is timed wrongly until then.
if {$role eq "block"} {
    read_db $::env(RESULTS_DIR)/final.odb
    source $::env(FLOW_DIR)/read_corners.tcl
    read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).spef
    set kept [lsearch -all -inline -not -regexp [read_lines $handoff_sdc] {^\s*set_driving_cell\s}]
    set block_sdc [file rootname $table].sdc
    set channel [open $block_sdc w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
    read_sdc $block_sdc
    read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).spef

    set slacks [port_slacks]
    set channel [open $table w]
    dict for {name pair} $slacks {
        puts $channel [join [list $name {*}$pair] "\t"]
    }
    close $channel
    puts "wrote [dict size $slacks] ports to $table"

    # Clock tree
    # Nominal, since the model's clock tree arcs carry no derate. First at a sharp edge, as the
    # models are written, then behind the hand-off driving cell, which tests the arcs' slew tables.
    unset_timing_derate
    set rows {}
    dict for {clock edges} [clock_latencies] {
        dict for {edge pair} $edges {
            lappend rows [join [list sharp $clock $edge {*}$pair] "\t"]
        }
    }
    set driver_sdc [file rootname $table].driver.sdc
    driver_sdc $handoff_sdc $driver_sdc
    read_sdc $driver_sdc
    read_spef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).spef
    dict for {clock edges} [clock_latencies] {
        dict for {edge pair} $edges {
            lappend rows [join [list driven $clock $edge {*}$pair] "\t"]
        }
    }
    set channel [open $::env(CLOCK_TABLE) w]
    puts $channel [join $rows "\n"]
    close $channel
    puts "wrote [llength $rows] clock latencies to $::env(CLOCK_TABLE)"
    exit
}

# MODEL SIDE
set corner $::env(VIEW_CORNER)
set liberty $::env(LIBERTY)
set tolerance $::env(TOLERANCE_PS)
set work $::env(WORK_DIR)

read_liberty $liberty
set library [get_name [lindex [get_libs *] 0]]
set cells [get_lib_cells $library/*]
if {[llength $cells] != 1} {
    error "$liberty holds [llength $cells] cells, not one"
}
set cell [get_name [lindex $cells 0]]

# One-instance wrapper
set buses {}
foreach pin [get_lib_pins $library/$cell/*] {
    set bit [get_name $pin]
    set direction [get_property $pin direction]
    if {[regexp {^(\w+)\[(\d+)\]$} $bit -> bus index]} {
        dict lappend buses $bus $index
        dict set directions $bus $direction
    } else {
        dict set buses $bit {}
        dict set directions $bit $direction
    }
}
set declarations {}
set connections {}
dict for {port indices} $buses {
    set range ""
    if {[llength $indices]} {
        set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
    }
    lappend declarations "  [dict get $directions $port] $range$port;"
    lappend connections "    .$port\($port\)"
}
set wrapper $work/wrapper_$corner.v
set channel [open $wrapper w]
puts $channel "module ${cell}_wrapper ([join [dict keys $buses] {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $cell block (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${cell}_wrapper

# Wrapper constraints
# The wrapper has no inner pins or cells, so lines that name them go, with every line that uses
# what they set. The global derates stay: the model's setup and hold arcs already carry the block's
# derates, but its clock-to-output arcs are nominal and take the derate as any cell delay does.
# The clocks must stay propagated, or the timer takes the model's clock tree delay off the required
# time of every check.
# A dropped line that opens a block (an if on a dropped variable) takes the block with it.
set dropped_variables {}
set kept {}
set open_braces 0
foreach line [read_lines $handoff_sdc] {
    if {[string index [string trimright $line] end] eq "\\"} {
        error "$handoff_sdc: continued lines are not read: $line"
    }
    set depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$open_braces > 0} {
        incr open_braces $depth
        continue
    }
    set drop [regexp {^\s*set_driving_cell\s} $line]
    if {[regexp {get_pins|get_cells|get_nets} $line]} {
        set drop 1
    }
    foreach variable $dropped_variables {
        if {[string first "\$$variable" $line] >= 0} {
            set drop 1
        }
    }
    if {$drop && [regexp {^\s*set\s+(\w+)\s} $line -> variable]} {
        lappend dropped_variables $variable
    }
    if {$drop && $depth > 0} {
        set open_braces $depth
    }
    if {!$drop} {
        lappend kept $line
    }
}
set wrapper_sdc $work/wrapper_$corner.sdc
set channel [open $wrapper_sdc w]
puts -nonewline $channel [join $kept "\n"]
close $channel
read_sdc $wrapper_sdc

# COMPARISON
# Only ports with a delay are compared. Ports held by case analysis are constant in the block, and
# the reset ports are bounded by a maximum delay from the port, which the model turns into a
# setup arc against the clock.
set compared_ports [sdc_ports $wrapper_sdc {set_input_delay set_output_delay}]
foreach port [sdc_ports $wrapper_sdc {set_case_analysis}] {
    set compared_ports [lsearch -all -inline -not -exact $compared_ports $port]
}

set block {}
foreach line [read_lines $table] {
    if {$line eq ""} continue
    lassign [split $line "\t"] name setup hold
    if {$name in $compared_ports} {
        dict set block $name [list $setup $hold]
    }
}
set model [port_slacks]

set compared 0
set misses {}
set worst {setup {0.0 -} hold {0.0 -}}
dict for {name pair} $block {
    if {![dict exists $model $name]} {
        lappend misses "MISS $name: no such pin in the model"
        continue
    }
    foreach check {setup hold} block_slack $pair model_slack [dict get $model $name] {
        if {$block_slack eq "INF" && $model_slack eq "INF"} continue
        incr compared
        if {$block_slack eq "INF" || $model_slack eq "INF"} {
            lappend misses "MISS $name $check: block $block_slack, model $model_slack"
            continue
        }
        set difference [expr {abs($model_slack - $block_slack)}]
        if {$difference > [lindex [dict get $worst $check] 0]} {
            dict set worst $check [list $difference $name]
        }
        if {$difference > $tolerance} {
            lappend misses [format "MISS %s %s: block %.2f ps, model %.2f ps" $name $check $block_slack $model_slack]
        }
    }
}
foreach name $compared_ports {
    if {![dict exists $block $name]} {
        lappend misses "MISS $name: no such port in the block"
    }
}

# Clock tree arcs
# The model's clock tree arcs against the block's least and greatest clock latency, both without
# derates, first at a sharp edge and then behind the hand-off driving cell from the corner's library.
set block_clocks {}
foreach line [read_lines $::env(CLOCK_TABLE)] {
    if {$line eq ""} continue
    if {[llength [split $line "\t"]] != 5} {
        error "$::env(CLOCK_TABLE): unexpected line '$line'"
    }
    lassign [split $line "\t"] condition clock edge least greatest
    dict set block_clocks $condition $clock $edge [list $least $greatest]
}
unset_timing_derate
set model_clocks [dict create sharp [clock_latencies -include_internal_latency]]
read_liberty $::env(DRIVER_LIBERTY)
set driver_sdc $work/wrapper_$corner.driver.sdc
driver_sdc $handoff_sdc $driver_sdc
read_sdc $driver_sdc
dict set model_clocks driven [clock_latencies -include_internal_latency]

set clock_checks 0
set worst_clock {0.0 -}
foreach condition {sharp driven} {
    if {![dict exists $block_clocks $condition]} {
        lappend misses "MISS clock tree $condition: not in $::env(CLOCK_TABLE)"
        continue
    }
    dict for {clock edges} [dict get $model_clocks $condition] {
        dict for {edge pair} $edges {
            if {![dict exists $block_clocks $condition $clock $edge]} {
                lappend misses "MISS $clock clock tree $condition $edge: no such clock in the block"
                continue
            }
            foreach bound {least greatest} model_latency $pair block_latency [dict get $block_clocks $condition $clock $edge] {
                incr clock_checks
                set difference [expr {abs($model_latency - $block_latency)}]
                if {$difference > [lindex $worst_clock 0]} {
                    set worst_clock [list $difference "$clock $condition $edge $bound"]
                }
                if {$difference > $tolerance} {
                    lappend misses [format "MISS %s clock tree %s %s %s: block %.2f ps, model %.2f ps" \
                        $clock $condition $edge $bound $block_latency $model_latency]
                }
            }
        }
    }
    foreach clock [dict keys [dict get $block_clocks $condition]] {
        if {![dict exists $model_clocks $condition $clock]} {
            lappend misses "MISS $clock clock tree $condition: no such clock in the model"
        }
    }
}
dict for {condition clocks} $model_clocks {
    dict for {clock edges} $clocks {
        dict for {edge pair} $edges {
            set block_pair -
            if {[dict exists $block_clocks $condition $clock $edge]} {
                set block_pair [join [dict get $block_clocks $condition $clock $edge] " to "]
            }
            puts [format "clock tree %s %s %s: model %.2f to %.2f ps, block %s ps" $clock $condition $edge {*}$pair $block_pair]
        }
    }
}

foreach line [lrange $misses 0 19] {
    puts $line
}
set summary [format "%d checks on %d ports, worst setup difference %.2f ps (%s), worst hold difference %.2f ps (%s), %d clock tree checks, worst clock tree difference %.2f ps (%s), tolerance %.1f ps" \
    $compared [dict size $block] {*}[dict get $worst setup] {*}[dict get $worst hold] $clock_checks {*}$worst_clock $tolerance]
if {[llength $misses]} {
    puts "FAIL liberty $corner: [llength $misses] misses, $summary"
    exit 1
}
puts "PASS liberty $corner: $summary"
exit 0
