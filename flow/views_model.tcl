# Liberty model of the block at one corner, in a session that loads no other corner
source flow/views_libs.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)

foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $::env(BUILD)/final.odb
read_spef $views/fce_$corner.spef

# Functional constraints on the built trees
# The copy has no driving cell, so each input arc is tabled by slew and not fixed by one cell.
set ::clock_tree_built 1
utl::teeStringBegin
set failed [catch {read_sdc $::env(MODEL_SDC)} message]
set output [utl::teeStringEnd]
if {$failed || [regexp -line {^\[WARNING STA-[0-9]+\].*(not found|no valid objects|matched no).*$} $output miss]} {
    utl::error FLW 120 "$::env(MODEL_SDC) does not apply: [expr {$failed ? $message : $miss}]"
}

set model $views/fce_$corner.lib
write_timing_model -library_name fce_$corner -cell_name fce $model

# Supply pins
# The model lists VDD and VSS as signal inputs, because they are ports of the database.
# They become power and ground pins at the corner's voltage, so that a netlist with supplies
# links against the model and one without them leaves no input open.
set file [open $model]
set text [read $file]
close $file
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
    utl::error FLW 121 "$model has no nominal voltage"
}
set supplies 0
set voltage_maps ""
foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
    set pattern "\n(\\s*)pin\\(\"$net\"\\) \\{\[^\}\]*\\}"
    set replacement "\n\\1pg_pin(\"$net\") {\n\\1  voltage_name : $net;\n\\1  pg_type : $type;\n\\1}"
    incr supplies [regsub $pattern $text $replacement text]
    append voltage_maps "\n  voltage_map ($net, $level);"
}
if {$supplies != 2} {
    utl::error FLW 122 "$model: $supplies of the supply pins VDD and VSS found"
}
regsub {\n\s*nom_voltage\s*:[^\n]*} $text "&$voltage_maps" text
set file [open $model w]
puts -nonewline $file $text
close $file
