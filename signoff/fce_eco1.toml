# FCE sign-off of ECO 1 (revision 02) on release 1.1's database
include = ["signoff/fce.limits.toml", "signoff/fce.power.toml", "signoff/fce.modes.toml", "signoff/fce.common.toml", "signoff/fce_eco1.swept.toml"]
design = "$eco/design.json"
patience = 3

# The patched copy and the ECO's build folders, both made by make from eco/
[vars]
eco = "build/eco1"
build = "build/eco1/flow"
release = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[frozen]
start = "$release/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "Revision 02 is an ECO on release 1.1's database: every cell of the release keeps its place and the block its outline and pins, except the release cells of the old answer and read-error cones, which the ECO sweeps as dead gates (listed in fce_eco1.swept.toml)."

# Goals of the ECO
[[goal]]
figure = "cells_moved"
max = 0

# Synthesis of the patched RTL gives 1,134 cells in the changed registers' cones (1,070 gates and
# 64 new registers). The same cones in the release's synthesis (the answer registers and the read
# error) hold 862 cells, and the ECO sweeps 1,265 placed cells of them, repair and wire buffers
# included: a growth of 1.47 for logic that spans the strip. The ECO may add at most 1,134 x 1.47.
[[goal]]
figure = "cells_added"
max = 1664
