# Flow settings for fce, by stage

# Kit
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
set cell_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set macro_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set macro_lefs {}
foreach master $macro_masters {
    lappend macro_lefs $pdk/sg13g2_sram/lef/$master.lef
}

# Corners
set slow_libs [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set fast_libs [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
    lappend slow_libs $pdk/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
    lappend fast_libs $pdk/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}

# Wire capacitance by corner, against the kit's nominal extraction
set wire_cap_scale {slow 1.12 fast 0.88}

# Core clock
# Releases 1.1 and 1.2 run core_clk at 8.333 ns; the 133 MHz grade passes CORE_PERIOD=7.5
set core_period 8.333
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
}

# Synthesis
set top fce
set clock_period_ps [expr {round($core_period * 1000)}]
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
# Delay cells are left to hold repair
set synth_dont_use [concat $dont_use_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}]
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}

# Floorplan
# The outline is fixed at RTL freeze from the stitched scan netlist: 50,342 cells of
# 881,437 um2 (tie cells shared), and the ten macros 1,105,857 um2. At 53% utilization the
# core is 3,749,600 um2, which at 4:1 gives 3,873 x 968 um. It is rounded to 256 rows of
# 3.78 um and 8,068 sites of 0.48 um, so 3,872.64 x 967.68 um (53.0%). Below the table row
# that leaves a central channel of about 300 um.
set site CoreSite
set core_width 3872.64
set core_height 967.68
set core_margin 0.0
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

set bank_master RM_IHPSG13_2P_512x32_c2_bm_bist
set table_master RM_IHPSG13_1P_64x64_c2_bm_bist
set bank_pattern {u_bank*.u_sram.u_macro}
set table_pattern {u_expander*.u_table.u_macro}
set buffer_pattern {u_writer.u_buffer_*.u_macro}
set lane_channel 165.0
set buffer_offset 150.0
set macro_halo 20.0
set manufacturing_grid 0.005

set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set lane_pin_pitch 8.0
set record_pin_pitch 3.84
set side_pin_pitch 3.78

# Power grid
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 2.2
set strap_pitch 75.6
set strap_offset 13.6
# Over a table only Metal5 runs across, so its straps are kept sparse: at a 10 um pitch they
# took over a third of the table's Metal5, and detailed routing stalled over the lane 0 table.
set macro_strap_width 2.0
set macro_strap_pitch 25.0

# Placement
# Global placement packs the centre of the strip up to this density. At 0.62 the buses
# that leave lanes 0 and 1 for the merge overflowed global routing in lane 1's channel.
set place_density 0.55
set min_routing_layer Metal2
set max_routing_layer TopMetal1
# Global-route capacity derates
set route_layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.1 Metal5 0.05 TopMetal1 0.0}
set table_topmetal_adjustment 0.4
set scan_chains 8
# The release's 8.0 ns crossing bound leaves room for a scan port path into a lane flop (its chain 4
# begins in lane 2's piece). The grade's 7.0 ns bound does not, so its chains begin and end on core flops.
set scan_ends_on_core [expr {[info exists ::env(CROSSING_BOUND)] && $::env(CROSSING_BOUND) ne ""
                             && $::env(CROSSING_BOUND) < 8.0}]
set lockup_latch sg13g2_dllrq_1

# Clock tree
# The 133 MHz grade places each two-port macro's read registers at its pins and clocks them later
# than the macro, by READ_CLOCK_DELAY ns at the slow corner: two figures, the fail banks' and the
# record buffers'. The releases leave the read registers where placement puts them, on the macro's
# leaves.
set read_clock_delay {0.0 0.0}
if {[info exists ::env(READ_CLOCK_DELAY)] && $::env(READ_CLOCK_DELAY) ne ""} {
    set read_clock_delay $::env(READ_CLOCK_DELAY)
}
set late_read_registers [expr {[tcl::mathfunc::max {*}$read_clock_delay] > 0.0}]

# Repair
set setup_margin 0.0

# Floorplan check
set utilization_low 0.50
set utilization_high 0.60
