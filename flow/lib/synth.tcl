# Synthesis of one level (Yosys, run from the project's root)
yosys -import

set level $::env(LEVEL)
set build build/$level
source flow/$level/setup.tcl
source flow/lib/kit.tcl
file mkdir $build/kit

# Slow-corner LVT views, unpacked for ABC
set liberty_files {}
foreach path [kit_liberty SS L] {
    set plain $build/kit/[file rootname [file tail $path]]
    if {[file extension $path] ne ".gz"} { set plain $build/kit/[file tail $path] }
    exec gzip -dcf $path > $plain
    lappend liberty_files $plain
}
set sequential_lib [lsearch -inline $liberty_files *SEQ_LVT*]

set dont_use_args {}
foreach pattern $kit(dont_use) { lappend dont_use_args -dont_use $pattern }

# Cells, macros and the RVT clock gate that clock_gate instantiates
foreach path $liberty_files { read_liberty -overwrite -setattr liberty_cell -lib $path }
read_liberty -overwrite -setattr liberty_cell -lib [lindex [kit_liberty SS R SEQ] 0]
foreach macro $design(macros) { read_liberty -overwrite -setattr liberty_cell -lib [kit_macro_liberty $macro] }

# Sources: the package first, then the level's modules; partitions stay
# black boxes at the top
set sources {}
foreach pattern $synth(sources) {
    foreach path [lsort [glob $pattern]] {
        if {$path ni $sources} { lappend sources $path }
    }
}
set slang_args [list --top $level --ignore-assertions]
foreach module $synth(blackboxes) { lappend slang_args --blackboxed-module $module }
read_slang {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $level

# Registers that the floorplan places apart, such as one reset register for
# each partition, must not be merged with their equals
foreach pattern $synth(keep_registers) {
    setattr -set keep 1 w:$pattern %ci1 t:\$*dff* %i
}

# Clock gates and clock buffers are LVT like the flops
chtype -map ICGx1_ASAP7_75t_R ICGx1_ASAP7_75t_L

# Generic synthesis, flat
synth -flatten -top $level -run :fine
synth -top $level -run fine:check -noabc
opt -purge

# Registers keep the names of their RTL signals, one bit each, for equivalence
splitnets
yosys rename -wire t:\$*DFF*

if {$synth(extract_adders)} {
    extract_fa
    techmap -map $kit(platform)/yoSys/cells_adders_L.v
    techmap
    opt -fast -purge
}

# Flops: DFFHQx4 has no scan twin, so only the QN flops are used
dfflibmap -liberty $sequential_lib {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay at the clock period
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set abc_args [list -script $kit(orfs)/scripts/abc_$synth(abc_script).script -constr $build/abc.constr -D $kit(period_ps)]
foreach path $liberty_files { lappend abc_args -liberty $path }
abc {*}$abc_args {*}$dont_use_args

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# The partitions' black boxes carry the parameter values that slang found in
# their bodies, which no netlist reader takes; they are dropped here.
foreach module $synth(blackboxes) {
    set cells [tee -q -s result.string dump t:$module]
    set unset {}
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
        if {$name ni $unset} { lappend unset $name }
    }
    set arguments {}
    foreach name $unset { lappend arguments -unset $name }
    if {[llength $arguments]} { setparam {*}$arguments t:$module }
}

# Reports and netlist
set stat_args {}
foreach path $liberty_files { lappend stat_args -liberty $path }
foreach macro $design(macros) { lappend stat_args -liberty [kit_macro_liberty $macro] }
tee -o $build/synth_check.txt check
tee -o $build/synth_stat.txt stat {*}$stat_args
tee -q -o $build/synth_stat.json stat -json {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
