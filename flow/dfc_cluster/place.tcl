set vt_list LVT
set corners {slow fast}
source flow/common/platform.tcl

read_lef $::env(TILE_LEF)
read_liberty -corner slow $::env(TILE_LIB_SLOW)
read_liberty -corner fast $::env(TILE_LIB_FAST)

read_db build/dfc_cluster/2_2_pdn.odb
source flow/common/settings.tcl
read_sdc constraints/dfc_cluster_func.sdc
set setup_uncertainty 35
set hold_uncertainty 8
source flow/common/constant_gates.tcl

# tie cells
# Synthesis folds the constant pe field of each tile's token into one tie cell, so give
# every load its own.
repair_tie_fanout -separation 0 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 0 TIEHIx1_ASAP7_75t_L/H

# global placement
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -routability_driven -density 0.45 -pad_left 1 -pad_right 1

# tie cells at the tile pins
# A tie cell's net carries no edge, but the timer still gives its tile pin a
# slew from the wire. In run w7 global placement pulled three far-row tie
# cells into the band, and u_tile4/tok_in_data[39] read 268.5 ps over 110 um,
# above the pin's 250 ps limit, where no repair can act. Each tie cell that
# drives a tile pin is put just below that pin.
set block [ord::get_db_block]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set moved_ties 0
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
        if {[[$output getMTerm] getIoType] ne "OUTPUT" || [$output getNet] eq "NULL"} continue
        foreach iterm [[$output getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] getName] eq "dfc_tile"} {
                set pin [$iterm getBBox]
                $inst setLocation [$pin xMin] [expr {[$pin yMin] - 2 * $row_height}]
                incr moved_ties
                break
            }
        }
    }
}
puts "tie cells at tile pins: $moved_ties"
write_db build/dfc_cluster/3_1_global_place.odb

# scan chains
# The cluster's own flops form chains 32 to 35, and chains 0 to 31 run through
# the tiles. The synchroniser's two stages stay together on one chain.
set scan_first_chain 32
set scan_chain_count 4
set scan_in_port scan_in
set scan_out_port scan_out
set scan_sync_first {u_reset_sync.first_stage*}
set scan_chain_file build/dfc_cluster/scan_chains.txt
source flow/common/scan_stitch.tcl

# electrical repair
# Repair skips nets held by case analysis. Free the scan and test inputs so that scan_en
# gets its buffer tree and shift paths get the same repair as functional ones.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# port buffers
# Every port meets a buffer at its pin. buffer_ports skips inputs under case
# analysis, so it runs once scan_en and test_mode are free.
buffer_ports -inputs -outputs -buffer_cell BUFx4f_ASAP7_75t_L

# far-row buffers in the row channel, ahead of the repair (see far_buffers.tcl)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source flow/dfc_cluster/far_buffers.tcl
set far_buffers [far_row_buffers BUFx4f_ASAP7_75t_L]

# The margins cover the routed wire, which comes out longer than the estimate.
estimate_parasitics -placement
repair_design -slew_margin 25 -cap_margin 20
write_db build/dfc_cluster/3_2_resized.odb

# detailed placement
detailed_placement
optimize_mirroring
global_connect
write_db build/dfc_cluster/3_3_place.odb

# reports, ideal clocks
# With an ideal clock OpenSTA takes the tile model's clock tree path out of its
# arcs, so the tile registers and the band registers are both at zero latency.
# No latency is set on the clock for that reason.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 \
    > build/dfc_cluster/3_place_setup_slow.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 \
    > build/dfc_cluster/3_place_hold_fast.rpt
report_worst_slack -max
report_worst_slack -min
report_tns
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

far_row_report $far_buffers build/dfc_cluster/3_far_row.txt

# legality, supplies and constraints
source flow/common/check_placed.tcl
