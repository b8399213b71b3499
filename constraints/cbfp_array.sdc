# cbfp_array, in ps and fF; SIGNOFF_MODE selects func (default) or shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# compute and fabric clocks
if {$mode eq "shift"} {
  create_clock -name clk -period 5000 [get_ports clk]
  create_clock -name hclk -period 5000 [get_ports hclk]
} else {
  create_clock -name clk -period 1017 [get_ports clk]
  create_clock -name hclk -period 2000 [get_ports hclk]
}
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# crossings between clk and hclk
#
# Control and counter reads cross by a request and acknowledge handshake. The
# data is held steady while the request passes two synchronizer flops, so a
# bound of one compute period on every crossing path keeps the data ahead of
# the request it travels with, and the synchronizers make hold meaningless.

# Fabric to compute: request, control data and the fabric reset, bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] 1017
# Fabric to compute: the synchronizers resolve any arrival, so hold is not checked.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
# Compute to fabric: acknowledge, counter data and the compute reset, bounded to one clk period.
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] 1017
# Compute to fabric: the synchronizers resolve any arrival, so hold is not checked.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]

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

# drivers and loads
# A timing view is written without drivers, since write_timing_model would
# count the driver into every arc of the view.
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# The cells' own limit at the slow corner applies to every net, and the
# tiles' views hold their inputs to 120 ps. A limit of 150 ps on every net
# had repair at global route put buffers over the tiles' middles, beyond
# the legalizer's reach of 100 rows (DPL-0036).
set_max_transition 320 [current_design]

# port budgets
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# compute reset
#
# rst_n arrives at any time and enters only its two reset synchronizers in
# the control column. It is launched by clk at the port, so that the bound
# below has a path to act on. The launch is the ideal edge, not the mean
# arrival: the bound ignores clock latency, and a launch at the mean arrival
# would count the tree's latency as wire delay.
set_input_delay -clock clk 0 [get_ports rst_n]
# The raw reset may change in any cycle, so the wire to the synchronizers is bounded to half a compute period.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] 500
# The reset synchronizers resolve any arrival, so the raw reset has no hold check.
set_false_path -hold -from [get_ports rst_n]

# Chain 20 runs through the fabric flops; every other chain is clocked by clk.
set compute_scan_in {}
set compute_scan_out {}
for {set chain 0} {$chain < 20} {incr chain} {
  lappend compute_scan_in {*}[get_ports "scan_in\[$chain\]"]
  lappend compute_scan_out {*}[get_ports "scan_out\[$chain\]"]
}

set compute_inputs [concat [get_ports {op_valid core_stall op_code* op_acc* op_a_exp* op_b_exp* op_a_data* op_b_data* scan_en}] $compute_scan_in]
set compute_outputs [concat [get_ports {op_ready res_valid res_exp* res_data*}] $compute_scan_out]
# AHB-Lite releases hresetn synchronously to hclk, so it is timed as a bus input.
set fabric_inputs [get_ports {hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready scan_in[20]}]
set fabric_outputs [get_ports {hrdata* hreadyout hresp scan_out[20]}]

if {$mode eq "shift"} {
  set_input_delay {*}$compute -max 2000 $compute_inputs
  set_input_delay {*}$compute -min 0 $compute_inputs
  set_output_delay {*}$compute -max 2000 $compute_outputs
  set_output_delay {*}$compute -min 0 $compute_outputs
  set_input_delay {*}$fabric -max 2000 $fabric_inputs
  set_input_delay {*}$fabric -min 0 $fabric_inputs
  set_output_delay {*}$fabric -max 2000 $fabric_outputs
  set_output_delay {*}$fabric -min 0 $fabric_outputs
  return
}

# issue handshake and stall, from the issue logic across the core
set_input_delay {*}$compute -max 550 [get_ports {op_valid core_stall}]
set_input_delay {*}$compute -min 0 [get_ports {op_valid core_stall}]
set_output_delay {*}$compute -max 550 [get_ports op_ready]
set_output_delay {*}$compute -min 0 [get_ports op_ready]

# operand port, from the adjacent register file
set operands [get_ports {op_code* op_acc* op_a_exp* op_b_exp* op_a_data* op_b_data*}]
set_input_delay {*}$compute -max 410 $operands
set_input_delay {*}$compute -min 0 $operands

# result port, into the register file's write slot
set results [get_ports {res_valid res_exp* res_data*}]
set_output_delay {*}$compute -max 460 $results
set_output_delay {*}$compute -min 0 $results

# AHB-Lite and the fabric chain
set_input_delay {*}$fabric -max 1000 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs
set_output_delay {*}$fabric -max 1000 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# compute chains
#
# The chains carry no data in functional mode, so their ends keep a bound
# there with a token 10 ps outside and the rest of the period for the wires
# across the die. A chain of tiles runs from the west edge to row 0 of its
# column and back from row 3.
set_input_delay {*}$compute -max 10 $compute_scan_in
set_input_delay {*}$compute -min 0 $compute_scan_in
set_output_delay {*}$compute -max 10 $compute_scan_out
set_output_delay {*}$compute -min 0 $compute_scan_out

# scan_en changes only between shift and capture. Functional mode holds it
# by case analysis, and the flow, which times it, leaves the whole period to
# its buffer tree across the die.
set_input_delay {*}$compute 0 [get_ports scan_en]
