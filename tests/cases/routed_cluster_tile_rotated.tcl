set source build/dfc_cluster/6_final.odb
if {[info exists ::env(ROUTED_CLUSTER_ODB)]} { set source $::env(ROUTED_CLUSTER_ODB) }
read_db $source
set block [ord::get_db_block]

# u_tile2 turned by 180 degrees where it stands, still fixed
set tile [$block findInst u_tile2]
lassign [$tile getLocation] x y
$tile setPlacementStatus PLACED
$tile setOrient R180
$tile setLocation $x $y
$tile setPlacementStatus FIRM
puts "u_tile2 now [$tile getOrient] at $x $y"

set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} { set out $::env(CHECKS_BUILD) }
file mkdir $out/cases
write_db $out/cases/routed_cluster_tile_rotated.odb
puts "case ready"
