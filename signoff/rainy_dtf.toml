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
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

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

[[allow]]
what = "unread_input"
names = ["in_data[37]", "in_data[38]", "in_data[39]", "in_data[40]", "in_data[41]", "in_data[42]", "in_data[43]", "in_data[44]", "in_data[45]", "in_data[46]", "in_data[47]", "in_data[48]", "in_data[49]", "in_data[50]", "in_data[51]", "in_data[52]", "in_data[53]", "in_data[54]", "in_data[55]", "in_data[56]", "in_data[57]", "in_data[58]", "in_data[59]", "in_data[60]", "in_data[61]", "in_data[62]", "in_data[63]", "in_data[101]", "in_data[102]", "in_data[103]", "in_data[104]", "in_data[105]", "in_data[106]", "in_data[107]", "in_data[108]", "in_data[109]", "in_data[110]", "in_data[111]", "in_data[112]", "in_data[113]", "in_data[114]", "in_data[115]", "in_data[116]", "in_data[117]", "in_data[118]", "in_data[119]", "in_data[120]", "in_data[121]", "in_data[122]", "in_data[123]", "in_data[124]", "in_data[125]", "in_data[126]", "in_data[127]"]
reason = "bits 63:37 of each lane word are ignored, as the specification states"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_sync.u_sync.meta"]
modes = ["func"]
reason = "the core reset enters through a two-stage synchronizer on clk"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.u_sync.meta"]
modes = ["func"]
reason = "the ring reset enters through a two-stage synchronizer on ring_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.request", "u_config.acknowledge", "u_config.want_copy"]
reason = "the copy's four-phase request and acknowledge, and the core's request for a fresh copy after a core reset, each pass a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring.shadow"]
to = ["u_config.copy"]
reason = "the shadow registers hold still while the request is high, and the core captures them only after its synchronized request has risen, keeping the copy only if the request is still high after the capture"
