source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(RESULTS_DIR)/floorplan.odb

set block [ord::get_db_block]
set results $::env(RESULTS_DIR)
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / 1000.0}]
set core_bottom [expr {[$core yMin] / 1000.0}]
set core_top [expr {[$core yMax] / 1000.0}]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / 1000.0}]
set die_height [expr {[$die yMax] / 1000.0}]

# BUMP SITES
# The array starts at (BUMP_OFFSET_X, BUMP_OFFSET_Y) from the die's lower-left corner, VDD where
# column plus row is even. Every site inside the die needs its whole landing window inside the
# core, so an offset that leaves a window hanging over the edge is refused here.
set core_right [expr {[$core xMax] / 1000.0}]
set window $::env(BUMP_WINDOW)
set sites {}
set outside {}
for {set column 0} {$::env(BUMP_OFFSET_X) + $column * $::env(BUMP_PITCH) < $die_width} {incr column} {
    for {set row 0} {$::env(BUMP_OFFSET_Y) + $row * $::env(BUMP_PITCH) < $die_height} {incr row} {
        set x [expr {$::env(BUMP_OFFSET_X) + $column * $::env(BUMP_PITCH)}]
        set y [expr {$::env(BUMP_OFFSET_Y) + $row * $::env(BUMP_PITCH)}]
        set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
        set window_box [list [expr {$x - $window / 2.0}] [expr {$y - $window / 2.0}] \
            [expr {$x + $window / 2.0}] [expr {$y + $window / 2.0}]]
        lassign $window_box x_min y_min x_max y_max
        if {$x_min < $core_left || $y_min < $core_bottom || $x_max > $core_right || $y_max > $core_top} {
            lappend outside [format "%s (%.3f, %.3f)" $net_name $x $y]
        }
        lappend sites [list $net_name $x $y {*}$window_box]
    }
}
if {[llength $outside] > 0} {
    error "landing window reaches past the core at: [join $outside {, }]"
}
puts [format "bump sites: %d, offset (%.3f, %.3f) um" [llength $sites] $::env(BUMP_OFFSET_X) $::env(BUMP_OFFSET_Y)]

# CORE GRID
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -starts_with POWER -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 pairs every five rows. The via stacks from the rails up to M5 set most of
# the local drop, but each stack also takes M3 and M4 tracks, so the pitch trades
# drop against global-route overflow.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

# M6 pairs sit on a 1.6 um lattice, at every third point (11% of the layer per
# net). Denser rows at the bump rows took the M6 tracks over the macros, where M6 is
# the only horizontal layer, and the detailed router stopped short of closing.
set strap_width 0.544
set strap_spacing 0.096
set bump_pitch $::env(BUMP_PITCH)
set bump_offset $::env(BUMP_OFFSET_X)
set m6_lattice 1.6
set m6_offset 1.0
# Over the macro band the pairs may sit closer, at every M6_BAND_EVERY-th point, since the
# macros' current crosses the band sideways on M6 to the bundles of its rail.
set band_bottom $core_top
set band_top $core_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set box [$inst getBBox]
        set band_bottom [expr {min($band_bottom, [$box yMin] / 1000.0)}]
        set band_top [expr {max($band_top, [$box yMax] / 1000.0)}]
    }
}
for {set step 0} {$m6_offset + $step * $m6_lattice + 2 * $strap_width + $strap_spacing < $core_top - $core_bottom} {incr step} {
    set y [expr {$core_bottom + $m6_offset + $step * $m6_lattice}]
    set every [expr {$y >= $band_bottom && $y <= $band_top ? $::env(M6_BAND_EVERY) : 3}]
    if {$step % $every == 0} {
        add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
            -pitch $m6_lattice -number_of_straps 1 -offset [expr {$y - $core_bottom}]
    }
}

# M7 bundles of interleaved pairs centred on every bump column, and a smaller
# bundle midway between columns. The bundle is symmetric about the site, so
# that both nets have the same number of straps under a bump.
set m7_pairs $::env(M7_PAIRS)
set midway_pairs 4
# Straps from separate calls closer than 0.16 um are dropped without a message.
set m7_spacing 0.16
set pair_pitch [expr {2 * ($strap_width + $m7_spacing)}]
set group_left [expr {$bump_offset - ($m7_pairs - 0.5) * $pair_pitch / 2.0}]
set midway_left [expr {$bump_offset + $bump_pitch / 2.0 - $midway_pairs * $pair_pitch / 2.0 + $m7_spacing / 2.0}]
# A centred array leaves more than half a pitch west of its first column: a midway bundle
# goes there too, clear of the edge bundle.
set edge_pairs 2
set edge_width [expr {$edge_pairs * $pair_pitch - $m7_spacing}]
while {$midway_left - $bump_pitch > $core_left + 0.6 + $edge_width + $m7_spacing} {
    set midway_left [expr {$midway_left - $bump_pitch}]
}
foreach net {VDD VSS} shift [list 0 [expr {$strap_width + $m7_spacing}]] {
    for {set pair 0} {$pair < $m7_pairs} {incr pair} {
        add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $bump_pitch -nets $net \
            -offset [expr {$group_left + $pair * $pair_pitch + $shift - $core_left}]
    }
    for {set pair 0} {$pair < $midway_pairs} {incr pair} {
        add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $bump_pitch -nets $net \
            -offset [expr {$midway_left + $pair * $pair_pitch + $shift - $core_left}]
    }
}

# Edge bundles of 2 pairs carry both rails past the outer windows, beyond which no midway
# bundle lies.
foreach edge_left [list [expr {$core_left + 0.6}] [expr {$core_right - 0.6 - $edge_width}]] {
    foreach net {VDD VSS} shift [list 0 [expr {$strap_width + $m7_spacing}]] {
        for {set pair 0} {$pair < $edge_pairs} {incr pair} {
            add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch $bump_pitch -nets $net \
                -number_of_straps 1 -offset [expr {$edge_left + $pair * $pair_pitch + $shift - $core_left}]
        }
    }
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 array puts cuts 34 nm apart, and the deck wants 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# MACRO GRID
# M5 straps over each macro reach down to its M4 supply stripes.
define_pdn_grid -macro -name macros -cells fakeregfile_64x64 -voltage_domains CORE \
    -halo {0.5 0.5 0.5 0.5} -grid_over_boundary
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 1.2 -offset 0.4
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# LANDING WINDOWS
# No via above M7 is left to join the straps of a bundle, so each bump lands on a window in
# which every M7 strap is the site's net. The other net's straps stop short of the window and
# their current passes under it on M6. Sites follow the bump array from the die's lower-left
# corner, VDD where column plus row is even.
set dbu [$block getDbUnitsPerMicron]
set m7 [[$block getTech] findLayer M7]
set window_gap 0.4

proc to_dbu {value} {
    return [expr {round($value * $::dbu)}]
}

proc net_swire {net_name} {
    return [lindex [[[ord::get_db_block] findNet $net_name] getSWires] 0]
}

proc m6_m7_vias {swire} {
    set vias {}
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" && [string match "via6_7_*" [[$box getBlockVia] getName]]} {
            lappend vias $box
        }
    }
    return $vias
}

proc m7_straps {swire} {
    set straps {}
    foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
            lappend straps $box
        }
    }
    return $straps
}

# M6 straps of each net as {centre height left right}, in dbu; the windows leave M6 alone.
set m6_straps [dict create]
foreach net_name {VDD VSS} {
    set straps {}
    foreach box [[net_swire $net_name] getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M6"} {
            lappend straps [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {[$box yMax] - [$box yMin]}] \
                [$box xMin] [$box xMax]]
        }
    }
    dict set m6_straps $net_name $straps
}

# Centres of the net's M6 straps that fully cover x1..x2
proc m6_crossings {net_name x1 x2} {
    set centres {}
    foreach strap [dict get $::m6_straps $net_name] {
        lassign $strap centre height left right
        if {$left <= $x1 && $right >= $x2} {
            lappend centres [list $centre $height]
        }
    }
    return $centres
}

set via_def [dict create]
foreach net_name {VDD VSS} {
    dict set via_def $net_name [[lindex [m6_m7_vias [net_swire $net_name]] 0] getBlockVia]
}

foreach site $sites {
    lassign $site own_net x y x_min y_min x_max y_max
    set other_net [expr {$own_net eq "VDD" ? "VSS" : "VDD"}]
    set own_swire [net_swire $own_net]
    set other_swire [net_swire $other_net]
    set wx1 [to_dbu $x_min]
    set wy1 [to_dbu $y_min]
    set wx2 [to_dbu $x_max]
    set wy2 [to_dbu $y_max]
    set gap [to_dbu $window_gap]

    # Cut the other net's straps
    set cut_columns {}
    foreach box [m7_straps $other_swire] {
        set x1 [$box xMin]
        set x2 [$box xMax]
        set y1 [$box yMin]
        set y2 [$box yMax]
        if {$x2 <= $wx1 || $x1 >= $wx2 || $y2 <= $wy1 || $y1 >= $wy2} {
            continue
        }
        lappend cut_columns [list $x1 $x2]
        odb::dbSBox_destroy $box
        foreach {piece_bottom piece_top} [list $y1 [expr {$wy1 - $gap}] [expr {$wy2 + $gap}] $y2] {
            # A piece that no M6 strap of its net crosses would float, so it is left out.
            set joined 0
            foreach crossing [m6_crossings $other_net $x1 $x2] {
                lassign $crossing centre height
                if {$centre - $height / 2 >= $piece_bottom && $centre + $height / 2 <= $piece_top} {
                    set joined 1
                }
            }
            if {$joined} {
                odb::dbSBox_create $other_swire $m7 $x1 $piece_bottom $x2 $piece_top STRIPE 2 [expr {$x2 - $x1}]
            }
        }
    }
    foreach via [m6_m7_vias $other_swire] {
        set via_x [expr {([$via xMin] + [$via xMax]) / 2}]
        set via_y [expr {([$via yMin] + [$via yMax]) / 2}]
        if {$via_y <= $wy1 - $gap || $via_y >= $wy2 + $gap} {
            continue
        }
        foreach column $cut_columns {
            lassign $column x1 x2
            if {$via_x > $x1 && $via_x < $x2} {
                odb::dbSBox_destroy $via
                break
            }
        }
    }

    # Fill the cut columns with the site's net
    foreach column $cut_columns {
        lassign $column x1 x2
        odb::dbSBox_create $own_swire $m7 $x1 $wy1 $x2 $wy2 STRIPE 2 [expr {$x2 - $x1}]
        foreach crossing [m6_crossings $own_net $x1 $x2] {
            lassign $crossing centre height
            if {$centre - $height / 2 >= $wy1 && $centre + $height / 2 <= $wy2} {
                odb::dbSBox_create $own_swire [dict get $via_def $own_net] [expr {($x1 + $x2) / 2}] $centre STRIPE
            }
        }
    }
}

# A window must hold no M7 shape of the other net.
set crossed_windows {}
foreach site $sites {
    lassign $site own_net x y x_min y_min x_max y_max
    set other_net [expr {$own_net eq "VDD" ? "VSS" : "VDD"}]
    foreach box [[net_swire $other_net] getWires] {
        if {[$box isVia]} {
            set on_m7 [expr {[$box getBlockVia] ne "NULL" && [string match "via6_7_*" [[$box getBlockVia] getName]]}]
        } else {
            set on_m7 [expr {[[$box getTechLayer] getName] eq "M7"}]
        }
        if {$on_m7 && [$box xMax] > [to_dbu $x_min] && [$box xMin] < [to_dbu $x_max]
            && [$box yMax] > [to_dbu $y_min] && [$box yMin] < [to_dbu $y_max]} {
            lappend crossed_windows "$own_net ($x, $y)"
            break
        }
    }
}
if {[llength $crossed_windows] > 0} {
    error "landing window holds M7 of the other net at: $crossed_windows"
}

# SUPPLY PINS
# pdngen drew the pins over whole straps before the windows were cut, so they are drawn again
# on the window straps only, where the bumps land.
foreach net_name {VDD VSS} {
    set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
}
foreach site $sites {
    lassign $site net_name x y x_min y_min x_max y_max
    set bterm [lindex [[$block findNet $net_name] getBTerms] 0]
    foreach box [m7_straps [net_swire $net_name]] {
        if {[$box xMin] < [to_dbu $x_min] || [$box xMax] > [to_dbu $x_max]
            || [$box yMin] > [to_dbu $y_min] || [$box yMax] < [to_dbu $y_max]} {
            continue
        }
        set bpin [odb::dbBPin_create $bterm]
        $bpin setPlacementStatus FIRM
        odb::dbBox_create $bpin $m7 [$box xMin] [to_dbu $y_min] [$box xMax] [to_dbu $y_max]
    }
}

set windows_file [open $results/windows.csv w]
puts $windows_file "net,site_x,site_y,x_min,y_min,x_max,y_max"
foreach site $sites {
    puts $windows_file [format "%s,%.3f,%.3f,%.3f,%.3f,%.3f,%.3f" {*}$site]
}
close $windows_file

# BUMPS
# A bump feeds every strap of its window at each crossing with an M6 strap of its net, since
# its landing joins all of them. Every feed point then sits on a V6 stack.
set feeds [dict create]
set bump_file [open $results/bumps.csv w]
puts $bump_file "net,site_x,site_y,feed_x,feed_y"
set source_files [dict create VDD [open $results/VDD.vsrc w] VSS [open $results/VSS.vsrc w]]
set thin_sites {}
foreach site $sites {
    lassign $site net_name x y x_min y_min x_max y_max
    set swire [net_swire $net_name]
    set points {}
    foreach box [m7_straps $swire] {
        if {[$box xMin] < [to_dbu $x_min] || [$box xMax] > [to_dbu $x_max]
            || [$box yMin] > [to_dbu $y_min] || [$box yMax] < [to_dbu $y_max]} {
            continue
        }
        foreach crossing [m6_crossings $net_name [$box xMin] [$box xMax]] {
            lassign $crossing centre height
            if {$centre - $height / 2 >= [to_dbu $y_min] && $centre + $height / 2 <= [to_dbu $y_max]} {
                lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$centre / double($dbu)}]]
            }
        }
    }
    if {[llength $points] < 16} {
        lappend thin_sites "$net_name ($x, $y): [llength $points] points"
    }
    set voltage [expr {$net_name eq "VDD" ? 0.7 : 0.0}]
    foreach point [lsort -real -index 1 [lsort -real -index 0 $points]] {
        lassign $point feed_x feed_y
        puts $bump_file [format "%s,%.3f,%.3f,%.3f,%.3f" $net_name $x $y $feed_x $feed_y]
        dict lappend feeds $net_name [format {["M7", %.3f, %.3f]} $feed_x $feed_y]
        puts [dict get $source_files $net_name] [format "%.3f, %.3f, 0.5, %.2f" $feed_x $feed_y $voltage]
    }
}
close $bump_file
dict for {net_name channel} $source_files {
    close $channel
}
if {[llength $thin_sites] > 0} {
    error "landing windows with fewer than 16 feed points: $thin_sites"
}

# The same feed points as sign-off power sources.
set sources_file [open $results/power_sources.toml w]
puts $sources_file "# Bump feed points, generated by flow/pdn.tcl\n\n\[power\]"
dict for {net_name points} $feeds {
    puts $sources_file "sources.$net_name = \[\n    [join $points ",\n    "],\n\]"
}
close $sources_file

# SAVE
write_db $results/pdn.odb
write_def $results/pdn.def
