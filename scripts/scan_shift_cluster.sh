#!/bin/sh
# usage: scripts/scan_shift_cluster.sh [cluster netlist or database] [tile netlist or database]
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
cluster=${1:-build/dfc_cluster/6_final.v}
tile=${2:-build/dfc_tile/6_final.v}
cluster_chains=${CLUSTER_SCAN_CHAINS:-build/dfc_cluster/scan_chains.txt}
tile_chains=${TILE_SCAN_CHAINS:-build/dfc_tile/scan_chains.txt}
out=${CHECKS_BUILD:-build/checks}/scan_shift_cluster
rm -rf $out
mkdir -p $out

for file in $cluster $tile $cluster_chains $tile_chains; do
    if [ ! -f $file ]; then
        echo "FAIL scan_shift_cluster: $file does not exist"
        exit 1
    fi
done

# netlists from databases, physical cells left out
write_netlist() {
    printf 'read_db %s\nwrite_verilog -remove_cells {TAPCELL* FILLER* DECAP*} %s\n' $1 $2 \
        | openroad -no_init -exit -threads 4 > $2.log 2>&1
    if [ ! -s $2 ]; then
        cat $2.log
        echo "FAIL scan_shift_cluster: no netlist written from $1"
        exit 1
    fi
}

cluster_netlist=$cluster
case $cluster in
*.odb)
    cluster_netlist=$out/dfc_cluster.v
    write_netlist $cluster $cluster_netlist
    ;;
esac
tile_netlist=$tile
case $tile in
*.odb)
    tile_netlist=$out/dfc_tile.v
    write_netlist $tile $tile_netlist
    ;;
esac

# The platform ships RVT models only. LVT and SLVT cells get renamed copies,
# whose primitives are skipped by the models' own include guards. The empty
# modules stand for fillers and taps in a netlist written by the flow.
models=""
for file in $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_*.v $FLOW_HOME/platforms/asap7/verilog/stdcell/empty.v; do
    name=$(basename $file .v)
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $file > $out/${name}_L.v
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_SL/g' $file > $out/${name}_SL.v
    models="$models $file $out/${name}_L.v $out/${name}_SL.v"
done

# chain 4k+c is chain c of u_tile<k>, and chains 32 to 35 are the cluster's own
lengths=$(awk -v tile_file=$tile_chains '
    FILENAME == tile_file { tile[$1]++; next }
    { top[$1]++ }
    END {
        for (k = 0; k < 8; k++)
            for (c = 0; c < 4; c++)
                printf " +length%d=%d", 4 * k + c, tile[c]
        for (c = 32; c < 36; c++)
            printf " +length%d=%d", c, top[c]
    }' $tile_chains $cluster_chains)
echo "cluster netlist $cluster_netlist, tile netlist $tile_netlist"
echo "chain lengths from $tile_chains and $cluster_chains:$lengths"

iverilog -g2005 -o $out/sim -s scan_shift_cluster_tb scripts/scan_shift_cluster_tb.v \
    $cluster_netlist $tile_netlist $models 2>&1 | grep -v "sorry: ifnone with an edge-sensitive path"
vvp -n $out/sim $lengths > $out/sim.log 2>&1
cat $out/sim.log

if grep -q "^PASS scan_shift_cluster" $out/sim.log; then
    exit 0
fi
grep -q "^FAIL scan_shift_cluster" $out/sim.log || echo "FAIL scan_shift_cluster: simulation did not finish"
exit 1
