# FCE sign-off of revision 03 at 120 MHz (release 1.4), laid out afresh from synthesis
include = ["signoff/fce.limits.toml", "signoff/fce.power.toml", "signoff/fce.modes.toml", "signoff/fce.common.toml"]
design = "$build/design.json"
patience = 3

# The patched copy and build folder, made by make rev03-layout; release 1.1's floorplan
[vars]
build = "build/rev03"
release = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$release/2_floorplan.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "Revision 03 is a drop-in for releases 1.1 and 1.2: chip integration swaps only the views, so the block keeps the outline, ports, pins and pin order that release 1.1's floorplan fixed at RTL freeze, while its cells are placed afresh."
