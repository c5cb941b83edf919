package require json

# SIGN-OFF FIGURES PER PATTERN AND RAIL
# Arguments: the drop limit in percent, then pairs of pattern and report.json.
set limit_pct [lindex $argv 0]
set failed 0
foreach {pattern report} [lrange $argv 1 end] {
    if {![file isfile $report]} {
        error "no sign-off report $report for the $pattern pattern"
    }
    set handle [open $report]
    set checks [dict get [::json::json2dict [read $handle]] checks]
    close $handle
    foreach check {power ir} {
        if {![dict exists $checks $check status]} {
            error "$report has no $check check"
        }
        if {[dict get $checks $check status] ne "pass"} {
            set failed 1
        }
    }
    if {![dict exists $checks power figures power_mw value]} {
        error "$report gives no power figure"
    }
    set power_mw [dict get $checks power figures power_mw value]
    set rails 0
    foreach item [dict get $checks ir items] {
        set name [dict get $item name]
        set text [dict get $item text]
        if {![regexp {^drop/(\S+)$} $name -> rail]} {
            continue
        }
        if {![regexp {^([0-9.]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)} $text -> drop_pct limit drop_mv where]} {
            error "$report: cannot read the ir item $name: $text"
        }
        if {$limit > $limit_pct} {
            error "$report judges $rail against $limit%, over the limit of $limit_pct%"
        }
        puts [format "SIGNOFF SHIFT %-11s %s  power %6.1f mW  worst drop %5.2f mV  %5.3f%% (limit %s%%)  %s at %s" \
            $pattern $rail $power_mw $drop_mv $drop_pct $limit [dict get $item status] $where]
        incr rails
    }
    if {$rails != 2} {
        error "$report gives the drop of $rails rails, not of VDD and VSS"
    }
}
exit $failed
