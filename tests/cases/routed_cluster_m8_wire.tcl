set source build/dfc_cluster/6_final.odb
if {[info exists ::env(ROUTED_CLUSTER_ODB)]} { set source $::env(ROUTED_CLUSTER_ODB) }
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a 10 um M8 wire on the net of link_out0_valid, above its pin
set pin [$block findBTerm link_out0_valid]
set net [$pin getNet]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {[$box yMax] + $dbu}]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
} else {
    $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 10 * $dbu}] $y
$encoder end
puts "M8 wire added to [$net getName]"

set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} { set out $::env(CHECKS_BUILD) }
file mkdir $out/cases
write_db $out/cases/routed_cluster_m8_wire.odb
puts "case ready"
