# Liberty files of the hand-off corners
source flow/settings.tcl

set typ_libs [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach master $macro_masters {
    lappend typ_libs $pdk/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
