# Scan flops: every plain flop becomes its scan twin, with SE on scan_en
source flow/lib/common.tcl
read_stage 2_1_floorplan

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { utl::error FLW 20 "$design(top) has no scan_en net" }

# scan_replace fails on ASAP7, and the scan twin has two more pins than the
# plain flop, so each flop is made anew under its name with its D, CLK and
# QN nets. Both have QN only, so no connection changes sense.
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $kit(scan_map) $name]} continue
    set master [$db findMaster [dict get $kit(scan_map) $name]]
    set instance [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $instance]
    dict for {pin net} $nets { [$flop findITerm $pin] connect $net }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
global_connect
utl::info FLW 21 "$swapped flops swapped to scan flops"

write_db $build/2_2_scan.odb
