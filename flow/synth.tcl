yosys -import
source flow/settings.tcl

set reports $flow_dir/reports
file mkdir $reports

# LIBRARIES
# Synthesis maps to LVT at SS only. RVT and SLVT are left to timing repair.
set synth_libs [liberty_files SS LVT]
set seq_lib [lsearch -inline -glob $synth_libs *SEQ_LVT_SS*]
set liberty_args {}
foreach lib $synth_libs {
    read_liberty -overwrite -setattr liberty_cell -lib $lib
    lappend liberty_args -liberty $lib
}

set dont_use {}
foreach pattern $dont_use_cells {
    lappend dont_use -dont_use $pattern
}

# RTL
set rtl_files [split [string trim $::env(RTL_FILES)]]
set parameters {}
if {[info exists ::env(DEPTH)] && $::env(DEPTH) ne ""} {
    lappend parameters -G DEPTH=$::env(DEPTH)
}
read_slang -D SYNTHESIS --top $design {*}$parameters {*}$rtl_files
hierarchy -check -top $design

# NAMED INSTANCES
# Clock gates, clock muxes, synchronizers and macros are instantiated by name in
# the wrappers. They are kept and counted, so that none can be optimized away.
flatten
setattr -set keep 1 t:*_ASAP7_75t_* t:fakeram_*
setattr -set wrapper_instance 1 t:*_ASAP7_75t_* t:fakeram_*
set named_count [llength [split [string trim [tee -q -s result.string select -list a:wrapper_instance]] "\n"]]

# GENERIC
# Registers are never merged. The RTL copies some of them on purpose, such as
# each bank's request registers, so that every copy can sit beside its own
# loads. Initial values mean nothing on silicon and are dropped, and with none
# left, -keepdc keeps opt_merge off every flop.
setattr -unset init
procs
opt_expr
opt_clean
check -assert
opt -nodffe -nosdff -keepdc
fsm
opt -keepdc
wreduce
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap
opt_clean
opt -fast -full -keepdc
memory_map
opt -full -keepdc
techmap
opt -fast -keepdc
chformal -remove
delete t:\$print
opt -purge -keepdc
renames -wire

# REGISTERS
# Every flop becomes DFFHQNx1, because SDFHx1 replaces it one for one in the scan swap.
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# LOGIC
# ABC sizes every gate for the load below, a few inputs and their wire.
setundef -zero
set constraints [open $flow_dir/abc.constr w]
puts $constraints "set_driving_cell $port_buffer_cell"
puts $constraints "set_load 4.0"
close $constraints
abc -D 1000 -script flow/abc_speed.script -constr $flow_dir/abc.constr {*}$liberty_args {*}$dont_use
splitnets
opt_clean -purge
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $port_buffer_cell A Y

# CHECKS
select -assert-count $named_count a:wrapper_instance
tee -o $reports/synth_check.txt check -assert -mapped
tee -o $reports/synth_stat.txt stat {*}$liberty_args

write_verilog -noattr -noexpr -nohex -nodec $flow_dir/1_synth.v
