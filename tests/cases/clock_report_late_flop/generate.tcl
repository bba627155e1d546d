# Clock-tree database in which one capture flop of lane 2 is clocked through a delay cell
read_db $::env(ODB)
set block [ord::get_db_block]

set flop [$block findInst {u_receiver2.capture_fail\[3\]$_DFF_PN0_}]
if {$flop eq "NULL"} {
    error "capture flop of lane 2 not found"
}
set clock_pin [$flop findITerm CLK]
set clock_net [$clock_pin getNet]

set delay [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_dlygate4sd3_1] late_clock_delay]
$delay setLocation [[$flop getBBox] xMin] [[$flop getBBox] yMin]
$delay setPlacementStatus PLACED
set late_net [odb::dbNet_create $block late_clock]
$late_net setSigType CLOCK
$clock_pin disconnect
$clock_pin connect $late_net
[$delay findITerm A] connect $clock_net
[$delay findITerm X] connect $late_net
global_connect
write_db $::env(OUTPUT)
