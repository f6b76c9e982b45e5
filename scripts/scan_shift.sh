#!/bin/sh
# usage: scripts/scan_shift.sh [tile database or netlist]
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
input=${1:-build/dfc_tile/3_place.odb}
out=${CHECKS_BUILD:-build/checks}/scan_shift
chains=${SCAN_CHAINS:-build/dfc_tile/scan_chains.txt}
rm -rf $out
mkdir -p $out

# netlist from a database, taps left out
netlist=$input
case $input in
*.odb)
    netlist=$out/dfc_tile.v
    printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $input $netlist \
        | openroad -no_init -exit -threads 4 > $out/netlist.log 2>&1
    if [ ! -s $netlist ]; then
        cat $out/netlist.log
        echo "FAIL scan_shift: no netlist written from $input"
        exit 1
    fi
    ;;
esac

# The platform ships RVT models only. LVT and SLVT cells get renamed copies,
# whose primitives are skipped by the models' own include guards.
models=""
for file in $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v; do
    name=$(basename $file .v)
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $file > $out/${name}_L.v
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $file > $out/${name}_SL.v
    models="$models $file $out/${name}_L.v $out/${name}_SL.v"
done

lengths=$(awk '$1 <= 3 { count[$1]++ } END { for (c = 0; c < 4; c++) printf " +length%d=%d", c, count[c] }' $chains)
echo "chain lengths from $chains:$lengths"

iverilog -g2005 -o $out/sim -s scan_shift_tb scripts/scan_shift_tb.v $netlist $models \
    2>&1 | grep -v "sorry: ifnone with an edge-sensitive path"
vvp -n $out/sim $lengths > $out/sim.log 2>&1
cat $out/sim.log

if grep -q "^PASS scan_shift" $out/sim.log; then
    exit 0
fi
grep -q "^FAIL scan_shift" $out/sim.log || echo "FAIL scan_shift: simulation did not finish"
exit 1
