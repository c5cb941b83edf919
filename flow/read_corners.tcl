# LIBRARIES BY CORNER
# TIMING_CORNERS pairs a corner name with the kit's corner, for example "slow SS fast FF".
set liberty_dir $::env(PLATFORM_DIR)/lib/NLDM
set liberty_groups {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz}
set timing_corners $::env(TIMING_CORNERS)

define_corners {*}[dict keys $timing_corners]
dict for {corner kit_corner} $timing_corners {
    foreach vt {RVT LVT SLVT} {
        dict for {group date} $liberty_groups {
            set liberty $liberty_dir/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_$date
            if {![file exists $liberty]} {
                error "no Liberty file $liberty"
            }
            read_liberty -corner $corner $liberty
        }
    }

    # The macro has a typical view only, which serves every corner.
    read_liberty -corner $corner $liberty_dir/fakeregfile_64x64.lib
}

set_thread_count $::env(NUM_THREADS)

# PARASITICS
# Routed wires are extracted the way sign-off extracts them, by OpenROAD's extractor on the
# routed DEF with the first model of the kit's rules and the kit's via resistances. One set
# serves every corner. The router's own extraction read about 17% more wire capacitance on the
# same routed database, which cost up to 33 ps of setup slack against sign-off.
proc extract_as_signoff {name} {
    set results $::env(RESULTS_DIR)
    set platform $::env(PLATFORM_DIR)
    set cuts {}
    foreach layer [[ord::get_db_tech] getLayers] {
        if {[$layer getType] eq "CUT"} {
            lappend cuts [$layer getName] [$layer getResistance]
        }
    }
    write_def $results/$name.def

    set lefs [list $::env(TECH_DIR)/asap7_tech_m7.lef $platform/lef/fakeregfile_64x64.lef]
    foreach flavor {R L SL} {
        lappend lefs $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    set script [open $results/$name.extract.tcl w]
    puts $script [list foreach lef $lefs {read_lef $lef}]
    puts $script [list read_def $results/$name.def]
    puts $script [list foreach {layer ohms} $cuts {[[ord::get_db_tech] findLayer $layer] setResistance $ohms}]
    puts $script "define_process_corner -ext_model_index 0 X"
    puts $script [list extract_parasitics -ext_model_file $platform/rcx_patterns.rules]
    puts $script [list write_spef $results/$name.spef]
    close $script
    file delete $results/$name.spef
    if {[catch {exec openroad -no_splash -no_init -threads $::env(NUM_THREADS) -exit $results/$name.extract.tcl \
            > $results/$name.extract.log 2>@1} message] || ![file exists $results/$name.spef]} {
        error "extraction of $name failed, see $results/$name.extract.log"
    }
    file delete $results/$name.def
    read_parasitics $results/$name.spef
}

# Sign-off reads the constraints between two reads of the parasitics, so the registers that the
# port budgets count from are chosen on extracted wires. Chosen before, they sat up to 11 ps
# off the mean arrival at SS.
proc read_parasitics {spef} {
    read_spef $spef
    read_port_budgets
    read_spef $spef
}
