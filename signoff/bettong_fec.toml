# Bettong-FEC sign-off configuration

include = ["signoff/bettong_fec.limits.toml", "signoff/bettong_fec.common.toml"]
design = "design.json"
patience = 4

# Checks that need no layout can be run on an earlier stage with -D stage=4_place
[vars]
stage = "6_final"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/$stage.odb"
gds = "build/flow/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/bettong_fec.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bettong_fec.shift.sdc"]
