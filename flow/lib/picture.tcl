# Layout picture of a stage for the run records: cells and macros without
# the power grid, or the congestion map where a route trial left one
read_db $::env(PICTURE_DB)
set options {}
foreach control {Nets/Power Nets/Ground Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5} {
    lappend options -display_option [list $control false]
}
if {[info exists ::env(PICTURE_ROUTED)]} {
    set options {}
    foreach control {Nets/Power Nets/Ground} { lappend options -display_option [list $control false] }
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_OUT)
