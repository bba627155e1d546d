yosys -import
source flow/settings.tcl

set build $::env(BUILD)
set reports $build/reports
file mkdir $reports
set slow_cells [lindex $slow_libs 0]

# Kit cells and macros stay black boxes
foreach lib $slow_libs {
    read_liberty -lib $lib
}

# Elaboration
set slang_args [list -D SYNTHESIS --top $top --ignore-assertions]
if {[info exists ::env(DEDUP_ENTRIES)] && $::env(DEDUP_ENTRIES) ne ""} {
    lappend slang_args -G DEDUP_ENTRIES=$::env(DEDUP_ENTRIES)
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $top

# Carry chains become Kogge-Stone prefix trees, so that the 30-bit key compares in the
# merge and the window are a few levels deep instead of a ripple
synth -top $top -flatten -run :fine
opt -purge
synth -top $top -flatten -run fine:check -extra-map +/choices/kogge-stone.v
renames -wire
opt -purge

# Flops
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $slow_cells {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay at the core clock
set constr [open $build/abc.constr w]
puts $constr "set_driving_cell sg13g2_buf_4"
puts $constr "set_load 0.010"
close $constr
abc -script flow/abc.script -liberty $slow_cells {*}$dont_use_args -D $clock_period_ps \
    -constr $build/abc.constr -showtmp
setundef -zero
splitnets
opt_clean -purge

# Constants and feedthroughs
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
splitnets
opt_clean -purge
check -assert

# Reports
tee -q -o $reports/synth_stat.txt stat -liberty $slow_cells
set flops [llength [tee -q -s result.string select -list t:sg13g2_df* t:sg13g2_sdf*]]
set latches [llength [tee -q -s result.string select -list t:sg13g2_dl*]]
set buffers [llength [tee -q -s result.string select -list t:sg13g2_buf_*]]
set ties [llength [tee -q -s result.string select -list t:sg13g2_tie*]]
set cells [llength [tee -q -s result.string select -list t:sg13g2_*]]
set area 0.0
regexp {Chip area for module '\\fce': ([0-9.]+)} [read [set stat [open $reports/synth_stat.txt]]] -> area
close $stat
set report [open $reports/synth_count.txt w]
puts $report "cells $cells"
puts $report "flops $flops"
puts $report "latches $latches"
puts $report "buffers $buffers"
puts $report "ties $ties"
puts $report "area_um2 $area"
close $report

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
