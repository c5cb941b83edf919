set views $::env(VIEWS_DIR)
set name $::env(DESIGN_NAME)
set step $::env(VIEW_STEP)

# Generated files carry this line in place of the writer's own stamp.
proc restamp {path comment} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    set newline [string first "\n" $text]
    set channel [open $path w]
    puts -nonewline $channel "$comment[string range $text $newline end]"
    close $channel
}

# The lines of a mode's SDC files, read in order (the grade's clocks, then the mode's body).
proc sdc_lines {sources} {
    set lines {}
    foreach source $sources {
        set channel [open $source r]
        lappend lines {*}[split [read $channel] "\n"]
        close $channel
    }
    return $lines
}

proc without_driving_cells {sources target} {
    set kept {}
    foreach line [sdc_lines $sources] {
        if {![string match "set_driving_cell *" [string trim $line]]} {
            lappend kept $line
        }
    }
    set channel [open $target w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}

# PARASITICS
# Extracted from the DEF with the kit's one set of rules and the via resistances of its RC
# file, as at sign-off. The router's own extraction gave a quarter more capacitance per net.
if {$step eq "parasitics"} {
    read_lef $::env(TECH_DIR)/asap7_tech_m7.lef
    foreach flavor {R L SL} {
        read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    read_lef $::env(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
    read_def $::env(RESULTS_DIR)/final.def

    set tech [ord::get_db_tech]
    set channel [open $::env(TECH_DIR)/set_rc.tcl r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kilohms]} {
            [$tech findLayer $via] setResistance [expr {$kilohms * 1000.0}]
        }
    }
    close $channel

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $views/$name.spef
    exit
}

read_db $::env(RESULTS_DIR)/final.odb

# NETLISTS AND ABSTRACT
if {$step eq "layout"} {
    write_verilog -remove_cells $::env(FILL_CELLS) $views/$name.v
    write_verilog -include_pwr_gnd -remove_cells $::env(FILL_CELLS) $views/${name}_pg.v

    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set top_layer M7

    # Bump landing windows
    set channel [open $::env(BUMP_WINDOWS) r]
    set header [gets $channel]
    if {$header ne "net,site_x,site_y,x_min,y_min,x_max,y_max"} {
        error "$::env(BUMP_WINDOWS): unexpected header '$header'"
    }
    set windows {}
    while {[gets $channel line] >= 0} {
        if {[string trim $line] eq ""} continue
        lassign [split $line ,] net site_x site_y x_min y_min x_max y_max
        set box [lmap value [list $x_min $y_min $x_max $y_max] { expr {round($value * $dbu)} }]
        lappend windows [list $net $site_x $site_y $box]
    }
    close $channel
    if {![llength $windows]} {
        error "$::env(BUMP_WINDOWS) lists no bump site"
    }

    # Supply straps on the top layer
    set straps {}
    foreach net_name {VDD VSS} {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
            error "no supply net $net_name"
        }
        foreach wire [$net getSWires] {
            foreach shape [$wire getWires] {
                if {![$shape isVia] && [[$shape getTechLayer] getName] eq $top_layer} {
                    dict lappend straps $net_name [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
    }

    # Pins are the straps clipped to the windows of their own net. A window that also holds the
    # other net's straps is reported, because a bump landing there would short the two rails.
    set ports {VDD {} VSS {}}
    foreach window $windows {
        lassign $window net site_x site_y box
        if {$net ni {VDD VSS}} {
            error "bump site ($site_x, $site_y) names unknown net $net"
        }
        lassign $box wx1 wy1 wx2 wy2
        set rects {}
        set foreign 0
        foreach strap_net {VDD VSS} {
            foreach strap [lsort -integer -index 0 [lsort -integer -index 1 [dict get $straps $strap_net]]] {
                lassign $strap x1 y1 x2 y2
                set cx1 [expr {max($x1, $wx1)}]
                set cy1 [expr {max($y1, $wy1)}]
                set cx2 [expr {min($x2, $wx2)}]
                set cy2 [expr {min($y2, $wy2)}]
                if {$cx1 >= $cx2 || $cy1 >= $cy2} continue
                if {$strap_net eq $net} {
                    lappend rects [format "%.3f %.3f %.3f %.3f" \
                        [expr {double($cx1) / $dbu}] [expr {double($cy1) / $dbu}] \
                        [expr {double($cx2) / $dbu}] [expr {double($cy2) / $dbu}]]
                } else {
                    incr foreign
                }
            }
        }
        if {![llength $rects]} {
            error "bump site ($site_x, $site_y): no $net strap on $top_layer inside its window"
        }
        if {$foreign} {
            puts "WARNING bump site ($site_x, $site_y) $net: $foreign straps of the other net cross the window"
        }
        dict lappend ports $net $rects
        puts "bump site ($site_x, $site_y) $net: [llength $rects] pin shapes"
    }

    # The writer's supply pins are replaced, and its obstructions are kept on the routing layers only.
    set raw $views/${name}_raw.lef
    write_abstract_lef -bloat_occupied_layers $raw
    set channel [open $raw r]
    set lines [split [read $channel] "\n"]
    close $channel
    set routing_layers {M1 M2 M3 M4 M5 M6 M7}
    set output [list "# Generated by flow/views.tcl from the final layout. Rebuild with make views."]
    set skip_pin ""
    set in_obs 0
    set keep_layer 1
    set supply_written 0
    foreach line [lrange $lines 1 end] {
        if {$skip_pin ne ""} {
            if {[regexp "^\\s*END\\s+$skip_pin\\s*$" $line]} {
                set skip_pin ""
            }
            continue
        }
        if {[regexp {^\s*PIN\s+(VDD|VSS)\s*$} $line -> pin_name]} {
            set skip_pin $pin_name
            continue
        }
        if {[regexp {^\s*OBS\s*$} $line]} {
            foreach {pin_name use} {VDD POWER VSS GROUND} {
                lappend output "  PIN $pin_name" "    DIRECTION INOUT ;" "    USE $use ;"
                foreach rects [dict get $ports $pin_name] {
                    lappend output "    PORT" "      LAYER $top_layer ;"
                    foreach rect $rects {
                        lappend output "        RECT  $rect ;"
                    }
                    lappend output "    END"
                }
                lappend output "  END $pin_name"
            }
            set supply_written 1
            set in_obs 1
            lappend output $line
            continue
        }
        if {$in_obs} {
            if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
                set keep_layer [expr {$layer in $routing_layers}]
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set in_obs 0
                set keep_layer 1
            }
            if {!$keep_layer} continue
        }
        lappend output $line
    }
    if {!$supply_written} {
        error "$raw has no OBS section"
    }
    set channel [open $views/$name.lef w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    file delete $raw
    exit
}

# TIMING SET-UP
# The parasitics are read again after the constraints, because a load set after them is timed
# wrongly until then.
source $::env(FLOW_DIR)/read_corners.tcl
proc read_wires {} {
    foreach corner [dict keys $::timing_corners] {
        read_spef -corner $corner $::views/$::name.spef
    }
}
read_wires
set ::clock_tree_built 1

# HAND-OFF CONSTRAINTS
# Port delays become plain numbers: the budget moved by the mean clock arrival at the port
# registers, at SS for -max and at FF for -min. The rest of the mode's file is copied as it is.
if {$step eq "constraints"} {
    set mode $::env(VIEW_MODE)
    set mode_sdc $::env(MODE_SDC)
    foreach sdc $mode_sdc {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    read_wires

    set arrival_clocks {}
    set means {}
    set output [list "# Generated by flow/views.tcl from [join $mode_sdc { and }] on the final layout." ""]
    foreach line [sdc_lines $mode_sdc] {
        # Budgets derived from the period are computed as the SDC computes them.
        if {[regexp {^\s*set\s+(\w+)\s+\[(get_property|expr)\s} $line -> variable]} {
            uplevel #0 $line
            lappend output $line
            continue
        }
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            lappend output "# Port delays count from the clock port. Each is the budget moved by the mean" \
                "# clock arrival at the port registers of the final layout, at SS for -max and at FF" \
                "# for -min, with the driving cell set above on the clock port." "set_propagated_clock \[all_clocks\]"
            continue
        }
        if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> variable clock]} {
            dict set arrival_clocks $variable $clock
            foreach {corner limit} {SS max FF min} {
                dict set means $clock $limit [mean_clock_arrival $clock $corner]
            }
            puts [format "mean arrival of %s behind the driving cell: %.1f ps at SS, %.1f ps at FF" $clock \
                [dict get $means $clock max] [dict get $means $clock min]]
            continue
        }
        if {[regexp {^(\s*)set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(max|min)\s+(\S+)\s+(.*)$} $line \
                -> indent direction variable limit budget rest]} {
            if {![dict exists $arrival_clocks $variable]} {
                error "$mode_sdc: \$$variable is not a clock arrival: $line"
            }
            set clock [dict get $arrival_clocks $variable]
            set mean [dict get $means $clock $limit]
            set budget [expr [uplevel #0 [list subst $budget]]]
            set delay [expr {$direction eq "input" ? $budget + $mean : $budget - $mean}]
            lappend output [format "%sset_%s_delay -clock %s -%s %.1f %s" $indent $direction $clock $limit $delay $rest]
            continue
        }
        if {[regexp {at_mean_arrival|mean_clock_arrival|^\s*source\s} $line]} {
            error "$mode_sdc: the hand-off copy cannot stand alone with this line: $line"
        }
        lappend output $line
    }
    set channel [open $views/${name}_$mode.sdc w]
    puts -nonewline $channel [join $output "\n"]
    close $channel
    exit
}

# TIMING MODEL
# One corner per session, so that no arc takes another corner's clock latency. The driving cell
# names the slow library and would be counted into every arc, so it is left out.
set corner [lindex $timing_corners 0]
set view_sdc $views/${name}_model_$corner.sdc
without_driving_cells $::env(VIEW_SDC) $view_sdc
read_sdc $view_sdc
set_propagated_clock [all_clocks]
read_wires

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_clock_latency
report_check_types -max_slew -max_capacitance -violators

set liberty $views/${name}_$corner.lib
write_timing_model -corner $corner -library_name ${name}_$corner $liberty
restamp $liberty "/* Generated by flow/views.tcl from the final layout at $corner. Rebuild with make views. */"

# The clock tree arcs carry no derate, so the latencies are reported again without it.
unset_timing_derate
report_clock_latency
