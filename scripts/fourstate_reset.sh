#!/bin/sh
# usage: scripts/fourstate_reset.sh [rtl directory]
cd "$(dirname "$0")/.."
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
rtl=${1:-rtl}
out=${CHECKS_BUILD:-build/checks}/fourstate
rm -rf $out
mkdir -p $out

# The clock gate wrapper names the LVT gate, and the platform ships RVT models
# only, so the RVT model is renamed into the build area.
sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v > $out/seq_lvt.v

iverilog -g2005 -o $out/sim -s fourstate_reset_tb scripts/fourstate_reset_tb.v $rtl/*.v $out/seq_lvt.v \
    2>&1 | grep -v "sorry: ifnone with an edge-sensitive path"
vvp -n $out/sim > $out/sim.log 2>&1
cat $out/sim.log

if grep -q "^PASS fourstate_reset" $out/sim.log; then
    exit 0
fi
grep -q "^FAIL fourstate_reset" $out/sim.log || echo "FAIL fourstate_reset: simulation did not finish"
exit 1
