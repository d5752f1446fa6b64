include = "signoff/trs.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/trs/results/asap7/trs/base/1_2_yosys.v"
odb = "build/trs/results/asap7/trs/base/6_final.odb"
gds = "build/trs/results/asap7/trs/base/6_final.gds"

# Own models with the LEF's pins; the kit's register-file model has other ports
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The kit's single-port model ORs each write into the word
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after synthesis, and scan_out is tied low in the RTL"
