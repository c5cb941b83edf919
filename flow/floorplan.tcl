source $::env(FLOW_DIR)/read_libraries.tcl

read_verilog $::env(NETLIST)
link_design prf
source $::env(FLOW_DIR)/read_constraints.tcl
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set site_width 0.054
set row_height 0.27
set macro_master fakeregfile_64x64

# CORE SIZE
# Flops are counted at the size of their scan twins, because the swap below
# comes after the outline is fixed.
proc scan_twin {master_name} {
    if {[regexp {^DFF([HL])QN?x([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> edge drive flavor]} {
        return SDF${edge}x${drive}_ASAP7_75t_$flavor
    }
    return ""
}

set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master getName] eq $macro_master} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
        continue
    }
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set twin_master [$db findMaster $twin]
        if {$twin_master eq "NULL"} {
            error "no scan twin $twin for [$master getName]"
        }
        set area [expr {[$twin_master getWidth] * [$twin_master getHeight] / 1e6}]
    }
    set cell_area [expr {$cell_area + $area}]
}
if {[llength $macros] != 16} {
    error "expected 16 $macro_master instances, found [llength $macros]"
}

set utilization $::env(CORE_UTILIZATION)
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin $::env(CORE_MARGIN)

# The die, not the core, is 1.6 times as wide as it is tall:
# (aspect * h - 2m)(h - 2m) = core area, solved for the die height h.
set linear [expr {2 * $margin * ($aspect + 1)}]
set constant [expr {4 * $margin * $margin - $core_area}]
set die_height [expr {($linear + sqrt($linear * $linear - 4 * $aspect * $constant)) / (2 * $aspect)}]
set core_height [expr {ceil(($die_height - 2 * $margin) / $row_height) * $row_height}]
set core_width [expr {ceil($core_area / $core_height / $site_width) * $site_width}]

# Outline frozen at RTL freeze: the core then keeps the size measured on the frozen netlist.
if {[info exists ::env(FROZEN_CORE_WIDTH)] && $::env(FROZEN_CORE_WIDTH) ne ""} {
    set core_width $::env(FROZEN_CORE_WIDTH)
    set core_height $::env(FROZEN_CORE_HEIGHT)
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts [format "floorplan: cells %.1f um2 (scan sizes), macros %.1f um2, core %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TECH_DIR)/make_tracks.tcl

# MACRO BAND
# Quad w holds bank 2w (mirrored, pins east) and bank 2w+1 (pins west) around
# a channel for their queues, output registers and hold buffers.
set macro_width [expr {[[$db findMaster $macro_master] getWidth] / 1000.0}]
set macro_height [expr {[[$db findMaster $macro_master] getHeight] / 1000.0}]
set channel $::env(MACRO_CHANNEL)
set quad_width [expr {$core_width / 4.0}]
set pair_width [expr {2 * $macro_width + $channel}]
set quad_margin [expr {($quad_width - $pair_width) / 2.0}]
# place_macro snaps to the track grid, so abutted copies could overlap.
set copy_gap 0.54
set band_height [expr {2 * $macro_height + $copy_gap}]
set band_bottom [expr {$margin + $::env(SOUTH_SHARE) * ($core_height - $band_height)}]
set band_bottom [expr {round($band_bottom / $row_height) * $row_height}]

set pattern $::env(MACRO_NAME_PATTERN)
set placed {}
foreach inst $macros {
    set name [$inst getName]
    if {![regexp $pattern $name -> bank copy]} {
        error "macro $name does not match $pattern"
    }
    if {$bank > 7 || $copy > 1 || "$bank.$copy" in $placed} {
        error "macro $name gives bank $bank copy $copy, outside 8 x 2 or twice"
    }
    lappend placed "$bank.$copy"
    set quad [expr {$bank / 2}]
    set x [expr {$margin + $quad * $quad_width + $quad_margin}]
    if {$bank % 2 == 0} {
        set orientation MY
    } else {
        set x [expr {$x + $macro_width + $channel}]
        set orientation R0
    }
    set y [expr {$band_bottom + $copy * ($macro_height + $copy_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
}

# TAPS AND KEEP-OUTS
# The halo removes rows next to the macros, which also keeps cells off their pin edge.
set halo $::env(MACRO_HALO)
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo -halo_width_y $halo

# PINS
# Each list is spread evenly over its span of the edge, and each pin is snapped
# to a track of its layer. Consecutive pins alternate between the given layers.
set track_grid {M3 {0.009 0.036} M4 {0.012 0.048} M5 {0.012 0.048}}
set pin_length $::env(PIN_LENGTH)

proc place_edge_pins {side names layers from to} {
    global track_grid pin_length die_width die_height
    set count [llength $names]
    set step [expr {($to - $from) / double($count)}]
    set index 0
    foreach name $names {
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $track_grid $layer] offset pitch
        set position [expr {$from + ($index + 0.5) * $step}]
        set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / 1000.0}]
        switch $side {
            south {set location [list $position 0]; set size [list $width $pin_length]}
            north {set location [list $position $die_height]; set size [list $width $pin_length]}
            west {set location [list 0 $position]; set size [list $pin_length $width]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
        incr index
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set core_left $margin
set core_right [expr {$margin + $core_width}]
set core_bottom $margin
set core_top [expr {$margin + $core_height}]

# North: request ports, then hold, per port from west to east.
set north {}
for {set port 0} {$port < 12} {incr port} {
    lappend north "req_valid\[$port\]"
    for {set bit 0} {$bit < 9} {incr bit} {
        lappend north "req_tag\[[expr {9 * $port + $bit}]\]"
    }
    lappend north "hold\[$port\]"
}
place_edge_pins north $north {M5} $core_left $core_right

# South: one slice per data bit, with the 12 operand bits above the 4 writeback
# bits. Tags and valids sit in the middle, nearest the scheduler on average.
set data_slices {}
for {set bit 0} {$bit < 64} {incr bit} {
    for {set port 0} {$port < 12} {incr port} {
        lappend data_slices "opnd_data\[[expr {64 * $port + $bit}]\]"
    }
    for {set port 0} {$port < 4} {incr port} {
        lappend data_slices "wb_data\[[expr {64 * $port + $bit}]\]"
    }
}
set tags {}
for {set port 0} {$port < 12} {incr port} {
    lappend tags "opnd_valid\[$port\]"
    for {set bit 0} {$bit < 9} {incr bit} {
        lappend tags "opnd_tag\[[expr {9 * $port + $bit}]\]"
    }
}
for {set port 0} {$port < 4} {incr port} {
    lappend tags "wb_valid\[$port\]"
    for {set bit 0} {$bit < 9} {incr bit} {
        lappend tags "wb_tag\[[expr {9 * $port + $bit}]\]"
    }
}
set half [expr {[llength $data_slices] / 2}]
set south [concat [lrange $data_slices 0 [expr {$half - 1}]] $tags [lrange $data_slices $half end]]
place_edge_pins south $south {M5 M3} $core_left $core_right

# West, from north to south: ring ports, clocks and resets near the middle, test ports.
set ring_pins [concat ring_in_valid [bus ring_in_data 40] ring_out_valid [bus ring_out_data 40] ring_clk ring_rst_n]
set clock_pins {clk rst_n}
set test_pins {test_mode scan_en}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend test_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set middle [expr {$core_bottom + $core_height / 2.0}]
place_edge_pins west [lreverse $ring_pins] {M4} [expr {$middle + 2.0}] $core_top
place_edge_pins west [lreverse $clock_pins] {M4} [expr {$middle - 1.0}] [expr {$middle + 1.0}]
place_edge_pins west [lreverse $test_pins] {M4} $core_bottom [expr {$middle - 2.0}]

set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced] > 0} {
    error "ports without a place: $unplaced"
}

# SCAN FLOPS
source $::env(FLOW_DIR)/scan_swap.tcl

# SAVE
write_db $results/floorplan.odb
write_def $results/floorplan.def
set utilization_now [expr {100.0 * ([rsz::design_area] * 1e12) / ($core_width * $core_height)}]
puts [format "floorplan: utilization %.1f%% after the scan swap" $utilization_now]
