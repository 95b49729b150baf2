# Checks that stop a landing, on a level after global placement
source flow/lib/common.tcl
read_stage 3_1_global_place
set failures {}

# Constraints of both modes: reading one that names nothing stops here
read_constraints shift
read_constraints func

# Every endpoint constrained, every register clocked, no loop
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
set report [string trim [utl::teeStringEnd]]
if {$report ne ""} { lappend failures "check_setup in func: [lindex [split $report \n] 0]" }

# Macros: inside the core, on the manufacturing grid, fixed, apart
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [expr {[[ord::get_db_tech] getManufacturingGrid]}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} { lappend failures "macro $name is off the manufacturing grid" }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# Supplies: every supply pin on its net, and each net's grid whole (cells
# are not legal yet, so only the grid and the macros are traced)
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open }
    }
}
if {$open} { lappend failures "$open supply pins are on no net after global_connect" }
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "check_power_grid $net: $message"
    }
}

foreach failure $failures { puts "CHECK FAIL: $failure" }
if {[llength $failures]} { utl::error FLW 30 "[llength $failures] checks of $design(top) failed" }
puts "CHECK PASS: $design(top) at global placement, [llength $macros] macros"
