set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl

read_verilog build/dfc_tile/1_synth.v
link_design dfc_tile
source flow/common/settings.tcl

set scan_enable_port scan_en
source flow/common/scan_swap.tcl

read_sdc constraints/dfc_tile_func.sdc

# outline
# The core takes the scan netlist at 58% utilization. Its shape makes the
# cluster (four tiles a row, two rows over a 30 um crossbar band, 10.8 um
# channels) come out near 1.3:1, so 4w + 3c = 1.3 (b + 2h + c).
set utilization 0.58
set band 30.0
set channel 10.8
set cluster_aspect 1.3
set margin 1.08
set grid 2.16

set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set core_area [expr {$cell_area / $utilization}]

# w = p + q h with w h = core area
set p [expr {($cluster_aspect * ($band + $channel) - 3 * $channel) / 4.0}]
set q [expr {$cluster_aspect / 2.0}]
set core_height [expr {(-$p + sqrt($p * $p + 4 * $q * $core_area)) / (2 * $q)}]
set core_width [expr {$core_area / $core_height}]

set die_width [expr {$grid * round(($core_width + 2 * $margin) / $grid)}]
set die_height [expr {$grid * round(($core_height + 2 * $margin) / $grid)}]
puts [format "outline: cells %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
    $cell_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# taps
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_L \
    -endcap_master TAPCELL_ASAP7_75t_L

report_design_area
write_db build/dfc_tile/2_1_floorplan.odb
