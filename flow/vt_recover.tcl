# SLVT RECOVERY
# Repair swaps cells to SLVT wherever a path fails, and the specification allows at most 25% of
# the cells in SLVT. The cells with the most setup slack go back to LVT, whose cells have the same
# footprint and pins, a batch at a time, until the share is at most the target. A cell whose
# slack falls below half the margin after its batch is swapped back to SLVT.
proc slvt_share {} {
    set total 0
    set slvt {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavor] || [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            continue
        }
        incr total
        if {$flavor eq "SL"} {
            lappend slvt $inst
        }
    }
    return [list $total $slvt]
}

proc cell_slack {name} {
    set worst ""
    foreach pin [get_pins -of_objects [get_cells $name] -filter "direction == output"] {
        set slack [get_property $pin slack_max]
        if {$slack eq "" || $slack eq "INF"} {
            continue
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc recover_slvt {target margin {batch 400}} {
    set db [ord::get_db]
    set rounds 0
    while 1 {
        lassign [slvt_share] total slvt
        set allowed [expr {int(floor($target * $total))}]
        set excess [expr {[llength $slvt] - $allowed}]
        puts [format "slvt recovery: %d of %d cells in SLVT (%.2f%%), target %.1f%%" \
            [llength $slvt] $total [expr {100.0 * [llength $slvt] / $total}] [expr {100.0 * $target}]]
        if {$excess <= 0} {
            return
        }

        # candidates with the most slack first
        set candidates {}
        foreach inst $slvt {
            set name [$inst getName]
            set slack [cell_slack $name]
            if {$slack ne "" && $slack > $margin} {
                lappend candidates [list $slack $inst]
            }
        }
        if {![llength $candidates]} {
            puts "slvt recovery: no SLVT cell has more than $margin ps of slack left"
            return
        }
        set chosen [lrange [lsort -real -decreasing -index 0 $candidates] 0 [expr {min($excess, $batch) - 1}]]

        set swapped {}
        foreach entry $chosen {
            set inst [lindex $entry 1]
            set master [[$inst getMaster] getName]
            set lvt [$db findMaster [regsub {_SL$} $master {_L}]]
            if {$lvt eq "NULL"} {
                continue
            }
            $inst swapMaster $lvt
            lappend swapped [list $inst $master]
        }
        set restored 0
        foreach entry $swapped {
            lassign $entry inst master
            set slack [cell_slack [$inst getName]]
            if {$slack ne "" && $slack < $margin / 2.0} {
                $inst swapMaster [$db findMaster $master]
                incr restored
            }
        }
        puts "slvt recovery: [llength $swapped] cells to LVT, $restored of them back to SLVT"
        if {[llength $swapped] == $restored || [incr rounds] >= 50} {
            return
        }
    }
}
