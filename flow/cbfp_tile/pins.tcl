# cbfp_tile pins, from the pin order

source $::env(PROJECT_DIR)/flow/lib/pins.tcl

set order $::env(PIN_ORDER)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {[[$block getDieArea] dx] / double($dbu)}]
set height [expr {[[$block getDieArea] dy] / double($dbu)}]

# South and north slots, three M5 tracks apart and centred. Both edges start
# at the same x, so north slot j sits over south slot j.
set pitch 0.144
set span [expr {([pin_group_size $order south slots] - 1) * $pitch}]
set first [expr {0.012 + 0.048 * round(($width - $span) / 2 / 0.048)}]
place_pin_group $order south slots M5 $first $pitch
place_pin_group $order north slots M5 $first $pitch

# West: clock and reset at mid-height, lane outputs and control below, scan above
set pitch 0.48
set middle [expr {0.012 + 0.048 * round($height / 2 / 0.048)}]
place_pin_group $order west clock M4 $middle $pitch
set control [pin_group_size $order west control]
place_pin_group $order west control M4 [expr {$middle - $control * $pitch}] $pitch
place_pin_group $order west scan M4 [expr {$middle + 2 * $pitch}] $pitch

check_pins_placed
