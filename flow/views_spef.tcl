# Extracted parasitics of the final database at one corner
source flow/settings.tcl
set views $::env(VIEWS)
set corner $::env(CORNER)
read_db $::env(BUILD)/final.odb

# The kit's rules are nominal, which is the typical corner. The slow and fast corners scale
# every capacitance by the flow's corner spread and keep the resistance, as the repair after
# routing does.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
if {$corner ne "typ"} {
    set scale [dict get $wire_cap_scale $corner]
    adjust_rc -res_factor 1.0 -cc_factor $scale -gndc_factor $scale
}
write_spef $views/fce_$corner.spef

# write_spef only reports a database without wires, so the missing file is caught here
if {![file exists $views/fce_$corner.spef] || [file size $views/fce_$corner.spef] == 0} {
    utl::error FLW 123 "fce_$corner.spef was not written, so final.odb holds no extracted wires"
}
