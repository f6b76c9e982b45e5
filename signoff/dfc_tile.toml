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

# port budgets of the partition, derived from the cluster's routed timing with a 20 ps margin
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [-0.024, 0.741]
output_ns = [-0.022, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 45.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [-0.024, 0.741]
output_ns = [-0.022, 0.650]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 45.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after synthesis"

[[allow]]
what = "unread_input"
names = ["tok_in_data[39]", "tok_in_data[40]", "tok_in_data[41]", "tok_in_data[42]", "tok_in_data[43]",
         "tok_in_data[44]", "tok_in_data[45]", "tok_in_data[46]", "tok_in_data[47]"]
reason = "the crossbar has already routed the token by its cluster and pe fields, so the tile reads only tag, slot and value"

[[allow]]
what = "unread_input"
names = ["cfg_data[31]"]
reason = "bit 31 is reserved in the template word and ignored in the init word, so no register keeps it"

[power]
workload = "test=peak_workload,seed=1"
from_ns = "peak_window_start_ns"
to_ns = "peak_window_end_ns"
