set source build/dfc_tile/6_final.odb
if {[info exists ::env(ROUTED_TILE_ODB)]} { set source $::env(ROUTED_TILE_ODB) }
read_db $source
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a 10 um M7 wire on the net of tok_out_valid, above its pin
set pin [$block findBTerm tok_out_valid]
set net [$pin getNet]
set box [$pin getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [$box yMax]
set wire [$net getWire]
set encoder [odb::dbWireEncoder]
if {$wire eq "NULL"} {
    $encoder begin [odb::dbWire_create $net]
} else {
    $encoder append $wire
}
$encoder newPath [[ord::get_db_tech] findLayer M7] ROUTED
$encoder addPoint $x $y
$encoder addPoint $x [expr {$y + 10 * $dbu}]
$encoder end
puts "M7 wire added to [$net getName]"

set out build/checks
if {[info exists ::env(CHECKS_BUILD)]} { set out $::env(CHECKS_BUILD) }
file mkdir $out/cases
write_db $out/cases/routed_tile_m7_wire.odb
puts "case ready"
