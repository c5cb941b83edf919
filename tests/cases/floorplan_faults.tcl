set platform $::env(PLATFORM_DIR)
read_lef $::env(TECH_DIR)/asap7_tech_m7.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set cases $::env(CASES_DIR)
file mkdir $cases

proc first_macro {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {^[^0-9]*0[^0-9]+0} [$inst getName]]} {
            return $inst
        }
    }
    error "no macro of bank 0"
}

# MACRO ORIENTATION: bank 0 turned to face west
set macro [first_macro]
$macro setPlacementStatus PLACED
$macro setOrient R0
write_def $cases/macro_orientation.def
$macro setOrient MY
$macro setPlacementStatus FIRM

# PIN SIDES: one request pin moved to the south edge
set bterm [$block findBTerm "req_tag\[0\]"]
set bpin [lindex [$bterm getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer $x0 0 $x1 [expr {$y1 - $y0}]
write_def $cases/pin_side.def
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
odb::dbBox_create $bpin $layer $x0 $y0 $x1 $y1

# KEEP-OUTS: a cell pushed against a macro
lassign [list [[$macro getBBox] xMax] [[$macro getBBox] yMin]] macro_right macro_bottom
foreach inst [$block getInsts] {
    if {[string match "SDF*" [[$inst getMaster] getName]] && ![string match "spare_*" [$inst getName]]} {
        set moved $inst
        break
    }
}
set old_location [$moved getLocation]
$moved setLocation $macro_right [expr {$macro_bottom + 2700}]
write_def $cases/keep_out.def
$moved setLocation {*}$old_location

# SCAN: one chain cut by taking a flop's scan input off its net
set si [$moved findITerm SI]
set net [$si getNet]
$si disconnect
write_def $cases/scan_cut.def
$si connect $net

# SPARE TIES: one spare input taken off its tie and put on a flop's data net
set spare [$block findInst spare_0_0_NAND2xp5_0]
set input [$spare findITerm A]
set tie [$input getNet]
$input disconnect
$input connect [[$moved findITerm D] getNet]
write_def $cases/spare_tie.def
$input disconnect
$input connect $tie

# SPARE REACH: the spare scan flops of the western 60 um taken away
foreach inst [$block getInsts] {
    if {[string match "spare_*_SDFHx1_*" [$inst getName]] && [lindex [$inst getLocation] 0] < 60000} {
        odb::dbInst_destroy $inst
    }
}
write_def $cases/spare_reach.def

# SPARE FLAVOUR: one spare inverter swapped to LVT
set spare [$block findInst spare_0_0_INVx1_0]
set master [$spare getMaster]
$spare swapMaster [[ord::get_db] findMaster INVx1_ASAP7_75t_L]
write_def $cases/spare_flavour.def
$spare swapMaster $master

# SLVT SHARE: logic cells swapped to SLVT until a third of them are
set logic {}
set slvt 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $name -> base flavor] && ![regexp {^(TAPCELL|FILLER|DECAP)} $name]
        && ![string match "spare_*" [$inst getName]]} {
        if {$flavor eq "SL"} {
            incr slvt
        } else {
            lappend logic [list $inst $base]
        }
    }
}
set wanted [expr {([llength $logic] + $slvt) / 3 - $slvt}]
foreach entry [lrange $logic 0 [expr {$wanted - 1}]] {
    lassign $entry inst base
    set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
    if {$twin ne "NULL"} {
        $inst swapMaster $twin
    }
}
write_def $cases/slvt_excess.def
