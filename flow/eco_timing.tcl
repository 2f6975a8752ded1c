# ==========================================================================
# eco_timing.tcl
# Session and timing view of the ECO steps
# ==========================================================================

# The caller names the database in eco_db
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $eco_db
source [file join [file dirname [info script]] rc.tcl]

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]
set eco_reports $::env(REPORTS_DIR)
set eco_spef    $::env(RESULTS_DIR)/6_eco.spef

# --------------------------------------------------------------------------
# Timing view
# --------------------------------------------------------------------------

# The technology LEF gives the cuts no resistance. Values of the
# platform's setRC.tcl, in ohms.
foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# A session that extracts writes no database for the router. Run 24's
# first ECO route read a database written after extraction and broke the
# routes of nets that no edit had touched (over a million markers in its
# first pass), and with the extraction in a session of its own the same
# edits routed with 384 markers at 30% of that pass. Why was not found.
proc eco_extract {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $spef
}

proc eco_read_parasitics {spef} {
    foreach scene [sta::scenes] {
        read_spef -corner $scene $spef
    }
}

# Worst slack, TNS and violators at each corner, and the worst paths
proc eco_report {label} {
    set file [open $::env(REPORTS_DIR)/6_eco_$label.rpt w]
    foreach scene [sta::scenes] {
        foreach {side word} {max setup min hold} {
            set worst ""
            set total 0.0
            set count 0
            foreach end [find_timing_paths -path_delay $side -scenes $scene \
                             -group_path_count 1000000 -slack_max 0] {
                set slack [$end slack]
                set total [expr {$total + $slack}]
                incr count
            }
            foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1] {
                set slack [$end slack]
                if {$worst eq "" || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst eq ""} {
                error "no $word paths found at $scene"
            }
            set line [format "ECO %-8s %-5s %-5s worst %8.1f ps  TNS %9.1f ps  %5d endpoints under 0" \
                          $label $scene $word [expr {$worst * 1e12}] [expr {$total * 1e12}] $count]
            puts $line
            puts $file $line
        }
    }
    close $file
    report_checks -path_delay max -scenes slow -group_path_count 5 -format full_clock_expanded \
        > $::env(REPORTS_DIR)/6_eco_${label}_setup.rpt
    report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
        > $::env(REPORTS_DIR)/6_eco_${label}_hold.rpt
}

# Port budgets refer to the register nearest the mean clock arrival, so
# the SDC is read once the extracted wires are in
proc eco_timing {spef} {
    eco_read_parasitics $spef
    set ::clock_tree_built 1
    read_sdc $::env(GEODUCK_SDC)
    set_propagated_clock [all_clocks]
}
