set source build/dfc_tile/6_final.odb
if {[info exists ::env(ROUTED_TILE_ODB)]} { set source $::env(ROUTED_TILE_ODB) }
read_db $source
set block [ord::get_db_block]

# the first logic cell taken out of its row
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} break
}
$inst setPlacementStatus UNPLACED
puts "[$inst getName] unplaced"

set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} { set out $::env(CHECKS_BUILD) }
file mkdir $out/cases
write_db $out/cases/routed_tile_unplaced.odb
puts "case ready"
