# Bettong-FEC sign-off configuration, hold and transition ECO revision

include = ["signoff/bettong_fec_eco.limits.toml", "signoff/bettong_fec.common.toml"]
design = "design.json"
patience = 4

# Another copy of the ECO revision can be checked with -D eco_dir=FOLDER
[vars]
eco_dir = "build/flow_eco"
stage = "6_final"

# The RTL is frozen, so equivalence is proved against the base revision's netlist
[files]
synth = "build/flow/1_synth.v"
odb = "$eco_dir/$stage.odb"
gds = "$eco_dir/$stage.gds"

# Each mode reads the base constraints, then the ECO's hold uncertainty and transition limit
[[mode]]
name = "func"
sdc = ["constraints/bettong_fec.eco_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bettong_fec.eco_shift.sdc"]

# Frozen against the base revision's final layout
# Placement is left out because hold buffers and resized drivers move a few
# cells by design. The instance counts are judged by tests/own/eco_targets.tcl.
[frozen]
start = "build/flow/6_final.odb"
keep = ["pins", "pin_order", "outline", "logic", "clock_tree"]
