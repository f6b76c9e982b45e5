include = ["signoff/dfc_cluster.limits.toml", "flow/dfc_cluster/dfc_cluster_bumps.toml"]
design = "design.json"

# the tile's routed views; the early check reads those from its clock tree database
[vars]
tile_views = "build/dfc_tile"

[files]
synth = "build/dfc_cluster/1_synth.v"
odb = "build/dfc_cluster/6_final.odb"
gds = "build/dfc_cluster/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfc_cluster_shift.sdc"]

[[macro]]
name = "dfc_tile"
lef = "$tile_views/dfc_tile.lef"
gds = "build/dfc_tile/6_final.gds"
lib = { slow = "$tile_views/dfc_tile_slow.lib", typical = "$tile_views/dfc_tile_typical.lib", fast = "$tile_views/dfc_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the cluster's own scan flops are swapped in and stitched into chains 32 to 35 after synthesis"

[[crossing]]
scheme = "synchroniser"
from = ["rst_n"]
reason = "the router drives rst_n without a clock, and the two-stage wrapper synchronizes both of its edges"

[power]
workload = "test=peak_workload,seed=1"
from_ns = "peak_window_start_ns"
to_ns = "peak_window_end_ns"
