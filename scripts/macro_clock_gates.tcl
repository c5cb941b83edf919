# Macro clock gates on a saved stage: enable slack of every gate, the macros' clock arrival
# against the register mean, the macros' input hold and the clock slew at their pins.
#
# Runs in the router on GATE_DB (cts.odb, or eco.odb with GATE_SPEF) with the flow's corners
# and SDC_FILES, clocks propagated. Writes one row per gate to GATE_TABLE:
#   gate, corner, enable setup and hold slack from the registers, macro pin, arrival - register mean,
#   pin slew
# and a summary per corner to the log. A gate whose enable has no timing check, or a macro pin
# with no clock arrival, is an error: an untimed gate must not read as a pass.
source $::env(FLOW_DIR)/read_corners.tcl
read_db $::env(GATE_DB)
set ::clock_tree_built 1
source $::env(FLOW_DIR)/read_constraints.tcl
read_port_budgets
if {[info exists ::env(GATE_SPEF)] && $::env(GATE_SPEF) ne ""} {
    read_parasitics $::env(GATE_SPEF)
} else {
    estimate_parasitics -placement
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    foreach pin {rclk wclk} {
        set net [[$inst findITerm $pin] getNet]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![string match ICG* [[$driver getMaster] getName]]} {
            error "[$inst getName]/$pin is not driven by a clock gate"
        }
        lappend gates [list [$driver getName] [$inst getName]/$pin]
    }
}
if {[llength $gates] != 32} {
    error "expected 32 macro clock gates, found [llength $gates]"
}

# The functional enable starts at registers. scan_en reaches the gates too, but the tester moves it
# with the clocks stopped, and sign-off's functional mode holds it at 0.
proc check_slack {pin kind corner} {
    set paths [find_timing_paths -from [all_registers] -to [get_pins $pin] -path_delay $kind -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        error "no $kind check at $pin in $corner"
    }
    get_property [lindex $paths 0] slack
}

set table [open $::env(GATE_TABLE) w]
puts $table [join {gate corner enable_setup_ps enable_hold_ps macro_pin pin_minus_mean_ps pin_slew_ps} "\t"]
foreach corner [dict keys $timing_corners] {
    set mean [mean_clock_arrival clk $corner]
    set worst_setup ""
    set worst_hold ""
    set worst_gap 0.0
    set worst_slew 0.0
    foreach entry $gates {
        lassign $entry gate pin
        set setup [check_slack $gate/ENA max $corner]
        set hold [check_slack $gate/ENA min $corner]
        with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
        if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
            error "no clock arrival at $pin in $corner"
        }
        set gap [expr {($early + $late) / 2 - $mean}]
        set slew [get_property [get_pins $pin] slew_max]
        puts $table [join [list $gate $corner [format %.1f $setup] [format %.1f $hold] $pin [format %+.1f $gap] [format %.1f $slew]] "\t"]
        if {$worst_setup eq "" || $setup < $worst_setup} { set worst_setup $setup }
        if {$worst_hold eq "" || $hold < $worst_hold} { set worst_hold $hold }
        set worst_gap [expr {max($worst_gap, abs($gap))}]
        set worst_slew [expr {max($worst_slew, $slew)}]
    }
    puts [format "corner %s: gate enable setup %.1f ps, hold %.1f ps; macro clock pins within %.1f ps of the register mean; pin slew up to %.1f ps" \
        $corner $worst_setup $worst_hold $worst_gap $worst_slew]

    # Macros' inputs: the worst hold over every data pin of the macros
    set macro_inputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeregfile_64x64"] -filter "direction == input"]
    set paths [find_timing_paths -to $macro_inputs -path_delay min -scenes $corner -group_path_count 1]
    if {![llength $paths]} {
        error "no hold check at the macros' inputs in $corner"
    }
    puts [format "corner %s: macro input hold %.1f ps at %s" $corner [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
close $table

