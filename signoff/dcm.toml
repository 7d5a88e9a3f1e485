include = ["signoff/dcm.limits.toml", "signoff/feed_points.toml", "signoff/dcm_design.toml"]

[files]
synth = "build/flow/results/asap7/dcm/base/1_2_yosys.v"
odb = "build/flow/stages/9_final.odb"
gds = "build/flow/stages/9_final.gds"

