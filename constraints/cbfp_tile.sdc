# cbfp_tile, in ps and fF; SIGNOFF_MODE selects func (default) or shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

proc slot_ports {names slots} {
  set ports {}
  foreach name $names {
    foreach slot $slots {
      for {set bit [expr {32 * $slot}]} {$bit < 32 * ($slot + 1)} {incr bit} {
        lappend ports {*}[get_ports "$name\[$bit\]"]
      }
    }
  }
  return $ports
}

# compute clock
if {$mode eq "shift"} {
  create_clock -name clk -period 5000 [get_ports clk]
} else {
  create_clock -name clk -period 1017 [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# scan enable
#
# The flow reads this file with no mode and leaves scan_en free, so that its
# net is buffered and timed like any other. Sign-off's modes hold it.
if {[info exists ::env(SIGNOFF_MODE)]} {
  if {$mode eq "shift"} {
    # Shift holds scan_en high: every flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
  } else {
    # Functional mode holds scan_en low, so scan inputs and clock gate overrides are idle.
    set_case_analysis 0 [get_ports scan_en]
  }
}

# input transition and loads
#
# Setup: every input but the clock is closed at a 120 ps transition, and
# the tile's views carry it as each input's max_transition, so the array
# holds every tile pin to it and the view and flat timing take the tile's
# input paths at about the same slew. A driving cell would instead be
# counted into every arc of the view by write_timing_model. At 60 ps, 1,304
# tile pins of the placed array were over the limit, most of them operand
# feedthroughs between rows at 100 to 120 ps.
#
# Hold: the inputs are closed at a 5 ps edge with no driver delay, which is
# earlier than any repeater of the array delivers. Sign-off drives each
# input by a BUFx4 (about 7 ps), and tile-route-3, closed for hold at
# 120 ps as well, missed hold there by 4.3 ps on eight input paths.
set ::input_transition_budget 120
set ::input_transition_sharp 5
set_input_transition -max $::input_transition_budget [all_inputs -no_clocks]
set_input_transition -min $::input_transition_sharp [all_inputs -no_clocks]
set_load 4 [all_outputs]

# port budgets
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

if {$mode eq "shift"} {
  set_input_delay {*}$outside -max 2000 [all_inputs -no_clocks]
  set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 2000 [all_outputs]
  set_output_delay {*}$outside -min 0 [all_outputs]
  return
}

# The budgets below come from the array's floorplan: tiles of about 70 x 67 um
# in a 4x4 array with 10 um channels, the port and result registers (P, Q) in
# a 12 um strip south of the array and the control column to the west.
#
#   P to the south pins of row 0, clock to output and strip wire    60
#   one crossing: a channel (15) and a tile's feedthrough (100)    115
#   own operands, slot 0, at row 3: 60 + 3 * 115 = 405             410 in
#   operand feedthrough: latest entry is slot 1 at row 2,
#     60 + 2 * 115 = 290; 1017 - 30 - 100 - 290 = 597             290 in, 597 out
#   result from S to Q: 1017 - 30 = 987, of which the strip wire
#     and Q setup take 50 and each crossing 115
#   own result, slot 0, from row 3: 3 * 115 + 50 = 395            400 out
#   result feedthrough: latest entry is row 3's result at row 0,
#     (987 - 400) + 15 + 2 * 115 = 832; 887 - 832 = 55             832 in, 55 out
#   lane_sat to the control column, alongside the result           400 out
#   ctl_* and rst_n from the top's registers over up to 350 um     300 in
#   lane_count to the row minimum (X1): 250 wire, 200 minimum,
#     30 setup                                                      500 out
#   scan chain to the neighbouring tile of the column              300 in, 300 out
#
# ctl_shift is the late input of stage R; the other ctl_* go straight into T1.

set own_operands [slot_ports {south_a south_b} 0]
set_input_delay {*}$outside -max 410 $own_operands
set_input_delay {*}$outside -min 0 $own_operands

set passing_operands [slot_ports {south_a south_b} {1 2 3}]
set_input_delay {*}$outside -max 290 $passing_operands
set_input_delay {*}$outside -min 0 $passing_operands
set_output_delay {*}$outside -max 597 [get_ports {north_a* north_b*}]
set_output_delay {*}$outside -min 0 [get_ports {north_a* north_b*}]

set_output_delay {*}$outside -max 400 [concat [slot_ports south_res 0] [get_ports lane_sat*]]
set_output_delay {*}$outside -min 0 [concat [slot_ports south_res 0] [get_ports lane_sat*]]

set_input_delay {*}$outside -max 832 [get_ports north_res*]
set_input_delay {*}$outside -min 0 [get_ports north_res*]
set_output_delay {*}$outside -max 55 [slot_ports south_res {1 2 3}]
set_output_delay {*}$outside -min 0 [slot_ports south_res {1 2 3}]

set_input_delay {*}$outside -max 300 [get_ports {ctl_* rst_n}]
set_input_delay {*}$outside -min 0 [get_ports {ctl_* rst_n}]

set_output_delay {*}$outside -max 500 [get_ports lane_count*]
set_output_delay {*}$outside -min 0 [get_ports lane_count*]

set_input_delay {*}$outside -max 300 [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max 300 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
