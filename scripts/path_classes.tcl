# Worst setup path of each path class of the block, with its logic and wire share.
#
# Runs in the router on a saved database (PATH_DB, a .odb) with the flow's libraries and the
# constraints in SDC_FILES, at PATH_STAGE (placed: ideal clocks). Parasitics come from PATH_SPEF where given (a routed design), and
# are estimated from the placement otherwise. Writes one row per class to PATH_TABLE:
#   class, slack, arrival, logic (cell arcs), wire (net arcs), cells, startpoint, endpoint
# and the full worst path of each class to the log. A class that matches no path is an error,
# so a renamed register cannot drop a class from the table unseen.
source $::env(FLOW_DIR)/read_libraries.tcl
read_db $::env(PATH_DB)

# Before the clock tree (PATH_STAGE=placed) the clocks are ideal. Afterwards they are propagated,
# and the port budgets count from the mean clock arrival at the port registers.
if {$::env(PATH_STAGE) ne "placed"} {
    set ::clock_tree_built 1
}
source $::env(FLOW_DIR)/read_constraints.tcl
if {$::env(PATH_STAGE) ne "placed"} {
    set_propagated_clock [all_clocks]
    read_port_budgets
}
if {[info exists ::env(PATH_SPEF)] && $::env(PATH_SPEF) ne ""} {
    read_spef $::env(PATH_SPEF)
} else {
    estimate_parasitics -placement
}

proc cells_of {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_cells -quiet $pattern]
    }
    return $found
}

proc pins_of {patterns} {
    set found {}
    foreach pattern $patterns {
        lappend found {*}[get_pins -quiet $pattern]
    }
    return $found
}

# CLASSES
# name, -from objects, -to objects. Register groups are named by their RTL names.
set queue_state {g_bank*.u_queue.contender* g_bank*.u_queue.eligible* g_bank*.u_queue.valid*
                 g_bank*.u_queue.older* g_bank*.u_queue.tag* g_bank*.u_queue.ports*
                 g_bank*.u_queue.waiting* g_bank*.u_queue.seen*}
set sched_state {u_sched.pending_* u_sched.first_port*}
set fifo_state {g_port*.u_fifo.valid* g_port*.u_fifo.tag* g_port*.u_fifo.head_*}
set macros {g_bank*.u_bank.g_copy*.u_sram.u_macro}

set classes [list \
    [list "SC-AR: into bank queues" [cells_of "$queue_state $sched_state $fifo_state"] [cells_of $queue_state]] \
    [list "SC-AR: into pending state" [cells_of "$queue_state $sched_state $fifo_state"] [cells_of $sched_state]] \
    [list "SC-AR: into request FIFOs" [cells_of "$queue_state $sched_state $fifo_state"] [cells_of $fifo_state]] \
    [list "SC-AR: into hold registers" [cells_of "$queue_state $sched_state $fifo_state"] [cells_of g_port*.u_fifo.hold*]] \
    [list "AR: grant into crossbar selects" [cells_of $queue_state] [cells_of {u_xbar.ar_select* u_xbar.ar_valid* u_xbar.ar_tag*}]] \
    [list "AR: arbiter to macro read address" [cells_of $queue_state] [pins_of {g_bank*.u_bank.g_copy*.u_sram.u_macro/raddr_in* g_bank*.u_bank.g_copy*.u_sram.u_macro/ren_in}]] \
    [list "RD: macro read to bank output" [cells_of $macros] [cells_of g_bank*.u_bank.read_data*]] \
    [list "XB: crossbar to operand register" [cells_of {g_bank*.u_bank.read_data* u_wb.g_port*.data4* u_wb.g_port*.data5* u_xbar.rd_*}] [cells_of {u_xbar.opnd_*}]] \
    [list "W1: writeback to macro write pins" [cells_of {u_wb.*}] [pins_of {g_bank*.u_bank.g_copy*.u_sram.u_macro/w*_in*}]] \
    [list "port: requests in" [get_ports {req_valid* req_tag*}] [all_registers]] \
    [list "port: writebacks in" [get_ports {wb_valid* wb_tag* wb_data*}] [concat [all_registers] [pins_of {g_bank*.u_bank.g_copy*.u_sram.u_macro/w*_in*}]]] \
    [list "port: operands out" [all_registers] [get_ports {opnd_valid* opnd_tag* opnd_data*}]] \
    [list "port: hold out" [all_registers] [get_ports hold*]] \
]

# Logic and wire shares of the worst path of a report: from the line of the path's startpoint
# to the data arrival, the increment of each output pin is a cell arc and that of each input pin a
# net arc. Returns logic, wire, cells and the data path's delay.
proc path_shares {report start_name} {
    set logic 0.0
    set wire 0.0
    set cells 0
    set inside 0
    set start_time ""
    foreach line [split $report "\n"] {
        if {!$inside} {
            if {[regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\(} $line -> delay time name]
                    && ($name eq $start_name || [string first "$start_name/" $name] == 0)} {
                set inside 1
                set start_time $time
            }
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+data arrival time} $line -> arrival]} {
            return [list $logic $wire $cells [expr {$arrival - $start_time}]]
        }
        if {![regexp {(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)} $line -> delay time name kind]} {
            continue
        }
        if {$kind eq "out"} {
            set wire [expr {$wire + $delay}]
        } elseif {[get_property [get_pins $name] direction] eq "input"} {
            set wire [expr {$wire + $delay}]
        } else {
            set logic [expr {$logic + $delay}]
            incr cells
        }
    }
    error "no data path from $start_name in the report"
}

set table [open $::env(PATH_TABLE) w]
puts $table [join {class slack_ps arrival_ps logic_ps wire_ps cells startpoint endpoint} "\t"]
set unmatched {}
foreach class $classes {
    lassign $class name from to
    if {![llength $from] || ![llength $to]} {
        lappend unmatched "$name (no objects)"
        continue
    }
    set ends [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        lappend unmatched "$name (no path)"
        continue
    }
    sta::redirect_string_begin
    report_checks -from $from -to $to -path_delay max -format full_clock_expanded -fields {input_pins fanout cap slew} -digits 1
    set report [sta::redirect_string_end]
    puts "\n=== $name\n$report"
    if {![regexp {(-?[0-9.]+)\s+slack \(} $report -> slack]
            || ![regexp {Startpoint: (\S+)} $report -> startpoint]
            || ![regexp {Endpoint: (\S+)} $report -> endpoint]} {
        error "$name: no slack, startpoint or endpoint in the report"
    }
    lassign [path_shares $report $startpoint] logic wire cells arrival
    puts $table [join [list $name $slack [format %.1f $arrival] [format %.1f $logic] \
        [format %.1f $wire] $cells $startpoint $endpoint] "\t"]
}
close $table
if {[llength $unmatched]} {
    error "classes without a path: [join $unmatched {; }]"
}
