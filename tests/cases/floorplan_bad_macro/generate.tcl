# Placed database with a mirrored fail bank and a strobe pin moved to the south edge
read_db $::env(ODB)
set block [ord::get_db_block]

set bank [$block findInst u_bank0.u_sram.u_macro]
$bank setPlacementStatus PLACED
$bank setOrient MX
$bank setPlacementStatus FIRM

place_pin -pin_name stb_clk2 -layer Metal2 -location {1800.0 0.0} -pin_size {0.2 1.0} -force_to_die_boundary

write_db $::env(OUTPUT)
