source flow/load.tcl
load_stage $build/3_scan.odb

# Supplies; the SRAM array and periphery supplies both go to VDD
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -inst_pattern {.*u_macro} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*u_macro} -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Cell rails and the TopMetal1 straps that are the block's supply pins. No ring, because
# the strip abuts its neighbours, and nothing on TopMetal2, which is the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer $strap_layer -width $strap_width -pitch $strap_pitch -offset $strap_offset -extend_to_boundary
add_pdn_connect -grid core -layers [list Metal1 $strap_layer]

# Metal5 straps across each SRAM's upright Metal4 supply pins, tied up to TopMetal1
define_pdn_grid -name sram -macro -cells $macro_masters -grid_over_boundary -halo 0
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $strap_layer]

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/4_pdn.odb
