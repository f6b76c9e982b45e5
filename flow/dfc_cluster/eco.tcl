set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl

read_lef $::env(TILE_LEF)
read_liberty -corner slow $::env(TILE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_LIB_FAST)

read_db build/dfc_cluster/5_route.odb
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7

set sdc_file constraints/dfc_cluster_func.sdc
set eco_spef build/dfc_cluster/5_route.spef
set eco_scan_ports {scan_en test_mode}
set eco_hold_margin 3
set eco_hold_setup_margin 0
set eco_setup_margin 5
set eco_slew_margin 5
set eco_drc build/dfc_cluster/5_eco_drc.rpt
set eco_out build/dfc_cluster/5_eco.odb
# The tile branch is trimmed on the extracted wires (branch_trim.tcl), and
# slew misses are sized on them with a 10% margin (eco_slew.tcl), before
# repair_design buffers what sizing leaves.
set eco_size_margin 10
# Splitting the nets whose load pins stay over 288 ps was tried in run cr3
# on every net, and its buffers fell in the crossbar's densest area, where
# the router ended with 453 markers (runs/closure.rst). Only the nets that a
# tile's output drives are split, by a buffer just below the tile pin: in run
# rel13 two far-row token outputs reached the band's input registers at up
# to 397 ps at SS over about 100 um of wire.
set eco_split 1
set eco_split_tile_outputs 1
source flow/dfc_cluster/branch_trim.tcl
source flow/common/eco.tcl
