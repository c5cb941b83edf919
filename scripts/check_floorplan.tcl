set target_utilization 0.48
set target_aspect 1.6
set target_chains 12
set chain_balance 1.10
set spare_reach 30.0
set min_channel 10.0
set top_layer M7
set removed_layers {V7 M8 V8 M9 V9 Pad}

set failures 0
proc result {ok name detail} {
    global failures
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        incr failures
    }
}

proc finish {} {
    global failures
    if {$failures > 0} {
        puts "check_floorplan: $failures failed"
        exit 1
    }
    puts "check_floorplan: all passed"
    exit 0
}

foreach name {PLATFORM_DIR TECH_DIR FLOORPLAN_DEF PLACED_DEF FLOW_MK} {
    if {![info exists ::env($name)]} {
        result 0 setup "$name is not set"
        finish
    }
}
foreach path [list $::env(FLOORPLAN_DEF) $::env(PLACED_DEF) $::env(FLOW_MK) $::env(TECH_DIR)/asap7_tech_m7.lef] {
    if {![file readable $path]} {
        result 0 setup "cannot read $path"
        finish
    }
}

proc read_libraries {db} {
    set platform $::env(PLATFORM_DIR)
    odb::read_lef $db $::env(TECH_DIR)/asap7_tech_m7.lef
    foreach flavor {R L SL} {
        odb::read_lef $db $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    odb::read_lef $db $platform/lef/fakeregfile_64x64.lef
}

proc area_um2 {inst} {
    set master [$inst getMaster]
    expr {[$master getWidth] * [$master getHeight] / 1e6}
}

proc box_um {box} {
    list [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}] \
        [expr {[$box xMax] / 1000.0}] [expr {[$box yMax] / 1000.0}]
}

# FLOW SETTINGS
set channel [open $::env(FLOW_MK) r]
set flow_text [read $channel]
close $channel
set settings [dict create]
foreach line [split $flow_text "\n"] {
    if {[regexp {^\s*([A-Z_0-9]+)\s*\?=\s*(\S+)\s*$} $line -> key value]} {
        dict set settings $key $value
    }
}
foreach {key expected} [list CORE_UTILIZATION $target_utilization CORE_ASPECT $target_aspect SCAN_CHAINS $target_chains] {
    set ok [expr {[dict exists $settings $key] && [string is double [dict get $settings $key]]
                  && abs([dict get $settings $key] - $expected) < 1e-9}]
    result $ok "setting $key" "[expr {[dict exists $settings $key] ? [dict get $settings $key] : {missing}}], target $expected"
}
set layer_words {}
foreach script [glob -nocomplain [file join [file dirname $::env(FLOW_MK)] *.tcl]] {
    set channel [open $script r]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*#} $line]} {
            continue
        }
        foreach word [regexp -all -inline {\m(?:M8|M9|V7|V8|V9)\M} $line] {
            lappend layer_words "[file tail $script]: $word"
        }
    }
    close $channel
}
result [expr {[llength $layer_words] == 0}] "flow layers" \
    [expr {[llength $layer_words] ? "names a layer above $top_layer: [lrange $layer_words 0 4]" : "no script names a layer above $top_layer"}]

# FLOORPLAN: CORE SIZE
set floorplan_db [odb::dbDatabase_create]
read_libraries $floorplan_db
set block [[odb::read_def [$floorplan_db getTech] $::env(FLOORPLAN_DEF)] getBlock]
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set netlist_area 0.0
foreach inst [$block getInsts] {
    if {![string match "TAPCELL*" [[$inst getMaster] getName]]} {
        set netlist_area [expr {$netlist_area + [area_um2 $inst]}]
    }
}
set start [expr {$netlist_area / $core_area}]
result [expr {abs($start - $target_utilization) <= 0.005}] "start utilization" \
    [format "%.2f%% of a %.1f um2 core after scan swap, target %.0f%%" [expr {100 * $start}] $core_area [expr {100 * $target_utilization}]]
odb::dbDatabase_destroy $floorplan_db

# PLACED DESIGN
set db [odb::dbDatabase_create]
read_libraries $db
set tech [$db getTech]
set block [[odb::read_def $tech $::env(PLACED_DEF)] getBlock]
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
lassign [box_um [$block getCoreArea]] core_left core_bottom core_right core_top

# ROUTING LAYERS
set above {}
foreach layer [$tech getLayers] {
    if {[$layer getName] in $removed_layers} {
        lappend above [$layer getName]
    }
}
set top_routing ""
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
        set top_routing [$layer getName]
    }
}
result [expr {[llength $above] == 0 && $top_routing eq $top_layer}] "technology layers" \
    "top routing layer $top_routing[expr {[llength $above] ? ", and also $above" : ""}]"

# OUTLINE
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
result [expr {abs($aspect - $target_aspect) <= 0.02}] "outline" \
    [format "die %.2f x %.2f um, aspect %.3f, target %.1f" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}] $aspect $target_aspect]

set placed_area 0.0
foreach inst [$block getInsts] {
    set placed_area [expr {$placed_area + [area_um2 $inst]}]
}
puts [format "INFO placed utilization %.1f%% (cells, taps and macros over the core)" \
    [expr {100 * $placed_area / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# MACROS
set halo $::env(MACRO_HALO)
set macros [dict create]
set pattern {[^0-9]*([0-9]+)[^0-9]+([0-9]+)}
if {[info exists ::env(MACRO_NAME_PATTERN)]} {
    set pattern $::env(MACRO_NAME_PATTERN)
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    if {![regexp $pattern [$inst getName] -> bank copy]} {
        result 0 "macro names" "[$inst getName] does not match $pattern"
        continue
    }
    dict set macros "$bank.$copy" $inst
}
result [expr {[dict size $macros] == 16}] "macro count" "[dict size $macros] macros, 16 expected"
set wrong_orientation {}
set wrong_order {}
set narrow {}
set outside {}
for {set bank 0} {$bank < 8} {incr bank} {
    foreach copy {0 1} {
        if {![dict exists $macros "$bank.$copy"]} {
            continue
        }
        set inst [dict get $macros "$bank.$copy"]
        set expected [expr {$bank % 2 == 0 ? "MY" : "R0"}]
        if {[$inst getOrient] ne $expected} {
            lappend wrong_orientation "bank $bank copy $copy [$inst getOrient]"
        }
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        if {$x0 < $core_left || $x1 > $core_right || $y0 < $core_bottom || $y1 > $core_top
            || [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend outside "bank $bank copy $copy"
        }
        if {$bank > 0 && [dict exists $macros "[expr {$bank - 1}].$copy"]} {
            lassign [box_um [[dict get $macros "[expr {$bank - 1}].$copy"] getBBox]] px0 py0 px1 py1
            if {$px1 > $x0} {
                lappend wrong_order "bank $bank copy $copy"
            }
            if {$bank % 2 == 1 && $x0 - $px1 < $min_channel} {
                lappend narrow [format "quad %d %.1f um" [expr {$bank / 2}] [expr {$x0 - $px1}]]
            }
        }
    }
}
result [expr {[llength $wrong_orientation] == 0}] "macro orientation" \
    [expr {[llength $wrong_orientation] ? $wrong_orientation : "even banks MY (pins east), odd banks R0 (pins west)"}]
result [expr {[llength $wrong_order] == 0}] "macro order" \
    [expr {[llength $wrong_order] ? "out of order: $wrong_order" : "banks 0 to 7 from west to east"}]
result [expr {[llength $narrow] == 0}] "macro channels" \
    [expr {[llength $narrow] ? "under $min_channel um: $narrow" : "every quad channel at least $min_channel um"}]
result [expr {[llength $outside] == 0}] "macro placement" \
    [expr {[llength $outside] ? "outside the core or not fixed: $outside" : "inside the core and fixed"}]

# KEEP-OUTS
set intruders {}
set tap_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq "fakeregfile_64x64"} {
        continue
    }
    if {[string match "TAPCELL*" [$master getName]]} {
        incr tap_count
    }
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    dict for {key macro} $macros {
        lassign [box_um [$macro getBBox]] mx0 my0 mx1 my1
        if {$x1 > $mx0 - $halo + 1e-3 && $x0 < $mx1 + $halo - 1e-3 && $y1 > $my0 - $halo + 1e-3 && $y0 < $my1 + $halo - 1e-3} {
            lappend intruders "[$inst getName] near bank $key"
        }
    }
}
result [expr {[llength $intruders] == 0}] "macro keep-outs" \
    [expr {[llength $intruders] ? "[llength $intruders] cells inside a $halo um halo, first [lrange $intruders 0 2]" : "no cell within $halo um of a macro"}]
result [expr {$tap_count > 0}] "tap cells" "$tap_count placed"

# THRESHOLD VOLTAGE MIX
# Taps, fillers and decaps carry a Vt layer but no logic, so they are not counted.
proc check_slvt {block label} {
    set cells 0
    set slvt 0
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
            continue
        }
        incr cells
        if {$flavor eq "SL"} {
            incr slvt
        }
    }
    set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
    result [expr {$cells > 0 && $share <= 25.0}] "slvt share$label" [format "%.1f%% of %d cells, limit 25%%" $share $cells]
}

check_slvt $block ""

# PINS
proc port_side {bterm} {
    global die_left die_bottom die_right die_top
    set box [$bterm getBBox]
    lassign [box_um $box] x0 y0 x1 y1
    if {$y0 <= $die_bottom + 1e-3} { return south }
    if {$y1 >= $die_top - 1e-3} { return north }
    if {$x0 <= $die_left + 1e-3} { return west }
    if {$x1 >= $die_right - 1e-3} { return east }
    return inside
}
set expected_side {
    req_* north hold* north
    opnd_* south wb_* south
    ring_* west clk west rst_n west scan_* west test_mode west
}
set misplaced {}
set high_pins {}
set data_order {}
set request_order {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set side ""
    foreach {pattern edge} $expected_side {
        if {[string match $pattern $name]} {
            set side $edge
            break
        }
    }
    set actual [port_side $bterm]
    if {$side eq "" || $actual ne $side} {
        lappend misplaced "$name on $actual"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} {
                lappend high_pins $name
            }
        }
    }
    lassign [box_um [$bterm getBBox]] x0
    if {[regexp {^(opnd|wb)_data\[([0-9]+)\]$} $name -> kind bit]} {
        lappend data_order [list $x0 [expr {$bit % 64}] $name]
    }
    if {[regexp {^req_tag\[([0-9]+)\]$} $name -> bit]} {
        lappend request_order [list $x0 [expr {$bit / 9}] $name]
    }
}
result [expr {[llength $misplaced] == 0}] "pin sides" \
    [expr {[llength $misplaced] ? "[llength $misplaced] wrong, first [lrange $misplaced 0 4]" : "north requests and holds, south operands and writebacks, west ring, clocks, resets and test"}]
result [expr {[llength $high_pins] == 0}] "pin layers" \
    [expr {[llength $high_pins] ? "above $top_layer: [lrange $high_pins 0 4]" : "all on $top_layer or below"}]
proc ordered {entries} {
    set previous -1
    foreach entry [lsort -real -index 0 $entries] {
        if {[lindex $entry 1] < $previous} {
            return [lindex $entry 2]
        }
        set previous [lindex $entry 1]
    }
    return ""
}
set bad_data [ordered $data_order]
result [expr {[llength $data_order] == 1024 && $bad_data eq ""}] "south slices" \
    [expr {$bad_data ne "" ? "$bad_data breaks the bit order" : "[llength $data_order] data pins in bit slices from west to east"}]
set bad_request [ordered $request_order]
result [expr {[llength $request_order] == 108 && $bad_request eq ""}] "north ports" \
    [expr {$bad_request ne "" ? "$bad_request breaks the port order" : "request ports 0 to 11 from west to east"}]

# SCAN CHAINS
# Scan flops are found by cell name, so the check needs no Liberty.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
            return $iterm
        }
    }
    return ""
}
proc is_buffer {master_name} {
    regexp {^(BUF|INV|HB|CKINV)} $master_name
}
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set next [$cell findITerm CLK]
        if {$next eq "NULL"} {
            set next [$cell findITerm A]
        }
        if {$next eq "NULL"} {
            return ""
        }
        set net [$next getNet]
    }
    return ""
}
# The flop that feeds a pin through buffers only, or "".
proc feeding_flop {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set cell [$driver getInst]
        set master_name [[$cell getMaster] getName]
        if {[regexp {^(SDF|DFF|DLL|DHL)} $master_name]} {
            return $cell
        }
        if {![is_buffer $master_name]} {
            return ""
        }
        set net [[$cell findITerm A] getNet]
    }
    return ""
}

set scan_flops 0
set unstitched {}
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
        incr scan_flops
        set si [$inst findITerm SI]
        if {[$si getNet] eq "NULL"} {
            lappend unstitched [$inst getName]
        }
    }
}
result [expr {[llength $unstitched] == 0 && $scan_flops > 0}] "scan stitched" \
    "$scan_flops scan flops, [llength $unstitched] with no scan input"

set lengths {}
set chain_faults {}
set on_chains 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set out [$block findBTerm "scan_out\[$chain\]"]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        lappend chain_faults "chain $chain: no scan_out\[$chain\] net"
        continue
    }
    # Walk back from the output to the input, one element at a time.
    set net [$out getNet]
    set elements {}
    set reached ""
    set steps 0
    while {$steps < 100000} {
        incr steps
        set ports [$net getBTerms]
        set input_port ""
        foreach bterm $ports {
            if {[string match "scan_in*" [$bterm getName]]} {
                set input_port [$bterm getName]
            }
        }
        if {$input_port ne ""} {
            set reached $input_port
            break
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            break
        }
        set cell [$driver getInst]
        set master_name [[$cell getMaster] getName]
        if {[string match "SDF*" $master_name]} {
            lappend elements [list flop $cell]
            set net [[$cell findITerm SI] getNet]
        } elseif {[string match "DLL*" $master_name]} {
            lappend elements [list latch $cell]
            set net [[$cell findITerm D] getNet]
        } elseif {[is_buffer $master_name]} {
            set net [[$cell findITerm A] getNet]
        } else {
            lappend chain_faults "chain $chain: passes through [$cell getName] ($master_name)"
            break
        }
        if {$net eq "NULL"} {
            break
        }
    }
    if {$reached ne "scan_in\[$chain\]"} {
        lappend chain_faults "chain $chain: from scan_out\[$chain\] reaches '$reached', not scan_in\[$chain\]"
        continue
    }
    set elements [lreverse $elements]
    set flops [lmap element $elements {expr {[lindex $element 0] eq "flop" ? [lindex $element 1] : [continue]}}]
    lappend lengths [llength $flops]
    incr on_chains [llength $flops]

    # Clock changes need a lockup latch clocked by the launching side.
    set previous_clock ""
    set latch_clock ""
    set previous_flop ""
    foreach element $elements {
        lassign $element kind cell
        set clock [clock_port $cell]
        if {$kind eq "latch"} {
            set latch_clock $clock
            continue
        }
        if {$previous_clock ne "" && $clock ne $previous_clock && $latch_clock ne $previous_clock} {
            lappend chain_faults "chain $chain: $previous_clock to $clock at [$cell getName] without a lockup latch"
        }
        set source [feeding_flop [$cell findITerm D]]
        if {$source ne "" && [$source findITerm CLK] ne "NULL" && [clock_port $source] ne $clock} {
            if {$cell eq [lindex $flops end]} {
                lappend chain_faults "chain $chain: ends on synchronizer first stage [$cell getName]"
            }
            if {$previous_clock ne "" && $previous_clock ne $clock} {
                lappend chain_faults "chain $chain: synchronizer first stage [$cell getName] follows a $previous_clock flop"
            }
        }
        set previous_clock $clock
        set latch_clock ""
    }
}
result [expr {[llength $chain_faults] == 0}] "scan chain structure" \
    [expr {[llength $chain_faults] ? "[llength $chain_faults] faults: [lrange $chain_faults 0 3]" : "$target_chains chains from scan_in to scan_out, lockups at clock changes"}]
result [expr {$on_chains == $scan_flops}] "scan coverage" "$on_chains of $scan_flops scan flops on chains"
if {[llength $lengths] == $target_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest [tcl::mathfunc::max {*}$lengths]
    result [expr {$shortest > 0 && $longest <= $chain_balance * $shortest}] "scan balance" \
        "lengths $shortest to $longest, limit [expr {$chain_balance}] x shortest"
} else {
    result 0 "scan balance" "[llength $lengths] of $target_chains chains traced"
}

# SPARE CELLS
# Every spare input is on a tie net of the spare islands, every output is open, every spare
# is RVT, and every register has a spare of each kind within spare_reach. The routed design
# is held to the same when FINAL_DEF is given.
proc center_um {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]
}

proc check_spares {block label} {
    global spare_reach
    set spare_faults {}
    set spare_places [dict create]
    set registers {}
    set spare_count 0
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![string match "spare_*" [$inst getName]]} {
            if {[regexp {^(SDF|DFF|DLL|DHL)} $master_name]} {
                lappend registers [center_um $inst]
            }
            continue
        }
        incr spare_count
        if {![string match "*_R" $master_name]} {
            lappend spare_faults "[$inst getName] is $master_name, not RVT"
        }
        if {[string match "TIE*" $master_name]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                set driver [expr {$net eq "NULL" ? "" : [driver_of $net]}]
                if {$driver eq "" || ![string match "spare_*" [[$driver getInst] getName]]
                    || ![string match "TIE*" [[[$driver getInst] getMaster] getName]]} {
                    lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] is not on a spare tie"
                }
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend spare_faults "[$inst getName]/[[$iterm getMTerm] getName] is connected"
            }
        }
        dict lappend spare_places [lindex [split $master_name _] 0] [center_um $inst]
    }
    result [expr {[dict size $spare_places] > 0 && [llength $spare_faults] == 0}] "spare cells$label" \
        [expr {[llength $spare_faults] ? "[llength $spare_faults] faults: [lrange $spare_faults 0 3]" : "$spare_count cells of [dict size $spare_places] kinds and ties, inputs tied, outputs open, all RVT"}]

    set reach_faults {}
    set farthest 0.0
    dict for {kind places} $spare_places {
        foreach register $registers {
            lassign $register x y
            set nearest 1e9
            foreach place $places {
                set distance [expr {hypot([lindex $place 0] - $x, [lindex $place 1] - $y)}]
                if {$distance < $nearest} {
                    set nearest $distance
                }
            }
            set farthest [expr {max($farthest, $nearest)}]
            if {$nearest > $spare_reach} {
                lappend reach_faults [format "%s at %.1f um from (%.1f, %.1f)" $kind $nearest $x $y]
            }
        }
    }
    result [expr {[dict size $spare_places] > 0 && [llength $reach_faults] == 0}] "spare reach$label" \
        [expr {[llength $reach_faults] ? "[llength $reach_faults] misses over $spare_reach um: [lrange $reach_faults 0 2]" : [format "every register within %.1f um of each kind, limit %.0f um" $farthest $spare_reach]}]
}

check_spares $block ""
if {[info exists ::env(FINAL_DEF)] && $::env(FINAL_DEF) ne ""} {
    if {![file readable $::env(FINAL_DEF)]} {
        result 0 "spare cells, routed" "cannot read $::env(FINAL_DEF)"
        result 0 "slvt share, routed" "cannot read $::env(FINAL_DEF)"
    } else {
        set final_db [odb::dbDatabase_create]
        read_libraries $final_db
        set final_block [[odb::read_def [$final_db getTech] $::env(FINAL_DEF)] getBlock]
        check_spares $final_block ", routed"
        check_slvt $final_block ", routed"
    }
}

finish
