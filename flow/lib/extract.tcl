# Parasitics of a routed database for every corner loaded. The kit's LEF
# gives the cuts no resistance, and with both corners in one session the
# extractor annotated the slow one alone (the final stage then read setup
# 280 ps better than sign-off did). The cuts take the platform's figures,
# and one extraction is written and read for each corner, as sign-off does.
proc extract_corners {spef corners} {
    global kit
    set rules [open $kit(platform)/setRC.tcl]
    foreach line [split [read $rules] \n] {
        if {[regexp {^set_layer_rc -via (\S+) -resistance (\S+)} $line -> layer kohms]} {
            [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        }
    }
    close $rules
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
    write_spef $spef
    foreach corner $corners { read_spef -corner $corner $spef }
}
