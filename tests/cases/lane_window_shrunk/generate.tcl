# Functional constraints with the lane window shrunk to 0.1 ns before the strobe edge
set input [open $::env(SDC)]
set text [read $input]
close $input

if {[regsub -all {(set_input_delay -clock stb_clk\$lane -max) 9\.0} $text {\1 9.9} text] != 1} {
    error "lane input delay not found in $::env(SDC)"
}

set output [open $::env(OUTPUT) w]
puts -nonewline $output $text
close $output
