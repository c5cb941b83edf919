# CONSTRAINTS AND PARASITICS
foreach sdc $::env(SDC_FILES) {
    read_sdc $sdc
}

# Port budgets count from the register nearest the mean clock arrival, which moves with the tree
# and the wires, so later stages read the constraints again.
proc read_port_budgets {} {
    foreach sdc $::env(SDC_FILES) {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
}

source $::env(TECH_DIR)/set_rc.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Settings of the router's own, kept with the tool set-up, come in by a hook.
if {[info exists ::env(PNR_SETUP_HOOK)] && $::env(PNR_SETUP_HOOK) ne ""} {
    source $::env(PNR_SETUP_HOOK)
}
