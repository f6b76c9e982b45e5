include = "signoff/dfc_tile.limits.toml"
design = "designs/dfc_tile.json"

[files]
synth = "build/dfc_tile/1_synth.v"
odb = "build/dfc_tile/6_final.odb"
gds = "build/dfc_tile/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfc_tile_shift.sdc"]

# port budgets of the partition: every port is registered within 150 ps of its pin
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.926]
output_ns = [0.0, 0.926]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.926]
output_ns = [0.0, 0.926]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after synthesis"

[[allow]]
what = "unread_input"
names = ["tok_in_data[47:39]"]
reason = "the crossbar has already routed the token by its cluster and pe fields, so the tile reads only tag, slot and value"

[power]
workload = "peak_workload"
