include = ["signoff/dcm_eco.limits.toml", "signoff/feed_points.toml", "signoff/dcm_design.toml"]

# The release's extraction rules, written by make kit-update, at every corner.
[[corner]]
name = "SS"
role = "slow"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "build/kit_update/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "build/kit_update/rcx_patterns.rules"

# Both databases can be set on the command line, so that the power and drop
# of the dcm database under the release's rules are read with this file too:
# signoff run signoff/dcm_eco.toml --only power,ir -D layout=build/flow/stages/9_final
[vars]
layout = "build/flow_eco/stages/8_final"
start = "build/flow/stages/9_final"

# The ECO changes no function, so the synthesized netlist of dcm stands.
[files]
synth = "build/flow/results/asap7/dcm/base/1_2_yosys.v"
odb = "$layout.odb"
gds = "$layout.gds"

# Flops change drive and move by a site, and buffers are added, so the
# netlist, placement, clock tree and base layers are not kept.
[frozen]
start = "$start.odb"
keep = ["logic", "ports", "pins", "pin_order", "outline"]
reason = "the kit release is taken as an ECO on the signed-off dcm database"
