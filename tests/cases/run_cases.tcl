# Each case must end with the given verdict and print the given message.
set failures 0
proc expect {name should_pass pattern command} {
    global failures
    set status [catch {exec -ignorestderr {*}$command 2>@1} output]
    set passed [expr {$status == 0}]
    set matched [regexp -- $pattern $output]
    if {$passed == $should_pass && $matched} {
        puts "ok   $name"
    } else {
        puts "BAD  $name (exit [expr {$passed ? 0 : 1}], pattern '$pattern' [expr {$matched ? "found" : "missing"}])"
        puts [join [lrange [split $output "\n"] end-8 end] "\n"]
        incr failures
    }
}

set cases $::env(CASES_DIR)
file mkdir $cases
set platform $::env(PLATFORM_DIR)
set lyt $platform/KLayout/asap7.lyt

# GDS LAYERS
exec python3 tests/cases/make_layer_gds.py $cases/layers_m7.gds
exec python3 tests/cases/make_layer_gds.py --with-v7 $cases/layers_v7.gds
expect "gds layers, M7 only" 1 {PASS gds layers} [list python3 scripts/check_gds_layers.py --lyt $lyt $cases/layers_m7.gds]
expect "gds layers, a V7 cut" 0 {FAIL gds layers: 1 shapes on V7} [list python3 scripts/check_gds_layers.py --lyt $lyt $cases/layers_v7.gds]
expect "gds layers, no file" 0 {FAIL gds layers: cannot read} [list python3 scripts/check_gds_layers.py --lyt $lyt $cases/missing.gds]

# TECHNOLOGY SET-UP
# A kit whose VIA67 names M8 must stop the script, because dropping it would
# change a layer that stays.
set kit $cases/kit
file delete -force $kit
foreach folder {lef openRoad KLayout} {
    file mkdir $kit/$folder
}
foreach path {openRoad/make_tracks.tcl setRC.tcl KLayout/asap7.lyt} {
    file copy $platform/$path $kit/$path
}
set channel [open $platform/lef/asap7_tech_1x_201209.lef r]
set text [read $channel]
close $channel
set count [regsub {(VIA VIA67 Default\n)} $text "\\1  LAYER M8 ;\n" text]
set channel [open $kit/lef/asap7_tech_1x_201209.lef w]
puts -nonewline $channel $text
close $channel
expect "tech set-up, kit as installed" 1 {12 blocks removed} [list tclsh flow/tech/make_tech.tcl $platform $cases/tech_good]
expect "tech set-up, a kept via on M8" 0 {unexpected set of removed blocks} [list tclsh flow/tech/make_tech.tcl $kit $cases/tech_bad]

# LANDING WINDOWS
# Windows wider than the bump pitch overlap, so the grid step must stop.
set window_cases $cases/windows
file mkdir $window_cases
file delete $window_cases/floorplan.odb
file link -symbolic $window_cases/floorplan.odb [file normalize $::env(FLOORPLAN_ODB)]
set channel [open $::env(FLOORPLAN_DEF)]
regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} [read $channel] -> die_width die_height
close $channel
set die_width [expr {$die_width / 1000.0}]
set die_height [expr {$die_height / 1000.0}]

# Four columns and two rows of 41 um windows inside the core, each overlapping its neighbours
set inside_x [expr {$die_width / 2.0 - 60}]
set inside_y [expr {$die_height - 79}]
expect "landing windows, wider than the pitch" 0 {landing window holds M7 of the other net} \
    [list env RESULTS_DIR=$window_cases BUMP_WINDOW=41 BUMP_OFFSET_X=$inside_x BUMP_OFFSET_Y=$inside_y \
        {*}$::env(PNR) -exit $::env(FLOW_DIR)/pdn.tcl]

# A window must lie inside the core, at every edge.
expect "landing windows, past the west edge" 0 {landing window reaches past the core at: VDD \(11.000, 20.000\)} \
    [list env RESULTS_DIR=$window_cases BUMP_OFFSET_X=11 BUMP_OFFSET_Y=20 {*}$::env(PNR) -exit $::env(FLOW_DIR)/pdn.tcl]
expect "landing windows, past the south edge" 0 {landing window reaches past the core at: VDD \(20.000, 11.000\)} \
    [list env RESULTS_DIR=$window_cases BUMP_OFFSET_X=20 BUMP_OFFSET_Y=11 {*}$::env(PNR) -exit $::env(FLOW_DIR)/pdn.tcl]
set east_x [expr {$die_width - 11 - 40 * int(($die_width - 11 - 12) / 40)}]
expect "landing windows, past the east edge" 0 {landing window reaches past the core at: V[DS]+ \([0-9.]+, 20.000\)} \
    [list env RESULTS_DIR=$window_cases BUMP_OFFSET_X=$east_x BUMP_OFFSET_Y=20 {*}$::env(PNR) -exit $::env(FLOW_DIR)/pdn.tcl]

# CLOCK LEAVES
# With the region buffers left out, the tree stage must stop on leaves that reach into a macro.
expect "clock leaves, regions off" 1 {PASS leaf check case} [list tclsh tests/cases/cts_leaves_across_macros.tcl \
    $::env(BUILD_DIR) PNR_CPUS=$::env(PNR_CPUS) NUM_THREADS=$::env(NUM_THREADS)]

# FLOORPLAN AND SCAN
set check [list openroad -exit -no_splash scripts/check_floorplan.tcl]
expect "floorplan, placed design" 1 {check_floorplan: all passed} $check
exec openroad -exit -no_splash tests/cases/floorplan_faults.tcl > $cases/faults.log 2>@1
set placed $::env(PLACED_DEF)
foreach {fault pattern} {
    macro_orientation {FAIL macro orientation}
    pin_side {FAIL pin sides}
    keep_out {FAIL macro keep-outs}
    scan_cut {FAIL scan stitched}
    spare_tie {FAIL spare cells}
    spare_reach {FAIL spare reach}
    spare_flavour {FAIL spare cells: 1 faults}
    slvt_excess {FAIL slvt share: 3[0-9].[0-9]% of}
} {
    set ::env(PLACED_DEF) $cases/$fault.def
    expect "floorplan, $fault" 0 $pattern $check
}
set ::env(PLACED_DEF) $placed
set ::env(FLOW_MK) $cases/flow_bad.mk
set channel [open $cases/flow_bad.mk w]
puts $channel "CORE_UTILIZATION ?= 0.55\nCORE_ASPECT ?= 1.6\nSCAN_CHAINS ?= 12"
close $channel
expect "floorplan, settings off target" 0 {FAIL setting CORE_UTILIZATION} $check

if {$failures > 0} {
    puts "run_cases: $failures cases gave the wrong verdict"
    exit 1
}
puts "run_cases: every case gave the expected verdict"
