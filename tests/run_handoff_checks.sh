#!/bin/sh
cd "$(dirname "$0")/.."
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export CHECKS_BUILD=${CHECKS_BUILD:-build/checks}
export PINS_ODB=${PINS_ODB:-build/dfc_cluster/6_final.odb}
export PINS_LEF_GOOD=${PINS_LEF_GOOD:-build/dfc_cluster/dfc_cluster.lef}
export HANDOFF_OUT=${HANDOFF_OUT:-build/handoff}
logs=$CHECKS_BUILD/logs
cases=$CHECKS_BUILD/cases
mkdir -p $logs $cases
openroad="openroad -no_init -exit -threads 4"
sta="sta -no_init -no_splash -exit -threads 4"
misses=0

# A bad input must fail for the reason given, after its case was written.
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

# pin order, on the layout and on the abstract, which must give one table
expect pass pins_odb "" env PINS_CSV=$cases/pins_odb.csv $openroad scripts/pin_order.tcl
expect pass pins_lef "" env PINS_LEF=$PINS_LEF_GOOD PINS_CSV=$cases/pins_lef.csv $openroad scripts/pin_order.tcl
expect pass pins_same "" cmp $cases/pins_odb.csv $cases/pins_lef.csv

$openroad tests/cases/pins_swapped_moved.tcl > $logs/pins_swapped_moved_make.log 2>&1
expect fail pins_moved "pin_edge: 1 pins off the south edge (scan_clk (north))" sh -c "cat $logs/pins_swapped_moved_make.log; \
    PINS_ODB=$cases/pins_swapped_moved.odb PINS_CSV=$cases/bad.csv $openroad scripts/pin_order.tcl"
expect fail pins_swapped "pin_order: south pin 4 from the west is link_in0_data\[4\]" sh -c "cat $logs/pins_swapped_moved_make.log; \
    PINS_ODB=$cases/pins_swapped_moved.odb PINS_CSV=$cases/bad.csv $openroad scripts/pin_order.tcl"

$openroad tests/cases/pins_missing.tcl > $logs/pins_missing_make.log 2>&1
expect fail pins_missing "pins_present: .* 1 missing (cluster_id\[2\])" sh -c "cat $logs/pins_missing_make.log; \
    PINS_ODB=$cases/pins_missing.odb PINS_CSV=$cases/bad.csv $openroad scripts/pin_order.tcl"

PINS_LEF=$PINS_LEF_GOOD tclsh tests/cases/pins_lef_swapped.tcl > $logs/pins_lef_swapped_make.log 2>&1
expect fail pins_lef_swapped "pin_order: south pin 184 from the west is link_out1_valid" sh -c "cat $logs/pins_lef_swapped_make.log; \
    PINS_LEF=$cases/pins_lef_swapped.lef PINS_CSV=$cases/bad.csv $openroad scripts/pin_order.tcl"

tclsh tests/cases/pins_doc_gap.tcl > $logs/pins_doc_gap_make.log 2>&1
expect fail pins_doc_gap "can't read the row \"1 to 47" sh -c "cat $logs/pins_doc_gap_make.log; \
    PINS_DOC=$cases/pins_doc_gap.rst PINS_CSV=$cases/bad.csv $openroad scripts/pin_order.tcl"

rm -f $cases/absent.odb && echo "case ready" > $logs/pins_absent_make.log
expect fail pins_absent "missing $cases/absent.odb" sh -c "cat $logs/pins_absent_make.log; \
    PINS_ODB=$cases/absent.odb PINS_CSV=$cases/bad.csv $openroad scripts/pin_order.tcl"

# timing reports, one good session and the inputs they must refuse
expect pass timing_tile "" env REPORT_LEVEL=dfc_tile REPORT_MODE=func REPORT_CORNER=fast REPORT_OUT=$cases/timing \
    $openroad scripts/timing_report.tcl

rm -f $cases/absent.spef && echo "case ready" > $logs/timing_absent_make.log
expect fail timing_absent "missing $cases/absent.spef" sh -c "cat $logs/timing_absent_make.log; \
    REPORT_LEVEL=dfc_cluster REPORT_SPEF=$cases/absent.spef REPORT_OUT=$cases/timing $openroad scripts/timing_report.tcl"

tclsh tests/cases/flat_spef_drop.tcl > $logs/timing_spef_drop_make.log 2>&1
expect fail timing_spef_drop "drivers without parasitics" sh -c "cat $logs/timing_spef_drop_make.log; \
    REPORT_LEVEL=dfc_tile REPORT_SPEF=$cases/flat_spef_drop.spef REPORT_OUT=$cases/timing $openroad scripts/timing_report.tcl"

tclsh tests/cases/flat_sdc.tcl nomatch > $logs/timing_nomatch_make.log 2>&1
expect fail timing_nomatch "messages while reading the constraints" sh -c "cat $logs/timing_nomatch_make.log; \
    REPORT_LEVEL=dfc_cluster REPORT_SDC=$cases/flat_nomatch.sdc REPORT_OUT=$cases/timing $openroad scripts/timing_report.tcl"

# resolved SDCs, each alone in sta at SS and FF, and two that must be refused
for level in dfc_tile dfc_cluster; do
    for mode in func shift; do
        for corner in slow fast; do
            expect pass sdc_${level}_${mode}_$corner "" env SDC_LEVEL=$level SDC_MODE=$mode SDC_CORNER=$corner \
                $sta scripts/handoff_sdc_check.tcl
        done
    done
done

tclsh tests/cases/handoff_sdc.tcl unreferenced > $logs/sdc_unreferenced_make.log 2>&1
expect fail sdc_unreferenced "reference_pin missing on 1 of the ports with a delay (tok_in_valid)" sh -c \
    "cat $logs/sdc_unreferenced_make.log; SDC_FILE=$cases/handoff_sdc_unreferenced.sdc $sta scripts/handoff_sdc_check.tcl"

tclsh tests/cases/handoff_sdc.tcl sourced > $logs/sdc_sourced_make.log 2>&1
expect fail sdc_sourced "commands outside SDC: source, at_mean_arrival" sh -c \
    "cat $logs/sdc_sourced_make.log; SDC_FILE=$cases/handoff_sdc_sourced.sdc $sta scripts/handoff_sdc_check.tcl"

echo "$misses missed"
[ $misses -eq 0 ]
