# Stream security filter, level ssf: how this implementation is checked
include = ["signoff/ssf.limits.toml", "signoff/ssf_block.toml"]
design = "design.json"
patience = 4

[vars]
variant = "r27g"

[files]
synth = "build/flow/results/asap7/ssf/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/ssf/$variant/6_final.odb"
gds = "build/flow/results/asap7/ssf/$variant/6_final.gds"

