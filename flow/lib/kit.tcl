# ASAP7 views and cell choices, shared by Yosys and OpenROAD
set kit(orfs) $::env(FLOW_HOME)
set kit(platform) $kit(orfs)/platforms/asap7
set kit(period_ps) 1111
set kit(site) asap7sc7p5t
set kit(tap) TAPCELL_ASAP7_75t_L
set kit(tap_distance) 25

# The kit's own bars, plus DFFHQx4, which has no scan twin
set kit(dont_use) {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASRHQN* DFFL* DHL* DLL* *_ASAP7_75t_R}

# Plain flops and their scan twins, both with QN only
set kit(scan_map) {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}

# Vt flavour tags of the cell names, and the file tags of the views
set kit(vt_tag) {L LVT SL SLVT R RVT}
set kit(liberty_dates) {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120 SEQ 220123}

proc kit_liberty {corner flavour {groups {AO INVBUF OA SIMPLE SEQ}}} {
    global kit
    set vt [dict get $kit(vt_tag) $flavour]
    set paths {}
    foreach group $groups {
        set date [dict get $kit(liberty_dates) $group]
        set path $kit(platform)/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_$date.lib
        if {![file exists $path]} { set path $path.gz }
        lappend paths $path
    }
    return $paths
}

proc kit_macro_liberty {macro} {
    global kit
    return $kit(platform)/lib/NLDM/$macro.lib
}

proc kit_lefs {flavours macros} {
    global kit
    set paths [list $kit(platform)/lef/asap7_tech_1x_201209.lef]
    foreach flavour $flavours {
        lappend paths $kit(platform)/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    }
    foreach macro $macros { lappend paths $kit(platform)/lef/$macro.lef }
    return $paths
}
