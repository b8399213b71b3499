include = "signoff/cbfp_tile.limits.toml"
design = "designs/cbfp_tile.json"

[files]
synth = "build/cbfp_tile/results/asap7/cbfp_tile/base/1_2_yosys.v"
odb = "build/cbfp_tile/results/asap7/cbfp_tile/base/6_final.odb"
gds = "build/cbfp_tile/results/asap7/cbfp_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cbfp_tile.sdc", "constraints/cbfp_tile_drivers.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbfp_tile.sdc", "constraints/cbfp_tile_drivers.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after placement"

# Directed runs on the operand hold and the rotation path
[[extra_bench]]
top = "cbfp_operand_hold_tb"
files = ["rtl/cbfp_ahb.sv", "rtl/cbfp_exponent.sv", "rtl/cbfp_sync.sv", "rtl/cbfp_handshake.sv",
  "rtl/cbfp_registers.sv", "rtl/cbfp_reset_sync.sv", "rtl/cbfp_result.sv", "rtl/cbfp_sequencer.sv",
  "rtl/cbfp_tracking.sv", "rtl/cbfp_array.sv", "tb/cbfp_bench_pkg.sv", "tb/cbfp_ahb_master.sv",
  "tb/cbfp_port_agent.sv", "tb/cbfp_operand_hold_tb.sv"]
plusargs = ["+test=rotate", "+test=stall", "+test=reset"]
timescale = "1ns/1ps"

# Port budgets from the array's floorplan, derived in constraints/cbfp_tile.sdc.
# Where slot 0 and the feedthrough slots of a bus differ, the entry holds the
# smaller of the two.
[[timing.port]]
name = ["ctl_valid", "ctl_code", "ctl_acc", "ctl_exp", "ctl_stall", "ctl_empty", "ctl_shift", "ctl_result_exp", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["south_a", "south_b"]
modes = ["func"]
input_ns = [0.0, 0.29]

[[timing.port]]
name = ["north_res"]
modes = ["func"]
input_ns = [0.0, 0.832]

[[timing.port]]
name = ["north_a", "north_b"]
modes = ["func"]
output_ns = [0.0, 0.597]

[[timing.port]]
name = ["south_res"]
modes = ["func"]
output_ns = [0.0, 0.055]

[[timing.port]]
name = ["lane_sat"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["lane_count"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.3]

[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.3]

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Release 1.2's goals. Power is the workload's, whole, at the typical corner.
# The tile's budget is what 16 tiles may draw beside the top's own 9.737 mW
# (release 1.1) within the array's 120.8 mW: (120.8 - 9.737) / 16.
[[goal]]
figure = "power_mw"
max = 6.94

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
