# The tree stage must stop when the clock nets are not split by region and a leaf reaches into a
# macro. It runs on a copy of the placed database of BUILD, in a folder of its own.
#   tclsh tests/cases/cts_leaves_across_macros.tcl BUILD [MAKE SETTINGS ...]
if {[llength $argv] < 1} {
    puts stderr "usage: tclsh tests/cases/cts_leaves_across_macros.tcl BUILD \[MAKE SETTINGS ...\]"
    exit 2
}
set settings [lassign $argv build]
set placed $build/pnr/place.odb
if {![file exists $placed]} {
    puts "FAIL leaf check case: no placed database at $placed"
    exit 1
}
set case_dir $build/cases/cts_regions_off
file delete -force $case_dir
file mkdir $case_dir
file copy $placed $case_dir/place.odb

# The copy is taken as made, so that make does not go back to the power grid for it.
set command [list make -o $case_dir/place.odb cts BUILD=$build PNR_DIR=$case_dir CTS_LEAF_REGIONS=0 {*}$settings]
set status [catch {exec {*}$command 2>@1} output]
set log $case_dir/cts.log
set text ""
if {[file exists $log]} {
    set channel [open $log]
    set text [read $channel]
    close $channel
}

if {![regexp {clock regions: \d+ macro rows, 0 region buffers} $text]} {
    puts "FAIL leaf check case: the tree stage did not run with the region buffers left out"
    puts [join [lrange [split $output "\n"] end-10 end] "\n"]
    exit 1
}
if {$status == 0} {
    puts "FAIL leaf check case: the tree stage passed with the region buffers left out"
    exit 1
}
if {![regexp -line {^.*clock leaves reach into a macro.*$} $text failure]} {
    puts "FAIL leaf check case: the tree stage stopped for another reason"
    puts [join [lrange [split $text "\n"] end-10 end] "\n"]
    exit 1
}
puts [lindex [regexp -all -inline -line {^leaf .* into .*$} $text] 0]
puts $failure
puts "PASS leaf check case: the tree stage stopped on leaves across macros"
