#!/usr/bin/env bash
# Scan shift simulation of the top: scripts/scan_shift_array.sh TOP_NETLIST TILE_NETLIST CHAIN_FILE WORK_FOLDER
set -euo pipefail

netlist=$1
tile_netlist=$2
chains=$3
work=$4
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"

# Every flop of the top and of its 16 tiles must stand in the chain file once.
flop_pattern='^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]+ '
own=$(grep -cE "$flop_pattern" "$netlist" || true)
tile=$(grep -cE "$flop_pattern" "$tile_netlist" || true)
flops=$((own + 16 * tile))
listed=$(awk '$1 == "chain" { total += $5 } END { print total + 0 }' "$chains")
if [ "$own" -eq 0 ] || [ "$tile" -eq 0 ] || [ "$flops" -ne "$listed" ]; then
  echo "SCAN FAIL: the netlists have $own + 16 x $tile scan flops, $chains lists $listed"
  exit 1
fi

# Cells from the TT Liberty files, with a latch-based model of each clock
# gate, whose statetable Yosys can't read.
yosys -q -p "read_liberty -ignore_miss_func $(ls $library/*_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib.gz $library/*_SEQ_{L,R,SL}VT_TT_nldm_*.lib | tr '\n' ' '); \
  write_verilog -noattr $work/cells.v"
for gate in $(cat "$netlist" "$tile_netlist" | grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' | sort -u); do
  cat <<MODEL
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
MODEL
done > "$work/clock_gates.v"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_array_tb \
  "$(dirname "$0")/scan_shift_array.sv" "$work/cells.v" "$work/clock_gates.v" "$netlist" "$tile_netlist"
vvp -n "$work/scan_shift.vvp" +chains="$chains" | tee "$work/scan_shift.log"
grep -q "^SCAN PASS" "$work/scan_shift.log"
