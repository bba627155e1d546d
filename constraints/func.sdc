# FCE functional mode

# Core period and crossing bounds
# Release 1.1 and 1.2 run core_clk at 8.333 ns with every crossing bounded at 8.0 ns. The 133 MHz grade
# sets CORE_PERIOD to 7.5, the 40% scan port budget to 3.0 ns, the crossings to 7.0 ns and the Gray
# pointer bits to half its period, so the defaults below are the release's figures.
proc grade_value {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}
set core_period [grade_value CORE_PERIOD 8.333]
set scan_port_delay [grade_value SCAN_PORT_DELAY 3.34]
set crossing_bound [grade_value CROSSING_BOUND 8.0]
set pointer_bound [grade_value POINTER_BOUND ""]

# Clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name stb_clk0 -period 10.0 [get_ports stb_clk0]
create_clock -name stb_clk1 -period 10.0 [get_ports stb_clk1]
create_clock -name stb_clk2 -period 10.0 [get_ports stb_clk2]
create_clock -name stb_clk3 -period 10.0 [get_ports stb_clk3]
create_clock -name fab_clk -period 20.0 [get_ports fab_clk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
set_clock_uncertainty -setup 0.30 [get_clocks {stb_clk0 stb_clk1 stb_clk2 stb_clk3}]
set_clock_uncertainty -hold 0.05 [get_clocks {stb_clk0 stb_clk1 stb_clk2 stb_clk3}]
set_clock_uncertainty -setup 0.60 [get_clocks fab_clk]
set_clock_uncertainty -hold 0.05 [get_clocks fab_clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Test controls
# Scan enable is low in functional operation, so every flop captures its D input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low, so the reset synchronizers drive the resets and the clock gates follow their enables.
set_case_analysis 0 [get_ports test_mode]

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# stb_clk<n>: north lanes
# Lane words are centred on their strobe and counted from the clock pin, not from the tree.
foreach lane {0 1 2 3} {
    set lane_inputs [get_ports lane${lane}_*]
    set_input_delay -clock stb_clk$lane -max 9.0 $lane_inputs
    set_input_delay -clock stb_clk$lane -min 1.0 $lane_inputs
}

# core_clk: south record stream
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 3.7 [get_ports rec_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rec_ready]
set_output_delay {*}$core_outside -max 3.7 [get_ports {rec_data* rec_valid}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {rec_data* rec_valid}]

# core_clk: east scan ports
# No functional clock owns the scan ports. core_clk budgets them at 40% of its period, because it clocks the east
# edge and most chain ends, and the crossing bounds below cover a chain end in another domain.
set scan_inputs [get_ports {scan_en test_mode scan_in*}]
set_input_delay {*}$core_outside -max $scan_port_delay $scan_inputs
set_input_delay {*}$core_outside -min 0.0 $scan_inputs
set_output_delay {*}$core_outside -max $scan_port_delay [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out*]

# fab_clk: west AHB-Lite
set fab_outside [at_mean_arrival fab_clk]
set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_input_delay {*}$fab_outside -max 10.0 $ahb_inputs
set_input_delay {*}$fab_outside -min 0.0 $ahb_inputs
set_output_delay {*}$fab_outside -max 9.0 $ahb_outputs
set_output_delay {*}$fab_outside -min 0.0 $ahb_outputs

# Resets, east and west
# Both resets assert asynchronously and only reach reset synchronizers, so they are bounded instead of budgeted.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {core_rst_n fab_rst_n}]
# Release is resynchronized inside, so no clock edge gives these ports a hold check.
set_false_path -hold -from [get_ports {core_rst_n fab_rst_n}]

# Lane FIFO crossings
foreach lane {0 1 2 3} {
    set strobe [get_clocks stb_clk$lane]
    set core [get_clocks core_clk]

    # Gray write pointer, FIFO words, overflow flag and the lane's out-of-reset level into core_clk. Every word
    # has settled long before its synchronized pointer marks it full. The release also bounds the pointer bits
    # here, which is looser than they need (see the grade's pointer bound below).
    set_max_delay $crossing_bound -ignore_clock_latency -from $strobe -to $core
    # Asynchronous clocks have no hold relation, and the bound above covers these paths.
    set_false_path -hold -from $strobe -to $core

    # Gray read pointer into stb_clk<n>, bounded like the lane side in the release.
    set_max_delay $crossing_bound -ignore_clock_latency -from $core -to $strobe
    # Asynchronous clocks have no hold relation, and the bound above covers these paths.
    set_false_path -hold -from $core -to $strobe

    if {$pointer_bound ne ""} {
        set write_pointer [get_pins u_receiver$lane.u_fifo.u_write_pointer_sync.first_stage*/D]
        set read_pointer [get_pins u_receiver$lane.u_fifo.u_read_pointer_sync.first_stage*/D]

        # Gray write pointer bits into their core_clk synchronizer. With up to 0.6 ns of core tree spread
        # the bound above would let the older of two pointer changes land more than a core period late,
        # so the pointer bits keep within half a period.
        set_max_delay $pointer_bound -ignore_clock_latency -from $strobe -to $write_pointer

        # Gray read pointer bits into their stb_clk<n> synchronizer, bounded like the write pointer, since
        # the read pointer can change every core cycle.
        set_max_delay $pointer_bound -ignore_clock_latency -from $core -to $read_pointer
    }
}

# AHB handshake crossings
set fab [get_clocks fab_clk]
set core [get_clocks core_clk]

# Request, and the address, write data and write flag that the fab side holds until acknowledge. The bound
# settles the held bits within one core period, before the synchronized request can load them.
set_max_delay $crossing_bound -ignore_clock_latency -from $fab -to $core
# Asynchronous clocks have no hold relation, and the bound above covers these paths.
set_false_path -hold -from $fab -to $core

# Acknowledge, the answer held under it, and the core's out-of-reset level. The answer settles within the bound,
# long before the synchronized acknowledge lets the slave take it.
set_max_delay $crossing_bound -ignore_clock_latency -from $core -to $fab
# Asynchronous clocks have no hold relation, and the bound above covers these paths.
set_false_path -hold -from $core -to $fab
