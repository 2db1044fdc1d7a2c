include = "signoff/dtf_tile.limits.toml"
design = "designs/dtf_tile.json"

[files]
synth = "build/dtf_tile/synth.v"
def = "build/dtf_tile/final.def"
gds = "build/dtf_tile/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/dtf_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dtf_tile.shift.sdc"]

[[timing.port]]
name = "*"
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 14

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after placement"
