include = "signoff/fqu_tile.limits.toml"
design = "designs/fqu_tile.json"

[files]
synth = "build/fqu_tile/1_synth.v"
odb = "build/fqu_tile/6_final.odb"
gds = "build/fqu_tile/6_final.gds"

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

[[timing.port]]
name = "feed_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "ret_*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[mode]]
name = "func"
sdc = ["constraints/fqu_tile/func.sdc", "constraints/fqu_tile/scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fqu_tile/shift.sdc", "constraints/fqu_tile/scan.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops and their chains are swapped in and stitched after synthesis"

[[coverage.exclude]]
module = "fqu_ctx_rf"
text = ["taken0 = order[1]", "taken0 = pick1"]
reason = "walker 0 takes the queue head, or the port 0 write when the queue is empty, so its source is never the second queue entry or port 1"

[[coverage.exclude]]
module = "fqu_ctx_rf"
text = ["if (position < ENTRIES) begin"]
reason = "a shift source below order_count is below ENTRIES, because the order queue never holds more than ENTRIES contexts"
