set db [ord::get_db]
set block [ord::get_db_block]
set grid_um $::env(SPARE_GRID)
set units [$block getDbUnitsPerMicron]
set grid [expr {round($grid_um * $units)}]

# ISLAND PLACES
# The core is cut into squares of SPARE_GRID. Each square that holds registers after the
# first global placement gets one island, at the register nearest to their centroid, so
# that an island never lands on a macro or in its halo.
set core [$block getCoreArea]
set core_x [$core xMin]
set core_y [$core yMin]
set squares [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$master isSequential] || ![$inst isPlaced]} {
        continue
    }
    lassign [$inst getLocation] x y
    set x [expr {max($x, $core_x)}]
    set y [expr {max($y, $core_y)}]
    set key [list [expr {($x - $core_x) / $grid}] [expr {($y - $core_y) / $grid}]]
    dict lappend squares $key [list $x $y]
}

set islands {}
foreach key [lsort -dictionary [dict keys $squares]] {
    set points [dict get $squares $key]
    set sum_x 0
    set sum_y 0
    foreach point $points {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    set mean_x [expr {double($sum_x) / [llength $points]}]
    set mean_y [expr {double($sum_y) / [llength $points]}]
    set best ""
    set best_distance 1e30
    foreach point $points {
        set distance [expr {hypot([lindex $point 0] - $mean_x, [lindex $point 1] - $mean_y)}]
        if {$distance < $best_distance} {
            set best_distance $distance
            set best $point
        }
    }
    lappend islands [list {*}$key {*}$best]
}

# SPARE CELLS
# Every input is tied, the flops' clocks too, and every output is left open. The asynchronous
# set and reset pins are tied high so that a spare flop with reset stays idle. The gates are
# dont_touch so that repair never resizes, swaps or removes them. The flops are not, because
# a dont_touch flop stops the clock tree builder, and nothing else changes them.
set tie_low_master [$db findMaster $::env(SPARE_TIE_LOW)]
set tie_high_master [$db findMaster $::env(SPARE_TIE_HIGH)]
set high_pins $::env(SPARE_TIE_HIGH_PINS)
set spare_count 0
set spare_area 0.0
foreach island $islands {
    lassign $island column row x y
    set prefix "spare_${column}_${row}"

    set tie_low [odb::dbInst_create $block $tie_low_master "${prefix}_tie_low"]
    set tie_high [odb::dbInst_create $block $tie_high_master "${prefix}_tie_high"]
    set low_net [odb::dbNet_create $block "${prefix}_low"]
    set high_net [odb::dbNet_create $block "${prefix}_high"]
    [$tie_low findITerm L] connect $low_net
    [$tie_high findITerm H] connect $high_net
    set island_cells [list $tie_low $tie_high]

    foreach entry $::env(SPARE_CELLS) {
        lassign [split $entry :] master_name count
        set master [$db findMaster $master_name]
        if {$master eq "NULL"} {
            error "spare master $master_name is not in the libraries"
        }
        set short [lindex [split $master_name _] 0]
        for {set index 0} {$index < $count} {incr index} {
            set inst [odb::dbInst_create $block $master "${prefix}_${short}_${index}"]
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {[[$iterm getMTerm] getName] in $high_pins} {
                    $iterm connect $high_net
                } else {
                    $iterm connect $low_net
                }
            }
            lappend island_cells $inst
            incr spare_count
            set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($units * $units)}]
        }
    }

    # Stacked on the island's register and fixed through the timing-driven placement, so
    # that the placer keeps their area free around it; legalized later with the rest.
    foreach inst $island_cells {
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
    }
}
global_connect

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match "spare_*" $name] && ![[$inst getMaster] isSequential]} {
        set_dont_touch [get_cells $name]
    }
}
foreach net [$block getNets] {
    if {[string match "spare_*" [$net getName]]} {
        set_dont_touch [get_nets [$net getName]]
    }
}
puts [format "spares: %d islands on a %.1f um grid, %d spare cells, %.2f um2 without ties" \
    [llength $islands] $grid_um $spare_count $spare_area]
