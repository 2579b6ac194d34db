include = "signoff/fqu_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/fqu_top/1_synth.v"
odb = "build/fqu_top/6_final.odb"
gds = "build/fqu_top/6_final.gds"

[[timing.port]]
name = "req_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "resp_*"
modes = ["shift"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "apb_p*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[mode]]
name = "func"
sdc = ["constraints/fqu_top/func.sdc", "constraints/fqu_top/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fqu_top/shift.sdc", "constraints/fqu_top/scan.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fqu_tile"
lef = "build/fqu_tile/views/fqu_tile.lef"
gds = "build/fqu_tile/6_final.gds"
lib = { slow = "build/fqu_tile/views/fqu_tile_ss.lib", typical = "build/fqu_tile/views/fqu_tile_tt.lib", fast = "build/fqu_tile/views/fqu_tile_ff.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and the top's chains are swapped in and stitched after synthesis"
