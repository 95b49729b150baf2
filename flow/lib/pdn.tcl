# Power grid of a partition: M1 and M2 rails, M5 straps that are also its supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(strap_width) -spacing $pdn(strap_spacing) \
    -pitch $pdn(strap_pitch) -offset [expr {$pdn(strap_pitch) / 4}] -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The SRAMs' supply bars on M4 meet the M5 straps that cross them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $design(macros) \
    -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen
