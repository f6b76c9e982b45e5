#!/bin/sh
# usage: scripts/flat_checks.sh timing|skew
# The FLAT_* variables of scripts/flat.mk name the inputs. Two sessions run at a time.
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CHECKS_BUILD=${CHECKS_BUILD:-build/checks}

case $1 in
timing)
    check=flat_timing
    script=scripts/flat_timing.tcl
    out=$CHECKS_BUILD/flat
    sessions="func:slow func:typical func:fast shift:slow shift:typical shift:fast"
    ;;
skew)
    check=clock_skew
    script=scripts/clock_skew.tcl
    out=$CHECKS_BUILD/skew
    sessions="func:slow func:fast"
    ;;
*)
    echo "usage: $0 timing|skew"
    exit 2
    ;;
esac
mkdir -p $out

run() {
    FLAT_MODE=${1%:*} FLAT_CORNER=${1#*:} sta -no_init -no_splash -exit -threads 4 $script \
        > $out/${1%:*}_${1#*:}.log 2>&1
}

set -- $sessions
while [ $# -gt 0 ]; do
    run $1 &
    if [ $# -gt 1 ]; then
        run $2 &
        shift
    fi
    shift
    wait
done

# A session that ends without its own line has failed too.
failures=0
for session in $sessions; do
    log=$out/${session%:*}_${session#*:}.log
    line=$(grep -E "^(PASS|FAIL) " $log | tail -1)
    if [ -z "$line" ]; then
        line="FAIL $check ${session%:*} ${session#*:}: no result, see $log"
    fi
    echo "$line"
    case $line in
    PASS*) ;;
    *) failures=$((failures + 1)) ;;
    esac
done
[ $failures -eq 0 ]
