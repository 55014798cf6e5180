#!/bin/sh
# The skew check must fail on a crossing whose axi_clk tree is eight buffers deep, and pass it with one
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=$root/tests/cases/axi_skew_late_axi
work=$root/build/scan_sta/cases/axi_skew_late_axi
mkdir -p "$work"

# A core_clk register feeding an axi_clk register that feeds a core_clk register, with BUFFERS on the axi_clk tree
crossing() {
    buffers=$1
    echo "module fec_top (core_clk, axi_clk, d, q);"
    echo " input core_clk;"
    echo " input axi_clk;"
    echo " input d;"
    echo " output q;"
    echo " wire core_tree;"
    echo " wire core_q;"
    echo " wire axi_q;"
    previous=axi_clk
    index=1
    while [ "$index" -le "$buffers" ]; do
        echo " wire axi_tree$index;"
        echo " BUFx2_ASAP7_75t_R axi_root$index (.A($previous), .Y(axi_tree$index));"
        previous=axi_tree$index
        index=$((index + 1))
    done
    echo " BUFx2_ASAP7_75t_R core_root (.A(core_clk), .Y(core_tree));"
    echo " DFFHQNx1_ASAP7_75t_R core_launch (.CLK(core_tree), .D(d), .QN(core_q));"
    echo " DFFHQNx1_ASAP7_75t_R axi_register (.CLK($previous), .D(core_q), .QN(axi_q));"
    echo " DFFHQNx1_ASAP7_75t_R core_capture (.CLK(core_tree), .D(axi_q), .QN(q));"
    echo "endmodule"
}
crossing 1 > "$work/balanced.v"
crossing 8 > "$work/late.v"

for netlist in balanced late; do
    tclsh "$root/scripts/axi_skew.tcl" -netlist "$work/$netlist.v" -spef "$case_dir/wires.spef" \
        -sdc "$case_dir/constraints.sdc" -threads 1 -work "$work/$netlist" > "$work/$netlist.log" 2>&1
    echo $? > "$work/$netlist.status"
done
if [ "$(cat "$work/balanced.status")" -ne 0 ]; then
    echo "FAIL axi_skew_late_axi: the balanced crossing failed (log $work/balanced.log)"
    exit 1
fi
if [ "$(cat "$work/late.status")" -eq 0 ] || ! grep -q "^AXI_SKEW FAIL (tree skew above" "$work/late.log"; then
    echo "FAIL axi_skew_late_axi: the late axi_clk tree was not caught (log $work/late.log)"
    exit 1
fi
echo "ok axi_skew_late_axi: $(grep -m 1 "^axi_skew: core_clk to axi_clk" "$work/late.log")"
