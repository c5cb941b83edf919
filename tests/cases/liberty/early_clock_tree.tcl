# Copies a timing model with the clock tree arcs of one clock pin made earlier.
if {[llength $argv] != 4} {
    puts stderr "usage: early_clock_tree.tcl MODEL.lib COPY.lib CLOCK PS"
    exit 2
}
lassign $argv source target clock earlier

set channel [open $source r]
set lines [split [read $channel] "\n"]
close $channel

set output {}
set in_pin 0
set in_tree 0
set changed 0
foreach line $lines {
    if {[regexp {^\s*pin\("?([^")]+)"?\)\s*\{} $line -> pin_name]} {
        set in_pin [expr {$pin_name eq $clock}]
        set in_tree 0
    } elseif {$in_pin && [regexp {timing_type\s*:\s*(min|max)_clock_tree_path} $line]} {
        set in_tree 1
    } elseif {$in_tree && [regexp {^\s*timing\(\)} $line]} {
        set in_tree 0
    }
    if {$in_tree && [regexp {^(\s*(?:values\()?)"([^"]+)"(.*)$} $line -> head numbers tail]} {
        set early [lmap value [split $numbers ,] { format %.2f [expr {$value - $earlier}] }]
        set line "$head\"[join $early ,]\"$tail"
        incr changed
    }
    lappend output $line
}

# Both arcs, each with a rise and a fall table
if {$changed != 4} {
    puts stderr "early_clock_tree: $changed clock tree tables of $clock in $source, not 4"
    exit 1
}

set channel [open $target w]
puts -nonewline $channel [join $output "\n"]
close $channel
puts "early_clock_tree: the clock tree arcs of $clock made $earlier ps earlier in $target"
