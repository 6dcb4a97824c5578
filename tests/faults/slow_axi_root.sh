#!/bin/bash
# deliberate test bug: the axi_clk root buffers become hold buffers, so the axi_clk registers
# are clocked far later than the clk registers that they exchange data with
# usage: slow_axi_root.sh NETLIST
set -euo pipefail

netlist=$1
pattern='^\( *\)BUFx12f_ASAP7_75t_L \(clkbuf_axi_clk_root[0-9]* \)'
count=$(grep -c "$pattern" "$netlist" || true)
if [ "$count" -eq 0 ]; then
    echo "no axi_clk root buffer in $netlist"
    exit 1
fi
sed -i "s/$pattern/\1HB1xp67_ASAP7_75t_L \2/" "$netlist"
echo "$count axi_clk root buffers are hold buffers"
