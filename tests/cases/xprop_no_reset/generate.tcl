# Synthesized netlist in which the rec_valid flop has lost its reset
set input [open $::env(NETLIST)]
set text [read $input]
close $input

set pattern {(\\rec_valid\$_DFF[A-Z0-9_]*_ +\([^;]*\.RESET_B\()[^)]*(\))}
if {![regsub $pattern $text {\11'b1\2} text]} {
    error "no reset pin found on the rec_valid flop"
}

set output [open $::env(OUTPUT) w]
puts -nonewline $output $text
close $output
