include = "signoff/rainy_dtf.limits.toml"
design = "designs/rainy_dtf.json"

[files]
synth = "build/rainy_dtf/synth.v"
def = "build/rainy_dtf/final.def"
gds = "build/rainy_dtf/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "dtf_tile"
lef = "build/dtf_tile/dtf_tile.lef"
gds = "build/dtf_tile/final.gds"
lib = { slow = "build/dtf_tile/dtf_tile_ss.lib", typical = "build/dtf_tile/dtf_tile_tt.lib", fast = "build/dtf_tile/dtf_tile_ff.lib" }

[[mode]]
name = "func"
sdc = ["constraints/rainy_dtf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rainy_dtf.shift.sdc"]

[[timing.port]]
name = ["scan_in[19]"]
modes = ["func"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_out[19]"]
modes = ["func"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["scan_en", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["ring_in", "ring_shift", "ring_update", "scan_in[19]"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["ring_out", "scan_out[19]"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["in_*", "scan_en", "scan_in*"]
modes = ["shift"]
input_ns = [0.0, 0.290]

[[timing.port]]
name = ["out_*", "scan_out*"]
modes = ["shift"]
output_ns = [0.0, 0.320]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and chained by location after placement"
