include = ["signoff/dcm.limits.toml", "signoff/feed_points.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dcm/base/1_2_yosys.v"
odb = "build/flow/stages/9_final.odb"
gds = "build/flow/stages/9_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x34"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"
