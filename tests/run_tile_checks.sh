#!/bin/sh
cd "$(dirname "$0")/.."
mkdir -p build/tests/tile
openroad="openroad -no_init -exit -threads 4"
misses=0

expect() {
    want=$1 name=$2
    shift 2
    if "$@" > build/tests/tile/$name.log 2>&1; then result=pass; else result=fail; fi
    if [ $result = $want ] && { [ $want = pass ] || grep -q "case ready" build/tests/tile/$name.log; }; then
        echo "ok    $name ($result)"
    else
        echo "MISS  $name (wanted $want, see build/tests/tile/$name.log)"
        misses=$((misses + 1))
    fi
}

expect pass tile_checks $openroad scripts/check_tile.tcl

$openroad tests/cases/tile_floorplan_sparse.tcl > build/tests/tile/floorplan_sparse_make.log 2>&1
$openroad tests/cases/tile_pins_swapped.tcl > build/tests/tile/pins_swapped_make.log 2>&1
$openroad tests/cases/tile_chains_unbalanced.tcl > build/tests/tile/chains_unbalanced_make.log 2>&1
expect fail utilization env FLOORPLAN_ODB=build/tests/tile/floorplan_sparse.odb sh -c "cat build/tests/tile/floorplan_sparse_make.log; $openroad scripts/check_tile.tcl"
expect fail pin_order env FLOORPLAN_ODB=build/tests/tile/pins_swapped.odb sh -c "cat build/tests/tile/pins_swapped_make.log; $openroad scripts/check_tile.tcl"
expect fail chain_balance env PLACE_ODB=build/tests/tile/chains_unbalanced.odb sh -c "cat build/tests/tile/chains_unbalanced_make.log; $openroad scripts/check_tile.tcl"
expect fail routing_layers env PLACE_SCRIPT=tests/cases/tile_place_layers_m7.tcl sh -c "echo case ready; $openroad scripts/check_tile.tcl"

expect fail sdc_nomatch $openroad tests/cases/tile_sdc_nomatch.tcl
expect fail unconstrained_output $openroad tests/cases/tile_unconstrained_output.tcl
expect fail placement_overlap $openroad tests/cases/tile_placement_overlap.tcl
expect fail supply_unconnected $openroad tests/cases/tile_supply_unconnected.tcl

echo "$misses missed"
[ $misses -eq 0 ]
