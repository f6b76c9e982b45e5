#!/bin/sh
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CHECKS_BUILD=${CHECKS_BUILD:-build/checks}
logs=$CHECKS_BUILD/logs
cases=$CHECKS_BUILD/cases
mkdir -p $logs $cases
sta="sta -no_init -no_splash -exit -threads 4"
misses=0

# A bad input must fail for its own reason, after its case was written.
expect() {
    want=$1 name=$2 reason=$3
    shift 3
    if "$@" > $logs/$name.log 2>&1; then result=pass; else result=fail; fi
    if [ $result = $want ] && { [ $want = pass ] || { grep -q "case ready" $logs/$name.log \
            && grep -q "^FAIL .*$reason" $logs/$name.log; }; }; then
        echo "ok    $name ($result)"
    else
        echo "MISS  $name (wanted $want, see $logs/$name.log)"
        misses=$((misses + 1))
    fi
}

# good inputs, every mode and corner
expect pass flat_timing "" scripts/flat_checks.sh timing
expect pass clock_skew "" scripts/flat_checks.sh skew

# flat timing
tclsh tests/cases/flat_sdc.tcl period > $logs/flat_period_make.log 2>&1
expect fail flat_period "setup slack" sh -c "cat $logs/flat_period_make.log; \
    CHECKS_BUILD=$cases FLAT_SDC=$cases/flat_period.sdc $sta scripts/flat_timing.tcl"

tclsh tests/cases/flat_sdc.tcl nomatch > $logs/flat_nomatch_make.log 2>&1
expect fail flat_nomatch "messages while reading the constraints" sh -c "cat $logs/flat_nomatch_make.log; \
    CHECKS_BUILD=$cases FLAT_SDC=$cases/flat_nomatch.sdc $sta scripts/flat_timing.tcl"

tclsh tests/cases/flat_spef_drop.tcl > $logs/flat_spef_drop_make.log 2>&1
expect fail flat_spef_drop "nets without parasitics" sh -c "cat $logs/flat_spef_drop_make.log; \
    CHECKS_BUILD=$cases FLAT_TILE_SPEF=$cases/flat_spef_drop.spef $sta scripts/flat_timing.tcl"

rm -f $cases/absent.spef && echo "case ready" > $logs/flat_missing_make.log
expect fail flat_missing "missing $cases/absent.spef" sh -c "cat $logs/flat_missing_make.log; \
    CHECKS_BUILD=$cases FLAT_CLUSTER_SPEF=$cases/absent.spef $sta scripts/flat_timing.tcl"

# clock skew and the tile's insertion delay
tclsh tests/cases/flat_clock_late.tcl cluster > $logs/tile5_clock_late_make.log 2>&1
expect fail tile5_clock_late "cluster-wide skew" sh -c "cat $logs/tile5_clock_late_make.log; \
    CHECKS_BUILD=$cases FLAT_CORNER=fast FLAT_CLUSTER_NETLIST=$cases/tile5_clock_late.v FLAT_CLUSTER_SPEF=$cases/tile5_clock_late.spef \
    $sta scripts/clock_skew.tcl"

tclsh tests/cases/flat_clock_late.tcl tile > $logs/tile_clock_late_make.log 2>&1
expect fail tile_clock_late "insertion" sh -c "cat $logs/tile_clock_late_make.log; \
    CHECKS_BUILD=$cases FLAT_CORNER=slow FLAT_TILE_NETLIST=$cases/tile_clock_late.v FLAT_TILE_SPEF=$cases/tile_clock_late.spef \
    $sta scripts/clock_skew.tcl"

echo "$misses missed"
[ $misses -eq 0 ]
