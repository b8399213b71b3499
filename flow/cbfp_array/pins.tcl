# cbfp_array pins, from the pin order

source $::env(PROJECT_DIR)/flow/lib/pins.tcl

set order $::env(PIN_ORDER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# Each column's lanes sit straight under the south pins of its row-0 tile, at
# the same pitch, so the operand and result nets run straight up on M5.
set tile [[ord::get_db] findMaster cbfp_tile]
set first_pin [[[$tile findMTerm {south_a[0]}] getBBox] xCenter]
set pitch [expr {([[[$tile findMTerm {south_b[0]}] getBBox] xCenter] - $first_pin) / double($dbu)}]
foreach inst [$block getInsts] {
  if {[regexp {g_column\\?\[(\d)\\?\]\.g_row\\?\[0\\?\]} [$inst getName] -> column]} {
    set first [expr {([lindex [$inst getOrigin] 0] + $first_pin) / double($dbu)}]
    place_pin_group $order south column$column M5 $first $pitch
  }
}

# Operation fields and the result's valid and exponent under the control column
place_pin_group $order south fields M5 2.172 0.432

# West: issue handshake at the south end next to the port register, the
# compute clock mid-west, then the AHB-Lite port and scan.
set pitch 0.48
place_pin_group $order west issue M4 [expr {0.012 + 0.048 * round(16.0 / 0.048)}] $pitch
place_pin_group $order west clock M4 [expr {0.012 + 0.048 * round($height / 2 / 0.048)}] $pitch
place_pin_group $order west fabric M4 [expr {0.012 + 0.048 * round(($height / 2 + 10) / 0.048)}] $pitch
set fabric [pin_group_size $order west fabric]
place_pin_group $order west scan M4 [expr {0.012 + 0.048 * round(($height / 2 + 15) / 0.048) + $fabric * $pitch}] $pitch

check_pins_placed
