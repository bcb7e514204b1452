# Stream security filter, level ssf, release 1.3: the configuration lock as an ECO on release 1.2's run r27g
include = ["signoff/ssf.limits.toml", "signoff/ssf_block.toml", "signoff/ssf_lock_frozen.toml"]
name = "ssf_lock"
design = "build/eco/lock/design.json"
patience = 4

[vars]
variant = "r27l"
start = "r27g"

[files]
synth = "build/flow/results/asap7/ssf/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/ssf/$variant/6_final.odb"
gds = "build/flow/results/asap7/ssf/$variant/6_final.gds"
