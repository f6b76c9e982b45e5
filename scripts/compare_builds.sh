#!/bin/bash
# usage: compare_builds.sh BUILD_A BUILD_B [OUT]
# Dumps the cluster's stage databases of two builds by content
# (scripts/db_dump.tcl) and names the first stage whose product differs.
set -uo pipefail
cd "$(dirname "$0")/.."
first=$1
second=$2
out=${3:-build/compare}
stages="dfc_cluster/2_1_floorplan dfc_cluster/2_2_pdn dfc_cluster/3_1_global_place dfc_cluster/3_2_resized
    dfc_cluster/3_3_place dfc_cluster/4_1_band dfc_cluster/4_cts dfc_cluster/5_1_grt dfc_tile/6_final"

mkdir -p $out

# dumps, one thread each, four at a time
for side in a b; do
    build=$first
    [ $side = b ] && build=$second
    for stage in $stages; do
        echo "$side $build $stage"
    done
done | xargs -P 4 -L 1 sh -c '
    dir='"$out"'/$0/$2
    mkdir -p "$dir"
    DUMP_DB=$1/$2.odb DUMP_DIR="$dir" timeout 1200 openroad -no_init -exit -threads 1 \
        scripts/db_dump.tcl > "$dir.log" 2>&1 || echo "dump failed: $1/$2"' | tee $out/failed.txt
if [ -s $out/failed.txt ]; then
    echo "FAIL compare_builds: a dump failed"
    exit 1
fi

# one line a file, in stage order
first_stage=""
for stage in $stages; do
    for file in design.def insts.txt nets.txt guides.txt access.txt block.txt; do
        left=$(sha256sum < $out/a/$stage/$file | cut -c1-16)
        right=$(sha256sum < $out/b/$stage/$file | cut -c1-16)
        if [ "$left" = "$right" ]; then
            echo "same  $stage/$file $left"
        else
            echo "DIFF  $stage/$file $left $right $(diff $out/a/$stage/$file $out/b/$stage/$file | grep -c '^[<>]') lines"
            [ -z "$first_stage" ] && first_stage=$stage
        fi
    done
done
echo "first differing stage: ${first_stage:-none}"
