#!/bin/sh
# The skew measurement must report a deeper axi_clk tree as later, and fail where it finds no crossing
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
case_dir=$root/tests/cases/axi_skew_measure
work=$root/build/scan_sta/cases/axi_skew_measure
mkdir -p "$work"

# A core_clk register feeding an axi_clk register that feeds a core_clk register, with BUFFERS on the axi_clk tree
# (with none, the middle register is on core_clk too)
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
    if [ "$buffers" -eq 0 ]; then previous=core_tree; fi
    echo " BUFx2_ASAP7_75t_R core_root (.A(core_clk), .Y(core_tree));"
    echo " DFFHQNx1_ASAP7_75t_R core_launch (.CLK(core_tree), .D(d), .QN(core_q));"
    echo " DFFHQNx1_ASAP7_75t_R axi_register (.CLK($previous), .D(core_q), .QN(axi_q));"
    echo " DFFHQNx1_ASAP7_75t_R core_capture (.CLK(core_tree), .D(axi_q), .QN(q));"
    echo "endmodule"
}
crossing 1 > "$work/balanced.v"
crossing 8 > "$work/late.v"
crossing 0 > "$work/none.v"

for netlist in balanced late none; do
    tclsh "$root/scripts/axi_skew.tcl" -netlist "$work/$netlist.v" -spef "$case_dir/wires.spef" \
        -sdc "$case_dir/constraints.sdc" -threads 1 ${AXI_SKEW_TILE_LIB:+-tile_lib "$AXI_SKEW_TILE_LIB"} -work "$work/$netlist" > "$work/$netlist.log" 2>&1
    echo $? > "$work/$netlist.status"
done
for netlist in balanced late; do
    if [ "$(cat "$work/$netlist.status")" -ne 0 ] || ! grep -q "^AXI_SKEW MEASURED" "$work/$netlist.log"; then
        echo "FAIL axi_skew_measure: the $netlist crossing was not measured (log $work/$netlist.log)"
        exit 1
    fi
done
skew() {
    awk '$1 == "SS" && $2 == "core_clk" && $3 == "axi_clk" { print $6; exit }' "$work/$1.log"
}
balanced=$(skew balanced)
late=$(skew late)
if [ -z "$balanced" ] || [ -z "$late" ] || ! awk -v b="$balanced" -v l="$late" 'BEGIN { exit !(l - b > 50) }'; then
    echo "FAIL axi_skew_measure: the late axi_clk tree reads $late ps against $balanced ps (logs in $work)"
    exit 1
fi
if [ "$(cat "$work/none.status")" -eq 0 ] || ! grep -q "^AXI_SKEW FAIL" "$work/none.log"; then
    echo "FAIL axi_skew_measure: a netlist with no crossing was not rejected (log $work/none.log)"
    exit 1
fi
echo "ok axi_skew_measure: core_clk to axi_clk at SS $balanced ps with one buffer, $late ps with eight"
