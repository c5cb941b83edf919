# Copies a timing model with every value of one port's setup arc made slower.
if {[llength $argv] != 4} {
    puts stderr "usage: slow_arc.tcl MODEL.lib COPY.lib PORT PS"
    exit 2
}
lassign $argv source target port added

set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel

set output {}
set in_pin 0
set in_setup 0
set changed 0
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
        set in_pin [expr {$pin_name eq $port}]
        set in_setup 0
    } elseif {$in_pin && [regexp {timing_type\s*:\s*setup_rising} $line]} {
        set in_setup 1
    } elseif {$in_setup && [regexp {^\s*timing\(\)} $line]} {
        set in_setup 0
    }
    if {$in_setup && [regexp {^(\s*(?:values\()?)"([^"]+)"(.*)$} $line -> head numbers tail]} {
        set slower [lmap value [split $numbers ,] { format %.2f [expr {$value + $added}] }]
        set line "$head\"[join $slower ,]\"$tail"
        incr changed
    }
    lappend output $line
}
if {!$changed} {
    puts stderr "slow_arc: no setup arc of $port in $source"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "slow_arc: $changed rows of the setup arc of $port made $added ps slower in $target"
