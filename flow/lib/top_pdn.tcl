# Power grid of the top: rails and M5 straps in its own area, M6 and M7
# straps over the whole strip that drop onto the partitions' M5 supply pins,
# and the M8 and M9 mesh that the bumps feed at a 50 um pitch a rail
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The kit gives M8 and M9 no resistance, which stops any drop analysis; the
# values are the extraction rules'
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.4e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.4e-01

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $pdn(rail_strap_width) -spacing 0.072 \
    -pitch $pdn(rail_strap_pitch) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $pdn(m6_width) -spacing 0.096 -pitch $pdn(m6_pitch) -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $pdn(m7_width) -spacing 0.128 -pitch $pdn(m7_pitch) -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $pdn(mesh_width) -spacing [expr {$pdn(mesh_pitch) / 2 - $pdn(mesh_width)}] \
    -pitch $pdn(mesh_pitch) -offset 10.0
add_pdn_stripe -grid core -layer M9 -width $pdn(mesh_width) -spacing [expr {$pdn(mesh_pitch) / 2 - $pdn(mesh_width)}] \
    -pitch $pdn(mesh_pitch) -offset 12.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Cuts between M6 and M7, and between M8 and M9, at the pitches the kit's
# spacing rules need; pdngen's own arrays break them
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Partitions: the M6 straps meet their M5 supply pins
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $design(partitions)
add_pdn_connect -grid partitions -layers {M5 M6}

# Cache SRAMs: their supply bars on M4 meet the M5 straps that cross them
define_pdn_grid -name caches -voltage_domains CORE -macro -cells $design(own_macros) \
    -halo [lrepeat 4 $floorplan(macro_halo)]
add_pdn_connect -grid caches -layers {M4 M5}

pdngen
