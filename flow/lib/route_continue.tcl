# Detailed routing continued on a routed database. A second call of the
# detailed router keeps every routed net for its first rounds and then works
# only where its checker marks violations; on the walker's routed ECO it
# took 56 violations to 19 in six rounds where the first call had stopped.
# It can stop with DRT-1231 on a pin that the wires of other nets leave
# without an access point: that pin's net then loses its wire (its global
# route stays) and the call starts again.
proc continue_routing {drc_report iterations attempts} {
    set block [ord::get_db_block]
    for {set attempt 1} {$attempt <= $attempts} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter $iterations -verbose 1} message]
        set log [utl::teeStringEnd]
        if {!$failed} { return }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
            utl::error FLW 131 "continued routing stopped: $message"
        }
        # The database keeps the backslashes of an escaped name, as the
        # message does; a name that the message gives plain is tried as well
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ ""} [string range $pin 0 [expr {$slash - 1}]]]] }
        if {$inst eq "NULL"} { utl::error FLW 132 "continued routing: no instance for pin $pin" }
        set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            utl::error FLW 133 "continued routing: pin $pin has no access point and no wire to take out"
        }
        odb::dbWire_destroy [$net getWire]
        utl::warn FLW 130 "continued routing stopped at $pin, which had no access point: net [$net getName] loses its wire, attempt [expr {$attempt + 1}]"
    }
    utl::error FLW 134 "continued routing: $attempts attempts stopped on pins without access points"
}
