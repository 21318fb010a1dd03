# Synthesis of one level to the reduced ASAP7 platform (yosys -c)
yosys -import
set level $::env(LEVEL)
set build $::env(BUILD)
set platform $::env(PLATFORM)
source $platform/platform.tcl
file mkdir $build/reports

# sources, the package first
set rtl_files [lsearch -all -inline -not -exact [lsort [glob rtl/*.sv]] rtl/echo_pkg.sv]
set rtl_files [linsert $rtl_files 0 rtl/echo_pkg.sv]

# The behavioural latch in rtl/clock_gate.sv is for simulation only. The
# synthesis view below puts the kit's ICG in its place.
set rtl_files [lsearch -all -inline -not -glob $rtl_files */clock_gate.sv]

# kit cells and the SRAM as black boxes
foreach lib $libs_slow {
    read_liberty -lib $lib
}
read_verilog -sv flow/synth/clock_gate.v

# Unpacked arrays stay registers. Pipeline arrays whose stages sit behind
# different clock gates would otherwise become memories that no pass maps.
set slang_options [list --top $level --ignore-assertions --ignore-timing --no-implicit-memories]
if {$level eq "echo_tracker"} {
    # the partition is hardened on its own and enters the top by its views
    lappend slang_options --blackboxed-module echo_channel
}
read_slang {*}$slang_options {*}$rtl_files
hierarchy -check -top $level

# The black-boxed partition comes in with its generate variables as
# parameters, which no view of the hardened block has. Strip them.
if {$level eq "echo_tracker"} {
    set dump $build/partition_cells.il
    select -set partitions t:echo_channel
    write_rtlil -selected $dump
    set stream [open $dump r]
    set text [read $stream]
    close $stream
    set names {}
    foreach {match name} [regexp -all -inline -line {^    parameter \\(\S+) } $text] {
        lappend names $name
    }
    foreach name [lsort -unique $names] {
        setparam -unset $name @partitions
    }
}

# generic synthesis, flat within the level
synth -top $level -flatten -booth -noabc -run :fine

# Carry chains become Han-Carlson prefix trees. The default chain left the
# final adders of the multipliers as long MAJ ripples, 300 ps over a stage.
opt -fast -full
memory_map
opt -full
techmap -map +/techmap.v -map +/choices/han-carlson.v
opt -fast
synth -top $level -run check:
opt_clean -purge
select -assert-none {t:$mem* t:$mem_v2}

# Registers are named after their outputs before mapping, so that the
# equivalence and crossing checks can find them in the netlist.
splitnets
yosys rename -wire {t:$_*DFF*}

# flip-flops: RVT DFFHQN only, since the scan swap needs a twin with SE and SI
set seq_lib [lsearch -inline -glob $libs_slow *SEQ_RVT_*]
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx3* DFFLQ* DFFASRHQN* DHL* DLL* *_ASAP7_75t_SL *_ASAP7_75t_SRAM}
set dont_use_flags {}
foreach pattern $dont_use {
    lappend dont_use_flags -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_flags
opt

# Logic is mapped for delay against both flavours. With a delay target ABC
# keeps RVT off the critical paths, which holds the RVT share well above 30%.
set logic_libs {}
foreach lib $libs_slow {
    if {$lib ni $macro_libs && ![string match *SEQ_* $lib]} {
        lappend logic_libs -liberty $lib
    }
}
set abc_target_ps [expr {[info exists ::env(ABC_TARGET_PS)] ? $::env(ABC_TARGET_PS) : 1111}]
set constraints $build/abc.constr
set stream [open $constraints w]
puts $stream "set_driving_cell BUFx2_ASAP7_75t_R"
puts $stream "set_load 3.898"
close $stream
# Delay script: five rounds of structural choices and delay-optimal mapping,
# then buffering and sizing. With ABC's default script the update's wide adds
# missed a stage by 100 ps before placement; with this one every stage met.
abc -script flow/synth/abc_speed.script -D $abc_target_ps -constr $constraints {*}$logic_libs {*}$dont_use_flags
opt_clean -purge

# ties, undriven bits and port buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
setundef -zero
splitnets
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.part
set area_libs {}
foreach lib $libs_typical {
    lappend area_libs -liberty $lib
}
tee -q -o $build/reports/synth_stat.txt stat {*}$area_libs

# cell counts: flops, clock gates, macros and logic
set counts [dict create]
set stream [open $build/reports/synth_stat.txt r]
foreach line [split [read $stream] \n] {
    if {[regexp {^\s+(\d+)\s+(?:[\d.Ee+-]+\s+)?(\S+_ASAP7_75t_\S+|fakeram\S*|echo_channel)\s*$} $line -> number cell]} {
        dict incr counts $cell $number
    }
}
close $stream
set flops 0
set gates 0
set macros 0
set logic 0
set buffers 0
set rvt 0
dict for {cell number} $counts {
    if {[string match DFF* $cell] || [string match SDF* $cell]} {
        incr flops $number
    } elseif {[string match ICG* $cell]} {
        incr gates $number
    } elseif {![string match *_ASAP7_75t_* $cell]} {
        incr macros $number
    } else {
        incr logic $number
        if {[regexp {^(BUF|HB|TIE)} $cell]} {
            incr buffers $number
        }
    }
    if {[string match *_ASAP7_75t_R $cell]} {
        incr rvt $number
    }
}
set cells [expr {$flops + $gates + $logic}]
set stream [open $build/1_synth.stat w]
puts $stream "level $level"
puts $stream "cells $cells"
puts $stream "logic_cells $logic"
puts $stream "buffers_and_ties $buffers"
puts $stream "flops $flops"
puts $stream "clock_gates $gates"
puts $stream "macros $macros"
puts $stream "rvt_cells $rvt"
puts $stream [format "rvt_share_pct %.1f" [expr {$cells ? 100.0 * $rvt / $cells : 0}]]
close $stream
file rename -force $build/1_synth.v.part $build/1_synth.v
