# FCE sign-off of the 133 MHz grade (release 1.3): revision 02 laid out afresh with core_clk at 7.5 ns
include = ["signoff/fce.limits.toml", "signoff/fce.power.toml", "signoff/fce.common.toml"]
design = "$build/design.json"
patience = 3

# The grade's patched copy and build folder, made by make grade-layout; release 1.2's folder
[vars]
build = "build/fce133"
release = "build/eco1/flow"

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
start = "$release/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "The grade is a drop-in for release 1.2: chip integration swaps only the views, so the block keeps release 1.2's outline, ports, pins and pin order, while its cells are placed afresh."

# Goals of the grade
[[goal]]
figure = "period_ns"
max = 7.5

[[goal]]
figure = "clock_latency_ns"
max = 3.0
