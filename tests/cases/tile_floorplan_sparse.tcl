set db [odb::dbDatabase_create]
odb::read_db $db build/dfc_tile/2_floorplan.odb
set block [[$db getChip] getBlock]

# a fifth of the cells removed, as if the outline were drawn for a larger netlist
set count 0
foreach inst [$block getInsts] {
    if {[incr count] % 5 == 0 && ![string match TAPCELL* [[$inst getMaster] getName]]} { odb::dbInst_destroy $inst }
}
odb::write_db $db build/tests/tile/floorplan_sparse.odb
puts "case ready"
