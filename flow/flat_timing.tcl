# Flat timing of the strip, or of one partition alone, at one corner and mode
source flow/lib/kit.tcl
set level $::env(FLAT_LEVEL)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set stage $::env(FLAT_STAGE)
set out $::env(FLAT_OUT)
set prefix $out/${level}_${mode}_$corner
file mkdir $out

# Placed netlists have neither a clock tree nor extracted wires, so every
# figure from them is marked as a development run
if {$stage eq "final"} {
    set basis "routed netlists, extracted parasitics, propagated clocks"
} else {
    set basis "development run on placed netlists ($stage), estimated parasitics, ideal clocks"
}

proc fail {message} {
    puts stderr "Error: flat timing: $message"
    exit 1
}

# Inputs
set partitions {u_front dfa_front u_walker0 dfa_walker u_walker1 dfa_walker u_walker2 dfa_walker u_walker3 dfa_walker}
set levels [expr {$level eq "dfa_top" ? {dfa_top dfa_front dfa_walker} : [list $level]}]
set missing {}
foreach name $levels {
    set netlist($name) [string map [list % $name] $::env(FLAT_NETLIST)]
    set spef($name) [string map [list % $name CORNER $corner] $::env(FLAT_SPEF)]
    foreach path [list $netlist($name) $spef($name)] {
        if {![file readable $path]} { lappend missing $path }
    }
}
if {[llength $missing]} { fail "missing [join $missing {, }]" }

# Cells and SRAMs at this corner, as the flow picks them.
# The kit's clock gates put a condition on the arc that carries the clock
# when the gate is open. With SE held at 1 in shift, that condition disables
# the default arc, so no rising edge passes and every register behind a
# gate goes untimed. We read the sequential views from a copy without it.
suppress_msg 1212
# RVT too: the threshold stage's hold swap places RVT cells of every group
foreach flavour {L SL R} {
    foreach path [kit_liberty $corner $flavour] {
        if {[string match *_SEQ_* $path]} {
            set file [open $path]
            set text [read $file]
            close $file
            set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
            if {$mended} {
                set path $prefix.[file tail $path]
                set file [open $path w]
                puts -nonewline $file $text
                close $file
            }
        }
        read_liberty $path
    }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} { read_liberty [kit_macro_liberty $macro] }

# Netlists. Taps and fill have no Liberty and stand as black boxes; any
# other missing module, a partition above all, stops the run.
foreach name $levels { read_verilog $netlist($name) }
sta::redirect_string_begin
set linked [link_design $level]
set log [sta::redirect_string_end]
puts -nonewline $log
if {!$linked} { fail "$level does not link" }
set black_boxes {}
foreach {match cell} [regexp -all -inline -line {module (\S+) not found} $log] {
    if {![string match TAPCELL* $cell] && ![string match FILLER* $cell] && ![string match DECAP* $cell]} {
        lappend black_boxes $cell
    }
}
if {$level eq "dfa_top"} {
    foreach {instance master} $partitions {
        set cell [get_cells -quiet $instance]
        if {$cell eq "" || ![get_property $cell is_hierarchical]} { lappend black_boxes $master }
    }
}
if {[llength $black_boxes]} {
    fail "no module [join [lsort -unique $black_boxes] {, }] in [join [lmap name $levels { set netlist($name) }] {, }]"
}

# Parasitics: the top's own nets, then each partition copy at its path
sta::redirect_string_begin
if {$level eq "dfa_top"} {
    read_spef $spef(dfa_top)
    foreach {instance master} $partitions { read_spef -path $instance $spef($master) }
} else {
    read_spef $spef($level)
}
set log [sta::redirect_string_end]
puts -nonewline $log

# The east-edge outputs of the last walker are left open in the top, so its
# SPEF names pins without a net there. Any other warning means that a SPEF
# does not fit its netlist, and part of the flat nets would be timed
# without wires.
set unexplained {}
foreach line [regexp -all -inline -line {^Warning.*$} $log] {
    if {![regexp {not connected to net u_walker3/east_\S+\.$} $line]} { lappend unexplained $line }
}
set spef_warnings [llength $unexplained]
if {$stage eq "final" && $spef_warnings} { fail "$spef_warnings SPEF warnings, first [lindex $unexplained 0]" }

# Constraints of the mode. Port budgets count from the tree's mean arrival,
# so the tree is declared built before the SDC is read.
if {$stage eq "final"} { set ::clock_tree_built 1 }
sta::redirect_string_begin
read_sdc constraints/${level}_$mode.sdc
set log [sta::redirect_string_end]
puts -nonewline $log
if {[regexp -line {^Warning.*$} $log warning]} { fail "constraints/${level}_$mode.sdc: $warning" }
if {$stage eq "final"} { set_propagated_clock [all_clocks] }

# Worst paths
set header "# $level, $mode mode, $corner corner: $basis"
sta::redirect_file_begin $prefix.setup.rpt
puts $header
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end
sta::redirect_file_begin $prefix.hold.rpt
puts $header
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1
sta::redirect_file_end

# Unannotated nets, and endpoints or clocks that check_setup finds wanting
sta::redirect_file_begin $prefix.parasitics.rpt
report_parasitic_annotation -report_unannotated
sta::redirect_file_end
set file [open $prefix.parasitics.rpt]
set listed [regexp -all -inline -line {^ (\S+)$} [read $file]]
close $file

# Unused inputs of a partition (the front's retire_slot) drive nothing and
# have no wire, so only drivers with loads count
set unannotated 0
foreach {line name} $listed {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} continue
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} { set net [[$pin term] net] }
    if {$net eq "NULL"} continue
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load]} {
            incr unannotated
            break
        }
    }
    $pins finish
}
if {$stage eq "final" && $unannotated} { fail "$unannotated drivers with loads but no parasitics, listed in $prefix.parasitics.rpt" }
sta::redirect_file_begin $prefix.check.rpt
check_setup -verbose -no_input_delay -no_output_delay -no_clock -unconstrained_endpoints -loops -generated_clocks
sta::redirect_file_end
set file [open $prefix.check.rpt]
set unchecked [llength [regexp -all -inline -line {^  \S} [read $file]]]
close $file

# Figures. The timer's own values are in seconds, pin properties in ps.
proc ps {seconds} {
    if {abs($seconds) > 1e-3} { return inf }
    return [format %.1f [expr {$seconds * 1e12}]]
}

proc rounded {value} {
    if {$value eq "INF" || $value eq "-INF"} { return inf }
    return [format %.1f $value]
}
set figures [dict create \
    setup_slack_ps [ps [sta::worst_slack_cmd max]] \
    setup_tns_ps [ps [sta::total_negative_slack_cmd max]] \
    hold_slack_ps [ps [sta::worst_slack_cmd min]] \
    hold_tns_ps [ps [sta::total_negative_slack_cmd min]] \
    unchecked_pins $unchecked \
    unannotated_drivers $unannotated \
    spef_warnings $spef_warnings]
set file [open $prefix.summary w]
puts $file $header
dict for {key value} $figures { puts $file "$key $value" }
close $file
puts "$header\n$figures"

# The load pins that time a port: in the flat design, the loads of the net
# on the far side of the partition's boundary (inside for an input, outside
# for an output); in a partition alone, the loads of an input port's net or
# the output port itself
proc port_loads {pin {instance ""}} {
    set input [expr {[get_property $pin direction] eq "input"}]
    if {$instance eq "" && !$input} { return [list $pin] }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} { set net [[$pin term] net] }
    if {$net eq "NULL"} { return {} }
    set loads {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {!([$other is_leaf] || [$other is_top_level_port]) || ![$other is_load]} continue
        if {$instance eq "" || [string match $instance/* [get_full_name $other]] == $input} { lappend loads $other }
    }
    $pins finish
    return $loads
}

proc worst {pins side} {
    set slack INF
    foreach pin $pins {
        set value [get_property $pin slack_$side]
        if {$value ne "INF" && ($slack eq "INF" || $value < $slack)} { set slack $value }
    }
    return $slack
}

# Latest (max) or earliest (min) clock arrival at a register's clock pin,
# or at a clock gate's clock input where a gating check ends the path
proc clock_arrival {instance side} {
    set arrival ""
    set pins [$instance pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} continue
        set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
        while {[$paths has_next]} {
            set time [[$paths next] arrival]
            if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} { set arrival $time }
        }
        $paths finish
    }
    $pins finish
    return $arrival
}

# Launching and capturing register of the worst path through some pins, and
# their clock arrivals as the check takes them: a setup check launches late
# and captures early, a hold check the other way round
proc link_clocks {pins side} {
    set ends [find_timing_paths -through $pins -path_delay $side]
    if {![llength $ends]} { return {- - - -} }
    set end [lindex $ends 0]
    set found {}
    foreach pin [list [[[$end path] start_path] pin] [$end pin]] edge {launch capture} {
        if {[$pin is_top_level_port]} {
            lappend found [get_full_name $pin] -
            continue
        }
        if {$::stage ne "final"} {
            lappend found [get_full_name [$pin instance]] ideal
            continue
        }
        set arrival [clock_arrival [$pin instance] [expr {$edge eq "launch" ? $side : ($side eq "max" ? "min" : "max")}]]
        lappend found [get_full_name [$pin instance]] [expr {$arrival eq "" ? "-" : [ps $arrival]}]
    }
    lassign $found launch launch_time capture capture_time
    return [list $launch $capture $launch_time $capture_time]
}

# Every partition port: flat slack of its link, or in a partition alone the
# slack at the port against its budget
set file [open $prefix.ports.tsv w]
puts $file $header
puts $file "instance\tport\tdirection\tsetup_ps\thold_ps"
if {$level eq "dfa_top"} {
    set pins {}
    foreach {instance master} $partitions {
        foreach pin [get_pins $instance/*] { lappend pins $instance $pin }
    }
} else {
    set pins [concat {*}[lmap port [concat [all_inputs] [all_outputs]] { list $level [sta::find_pin [get_full_name $port]] }]]
}
foreach {instance pin} $pins {
    set name [get_property $pin name]
    set loads [port_loads $pin [expr {$level eq "dfa_top" ? $instance : ""}]]
    set ports($instance,$name) $loads
    if {[llength $loads] && [sta::is_clock [lindex $loads 0]]} {
        set slacks {clock clock}
    } else {
        set slacks [list [rounded [worst $loads max]] [rounded [worst $loads min]]]
    }
    puts $file [join [list $instance $name [get_property $pin direction] {*}$slacks] \t]
}
close $file

# Clock arrivals on the worst setup and hold path of each link group, one
# group a line of FLAT_GROUPS: level, group name and port patterns
if {$level eq "dfa_top"} {
    set file [open $prefix.links.tsv w]
    puts $file $header
    puts $file "instance\tgroup\tcheck\tport\tslack_ps\tlaunch\tcapture\tlaunch_clock_ps\tcapture_clock_ps"
    set groups [open $::env(FLAT_GROUPS)]
    foreach line [split [read $groups] \n] {
        if {$line eq "" || [string match #* $line]} continue
        lassign [split $line \t] group_level group patterns
        foreach {instance master} $partitions {
            if {$master ne $group_level} continue
            foreach side {max min} {
                set best ""
                set best_slack INF
                foreach pin [get_pins -quiet [lmap pattern $patterns { string cat $instance/ $pattern }]] {
                    set name [get_property $pin name]
                    set slack [worst $ports($instance,$name) $side]
                    if {$slack ne "INF" && ($best_slack eq "INF" || $slack < $best_slack)} {
                        set best $name
                        set best_slack $slack
                    }
                }
                set check [expr {$side eq "max" ? "setup" : "hold"}]
                if {$best eq ""} {
                    puts $file "$instance\t$group\t$check\t-\tinf\t-\t-\t-\t-"
                    continue
                }
                set clocks [link_clocks $ports($instance,$best) $side]
                puts $file "$instance\t$group\t$check\t$best\t[rounded $best_slack]\t[join $clocks \t]"
            }
        }
    }
    close $groups
    close $file
}
