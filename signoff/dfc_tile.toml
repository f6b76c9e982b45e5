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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into four chains after synthesis"

[[allow]]
what = "unread_input"
names = ["tok_in_data[47:39]"]
reason = "the crossbar has already routed the token by its cluster and pe fields, so the tile reads only tag, slot and value"
