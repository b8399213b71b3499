#!/usr/bin/env bash
# Scan shift simulation: scripts/scan_shift.sh NETLIST CHAIN_FILE WORK_FOLDER
set -euo pipefail

netlist=$1
chains=$2
work=$3
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"
for file in "$netlist" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: $file is missing"
    exit 1
  fi
done

# Every flop of the netlist must stand in the chain file once.
flops=$(grep -cE '^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]+ ' "$netlist" || true)
listed=$(awk '$1 == "chain" { total += $5 } END { print total + 0 }' "$chains")
if [ "$flops" -eq 0 ] || [ "$flops" -ne "$listed" ]; then
  echo "SCAN FAIL: $netlist has $flops scan flops, $chains lists $listed"
  exit 1
fi

# Cells from the TT Liberty files. Yosys can't model the clock gate's
# statetable, so each gate in the netlist gets a latch-based model here.
yosys -q -p "read_liberty -ignore_miss_func $(ls $library/*_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib.gz $library/*_SEQ_{L,R,SL}VT_TT_nldm_*.lib | tr '\n' ' '); \
  write_verilog -noattr $work/cells.v"
for gate in $(grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' "$netlist" | sort -u); do
  cat <<EOF
module $gate (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done > "$work/clock_gates.v"

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$(dirname "$0")/scan_shift.sv" "$work/cells.v" "$work/clock_gates.v" "$netlist"
vvp -n "$work/scan_shift.vvp" +chains="$chains" | tee "$work/scan_shift.log"
grep -q "^SCAN PASS" "$work/scan_shift.log"
