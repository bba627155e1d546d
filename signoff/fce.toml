# FCE block sign-off
include = ["signoff/fce.limits.toml", "signoff/fce.power.toml", "signoff/fce.modes.toml", "signoff/fce.common.toml"]
design = "design.json"
# The strip covers 3.7 mm2 and 52,000 cells, so every tool gets three times its usual time
patience = 3

# The flow's build folder; another run can be judged with -D build=FOLDER
[vars]
build = "build/flow"

[files]
synth = "$build/1_synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"
