# FCE sign-off of revision 03 at 133 MHz (release 1.5), laid out afresh from synthesis with core_clk at 7.5 ns
include = ["signoff/fce.limits.toml", "signoff/fce.power.toml", "signoff/fce.common.toml"]
design = "$build/design.json"
patience = 3

# The patched copy and build folder, made by make rev03-grade-layout; release 1.1's floorplan
[vars]
build = "build/rev03_133"
release = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

# The release's constraints with the grade's core period, scan port budget (40% of 7.5 ns) and
# crossing bounds: 3.5 ns on the Gray pointer bits, 7.0 ns on the FIFO words, handshake and resets
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CORE_PERIOD = "7.5", SCAN_PORT_DELAY = "3.0", CROSSING_BOUND = "7.0", POINTER_BOUND = "3.5" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[frozen]
start = "$release/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The grade is a drop-in for the 120 MHz releases: chip integration swaps only the views, so the block keeps the outline, ports, pins and pin order that release 1.1's floorplan fixed at RTL freeze, while its cells are placed afresh."

# Goals of the grade
[[goal]]
figure = "period_ns"
max = 7.5

[[goal]]
figure = "clock_latency_ns"
max = 3.0
