#!/bin/sh
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CHECKS_BUILD=${CHECKS_BUILD:-build/checks}
logs=$CHECKS_BUILD/logs
mkdir -p $logs $CHECKS_BUILD/cases
openroad="openroad -no_init -exit -threads 4"
misses=0

expect() {
    want=$1 name=$2
    shift 2
    if "$@" > $logs/$name.log 2>&1; then result=pass; else result=fail; fi
    if [ $result = $want ] && { [ $want = pass ] || grep -q "case ready" $logs/$name.log; }; then
        echo "ok    $name ($result)"
    else
        echo "MISS  $name (wanted $want, see $logs/$name.log)"
        misses=$((misses + 1))
    fi
}

# four-state reset
rm -rf $CHECKS_BUILD/cases/rtl
cp -r rtl $CHECKS_BUILD/cases/rtl
patch -d $CHECKS_BUILD/cases -p1 < tests/cases/fourstate_buffer_valid_unreset.patch > $logs/buffer_valid_unreset_make.log 2>&1 \
    && echo "case ready" >> $logs/buffer_valid_unreset_make.log
expect pass fourstate scripts/fourstate_reset.sh
expect fail buffer_valid_unreset sh -c "cat $logs/buffer_valid_unreset_make.log; scripts/fourstate_reset.sh $CHECKS_BUILD/cases/rtl"

# scan shift
$openroad tests/cases/scan_si_swapped.tcl > $logs/scan_si_swapped_make.log 2>&1
expect pass scan_shift scripts/scan_shift.sh
expect fail scan_si_swapped sh -c "cat $logs/scan_si_swapped_make.log; scripts/scan_shift.sh $CHECKS_BUILD/cases/scan_si_swapped.v"

# SLVT share
$openroad tests/cases/slvt_heavy.tcl > $logs/slvt_heavy_make.log 2>&1
expect pass slvt_tile $openroad scripts/slvt_share.tcl
expect fail slvt_heavy sh -c "cat $logs/slvt_heavy_make.log; SLVT_ODB=$CHECKS_BUILD/cases/slvt_heavy.odb $openroad scripts/slvt_share.tcl"

# select order sets of the testbench
expect pass select_sets python3 scripts/select_sets.py --check tb/dfc_cluster_tb.sv
expect fail select_sets_short sh -c "echo case ready; python3 scripts/select_sets.py --check tests/cases/select_sets_short.sv"

echo "$misses missed"
[ $misses -eq 0 ]
