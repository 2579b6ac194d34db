yosys -import
source flow/common.tcl
set start [clock seconds]
file mkdir $build_dir

# KIT CELLS AND MACROS
# The clock gate and the SRAMs enter as black boxes from their Liberty.
set cell_libs $libs(ss,LVT)
foreach macro $sram_macros {
    lappend cell_libs $lib_dir/$macro.lib
}
foreach lib $cell_libs {
    read_liberty -lib $lib
}

# READ
set slang_args [list --top $level --ignore-assertions --no-implicit-memories]
if {$level eq "fqu_top"} {
    # The tile is hardened on its own and stays a black box with its ports.
    lappend slang_args --blackboxed-module fqu_tile
}
read_slang {*}$slang_args {*}[lsort [glob rtl/*.sv]]
hierarchy -check -top $level

if {$level eq "fqu_top"} {
    # The frontend leaves the tile's default parameters on its instances, and
    # the netlist readers downstream refuse parameters on a macro.
    set tile_parameters {}
    set dump [tee -q -s result.string dump t:fqu_tile]
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
        lappend tile_parameters $name
    }
    foreach name [lsort -unique $tile_parameters] {
        setparam -unset $name t:fqu_tile
    }
}

# COARSE
synth -top $level -flatten -run :fine

# FINE
# Adders stay generic gates for ABC to map by delay, rather than the
# kit's full and half adder cells.
synth -top $level -flatten -noabc -run fine:check
opt -purge

# REGISTER NAMES
splitnets
yosys rename -wire -move-to-cell -suffix _reg {t:$_*DFF*}

# FLOPS
set dont_use_args {}
foreach pattern $dont_use_cells {
    lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt
setundef -zero

# LOGIC
# ABC maps by delay with a target below the period, which leaves room for
# wires and the clock tree. Against plain delay mapping with no target, the
# tile came out at 44,527 cells and 6,198 um2 in place of 61,335 cells and
# 7,605 um2, with 145 ps of slack at SS before placement in place of 185 ps.
# Each output is taken as loaded by about four gate inputs.
set constraints_file $build_dir/1_synth.abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.9"
close $channel
set liberty_args {}
foreach lib $libs(ss,LVT) {
    lappend liberty_args -liberty $lib
}
abc -script "+strash;&get -n;&if -g;&synch2;&nf -D 650;&put;topo;stime,-c;buffer,-c;upsize;dnsize" \
    -constr $constraints_file {*}$liberty_args {*}$dont_use_args
opt_clean -purge

# TIES AND BUFFERS
splitnets
hilomap -singleton -hicell $tie_high_cell H -locell $tie_low_cell L
insbuf -buf $buffer_cell A Y
opt_clean -purge

# CHECKS
check -assert -mapped
set flops [tee -q -s result.string select -list t:*DFF* t:*SDF* %u t:*DHL* %u t:*DLL* %u t:DFFHQN* %d]
if {[string trim $flops] ne ""} {
    error "flops outside DFFHQN: $flops"
}

# REPORT
set report $build_dir/1_synth.rpt
set stat_args {}
foreach lib $cell_libs {
    lappend stat_args -liberty $lib
}
tee -q -o $report stat {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
set channel [open $report a]
puts $channel "Synthesis of $level took [expr {[clock seconds] - $start}] s."
close $channel
