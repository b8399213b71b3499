#!/usr/bin/env bash
# Scan shift simulation: scripts/scan_shift.sh NETLIST CHAIN_FILE WORK_FOLDER [TILE_NETLIST]
# With TILE_NETLIST, NETLIST is the cbfp_array netlist with 16 tiles of it.
set -euo pipefail

netlist=$1
chains=$2
work=$3
tile_netlist=${4:-}
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$work"
for file in "$netlist" "$chains" $tile_netlist; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: $file is missing"
    exit 1
  fi
done

# Every flop of the netlists must stand in the chain file once. Spare
# flops (flow/lib/spares.tcl) are not counted, since their scan pins are
# tied low until an ECO uses them.
flop_pattern='^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]+ '
spare_pattern='^ *SDFH[a-z0-9]*_ASAP7_75t_[A-Z]+ \\?spare_'
count_flops() {
  grep -E "$flop_pattern" "$1" | grep -cvE "$spare_pattern" || true
}
flops=$(count_flops "$netlist")
listed=$(awk '$1 == "chain" { total += $5 } END { print total + 0 }' "$chains")
if [ -z "$tile_netlist" ]; then
  if [ "$flops" -eq 0 ] || [ "$flops" -ne "$listed" ]; then
    echo "SCAN FAIL: $netlist has $flops scan flops, $chains lists $listed"
    exit 1
  fi
else
  tile_flops=$(count_flops "$tile_netlist")
  if [ "$flops" -eq 0 ] || [ "$tile_flops" -eq 0 ] || [ $((flops + 16 * tile_flops)) -ne "$listed" ]; then
    echo "SCAN FAIL: the netlists have $flops + 16 x $tile_flops scan flops, $chains lists $listed"
    exit 1
  fi
fi

# Flop checks
#
# The chain file names a tile's flop as its tile instance, a slash and the
# flop's name inside the tile. Every other name is one escaped identifier in
# the netlist, once the database's backslashes are gone.
grep -oE '^ *cbfp_tile \\?[^ ]+' "$netlist" | awk '{ sub(/^\\/, "", $2); print $2 }' > "$work/tiles.txt" || true
awk -v tile_list="$work/tiles.txt" '
  BEGIN { while ((getline tile < tile_list) > 0) tiles[tile] = 1 }
  $1 == "chain" { chain = $2; position = 0; next }
  /^#/ || NF == 0 { next }
  {
    name = $1
    gsub(/\\/, "", name)
    path = "dut.\\" name " "
    slash = index(name, "/")
    if (slash && (substr(name, 1, slash - 1) in tiles))
      path = "dut.\\" substr(name, 1, slash - 1) " .\\" substr(name, slash + 1) " "
    printf "    check_flop(%d, %d, n, %s.QN, \"%s\");\n", chain, position, path, name
    position++
  }
' "$chains" > "$work/scan_flops.svh"

# Cells from the TT Liberty files. Yosys can't model the clock gate's
# statetable, so each gate in the netlist gets a latch-based model here.
yosys -q -p "read_liberty -ignore_miss_func $(ls $library/*_{AO,INVBUF,OA,SIMPLE}_{L,R,SL}VT_TT_nldm_*.lib.gz $library/*_SEQ_{L,R,SL}VT_TT_nldm_*.lib | tr '\n' ' '); \
  write_verilog -noattr $work/cells.v"
for gate in $(cat "$netlist" $tile_netlist | grep -oE '^ *ICG[A-Za-z0-9]*_ASAP7_75t_[A-Z]+' | sort -u); do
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

# A flop named in the chain file but missing from the netlist stops the build.
if ! iverilog -g2012 ${tile_netlist:+-DARRAY} -I "$work" -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$(dirname "$0")/scan_shift.sv" "$work/cells.v" "$work/clock_gates.v" "$netlist" $tile_netlist \
    > "$work/build.log" 2>&1; then
  head -n 20 "$work/build.log"
  echo "SCAN FAIL: the testbench doesn't build against $netlist and $chains"
  exit 1
fi
vvp -n "$work/scan_shift.vvp" +chains="$chains" | tee "$work/scan_shift.log"
grep -q "^SCAN PASS" "$work/scan_shift.log"
