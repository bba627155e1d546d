# FCE sign-off of ECO 1 (revision 02) on release 1.1's database
include = ["signoff/fce.limits.toml", "signoff/fce.power.toml", "signoff/fce.common.toml"]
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
reason = "Revision 02 is an ECO on release 1.1's database, so every cell of the release keeps its place and the block keeps its outline and pins."

# Goals of the ECO
[[goal]]
figure = "cells_moved"
max = 0

# Synthesis of the patched RTL gives 1,134 cells in the changed registers' cones (1,070 gates and
# 64 new registers). The release grew by a factor of 1.246 from synthesis (50,187 cells) to its
# finished layout without fill (62,511 cells), so the ECO may add at most 1,134 x 1.246 cells.
[[goal]]
figure = "cells_added"
max = 1413
