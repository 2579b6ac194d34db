include = "signoff/fqu_tile.limits.toml"
design = "designs/fqu_tile.json"

[files]
synth = "build/fqu_tile/1_synth.v"
odb = "build/fqu_tile/8_eco.odb"
gds = "build/fqu_tile/8_eco.gds"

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

[[retimed]]
registers = [
  "g_lane_pipe*.u_walker.position_u[0]",
  "g_lane_pipe*.u_walker.position_v[0]",
  "ret_data[78]",
  "setup_anchor_u[1]",
  "setup_anchor_v[1]",
  "setup_start_u0[0]",
  "setup_start_u1[0]",
  "setup_start_v0[0]",
  "setup_start_v1[0]",
  "u_ctx_rf.entry_word[0]",
  "u_ctx_rf.entry_word[30]",
  "u_ctx_rf.entry_word[113]",
  "u_ctx_rf.entry_word[126]",
  "u_ctx_rf.entry_word[172]",
  "u_ctx_rf.entry_word[202]",
  "u_ctx_rf.entry_word[285]",
  "u_ctx_rf.entry_word[298]",
  "u_ctx_rf.entry_word[344]",
  "u_ctx_rf.entry_word[374]",
  "u_ctx_rf.entry_word[457]",
  "u_ctx_rf.entry_word[470]",
  "u_ctx_rf.entry_word[516]",
  "u_ctx_rf.entry_word[546]",
  "u_ctx_rf.entry_word[629]",
  "u_ctx_rf.entry_word[642]",
  "u_ctx_rf.entry_word[688]",
  "u_ctx_rf.entry_word[718]",
  "u_ctx_rf.entry_word[801]",
  "u_ctx_rf.entry_word[814]",
  "u_ctx_rf.entry_word[860]",
  "u_ctx_rf.entry_word[890]",
  "u_ctx_rf.entry_word[973]",
  "u_ctx_rf.entry_word[986]",
  "u_ctx_rf.entry_word[1032]",
  "u_ctx_rf.entry_word[1062]",
  "u_ctx_rf.entry_word[1145]",
  "u_ctx_rf.entry_word[1158]",
  "u_ctx_rf.entry_word[1204]",
  "u_ctx_rf.entry_word[1234]",
  "u_ctx_rf.entry_word[1317]",
  "u_ctx_rf.entry_word[1330]",
  "u_ctx_rf.entry_word[1376]",
  "u_ctx_rf.entry_word[1406]",
  "u_ctx_rf.entry_word[1489]",
  "u_ctx_rf.entry_word[1502]",
  "u_ctx_rf.entry_word[1548]",
  "u_ctx_rf.entry_word[1578]",
  "u_ctx_rf.entry_word[1661]",
  "u_ctx_rf.entry_word[1674]",
  "u_ctx_rf.entry_word[1720]",
  "u_ctx_rf.entry_word[1750]",
  "u_ctx_rf.entry_word[1833]",
  "u_ctx_rf.entry_word[1846]",
  "u_ctx_rf.entry_word[1892]",
  "u_ctx_rf.entry_word[1922]",
  "u_ctx_rf.entry_word[2005]",
  "u_ctx_rf.entry_word[2018]",
  "u_return.g_slot*.anchor_u[1]",
  "u_return.g_slot*.anchor_v[1]",
  "u_setup.g_s7_level*.u_reciprocal.a[14]",
  "u_setup.s11_anchor[1]",
  "u_setup.s11_anchor[14]"
]
reason = "each of these RTL registers loads a constant or a copy of another bit (the anchor's bit 1, the start positions' bit 0 and their copies in the register file and return slots), so synthesis replaces it with that constant or bit; they differ only before their first load"
