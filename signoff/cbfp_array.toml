include = "signoff/cbfp_array.limits.toml"
design = "designs/cbfp_array.json"

[files]
synth = "build/cbfp_array/results/asap7/cbfp_array/base/1_2_yosys.v"
odb = "build/cbfp_array/results/asap7/cbfp_array/eco/6_final.odb"
gds = "build/cbfp_array/results/asap7/cbfp_array/eco/6_final.gds"

[[macro]]
name = "cbfp_tile"
lef = "build/cbfp_tile/results/asap7/cbfp_tile/base/cbfp_tile.lef"
gds = "build/cbfp_tile/results/asap7/cbfp_tile/base/6_final.gds"
lib = { slow = "build/cbfp_tile/results/asap7/cbfp_tile/base/cbfp_tile_slow.lib", typical = "build/cbfp_tile/results/asap7/cbfp_tile/base/cbfp_tile_typical.lib", fast = "build/cbfp_tile/results/asap7/cbfp_tile/base/cbfp_tile_fast.lib" }

[[mode]]
name = "func"
sdc = ["constraints/cbfp_array.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cbfp_array.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the plain ones at the floorplan, and the chains are stitched after placement"

# Directed runs on the operand hold and the rotation path
[[extra_bench]]
top = "cbfp_operand_hold_tb"
files = ["tb/cbfp_bench_pkg.sv", "tb/cbfp_ahb_master.sv", "tb/cbfp_port_agent.sv", "tb/cbfp_operand_hold_tb.sv"]
plusargs = ["+test=rotate", "+test=stall", "+test=reset"]
timescale = "1ns/1ps"

# Directed runs on reads cut by the compute reset and on drains that meet a clear
[[extra_bench]]
top = "cbfp_reset_read_tb"
files = ["tb/cbfp_bench_pkg.sv", "tb/cbfp_ahb_master.sv", "tb/cbfp_port_agent.sv", "tb/cbfp_reset_read_tb.sv"]
plusargs = ["+test=reset_read", "+test=clear_drain"]
timescale = "1ns/1ps"

# The chains carry no data in functional mode, so the compute chains' ends
# have a token 10 ps outside there (the fabric chain has the bus's budget).
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.01]

# Supply bumps on a 50 um grid, VDD and VSS alternating, each with a 16 um
# pad that feeds the M9 straps of its net under it.
[power]
# bump sources, written by scripts/bump_sources.tcl
sources.VDD = [
  ["M9", 23.080, 19.0], ["M9", 23.080, 22.0], ["M9", 23.080, 25.0], ["M9", 23.080, 28.0], ["M9", 23.080, 31.0],
  ["M9", 29.080, 19.0], ["M9", 29.080, 22.0], ["M9", 29.080, 25.0], ["M9", 29.080, 28.0], ["M9", 29.080, 31.0],
  ["M9", 23.080, 119.0], ["M9", 23.080, 122.0], ["M9", 23.080, 125.0], ["M9", 23.080, 128.0], ["M9", 23.080, 131.0],
  ["M9", 29.080, 119.0], ["M9", 29.080, 122.0], ["M9", 29.080, 125.0], ["M9", 29.080, 128.0], ["M9", 29.080, 131.0],
  ["M9", 23.080, 219.0], ["M9", 23.080, 222.0], ["M9", 23.080, 225.0], ["M9", 23.080, 228.0], ["M9", 23.080, 231.0],
  ["M9", 29.080, 219.0], ["M9", 29.080, 222.0], ["M9", 29.080, 225.0], ["M9", 29.080, 228.0], ["M9", 29.080, 231.0],
  ["M9", 71.080, 69.0], ["M9", 71.080, 72.0], ["M9", 71.080, 75.0], ["M9", 71.080, 78.0], ["M9", 71.080, 81.0],
  ["M9", 77.080, 69.0], ["M9", 77.080, 72.0], ["M9", 77.080, 75.0], ["M9", 77.080, 78.0], ["M9", 77.080, 81.0],
  ["M9", 71.080, 169.0], ["M9", 71.080, 172.0], ["M9", 71.080, 175.0], ["M9", 71.080, 178.0], ["M9", 71.080, 181.0],
  ["M9", 77.080, 169.0], ["M9", 77.080, 172.0], ["M9", 77.080, 175.0], ["M9", 77.080, 178.0], ["M9", 77.080, 181.0],
  ["M9", 71.080, 269.0], ["M9", 71.080, 272.0], ["M9", 71.080, 275.0], ["M9", 71.080, 278.0], ["M9", 71.080, 281.0],
  ["M9", 77.080, 269.0], ["M9", 77.080, 272.0], ["M9", 77.080, 275.0], ["M9", 77.080, 278.0], ["M9", 77.080, 281.0],
  ["M9", 119.080, 19.0], ["M9", 119.080, 22.0], ["M9", 119.080, 25.0], ["M9", 119.080, 28.0], ["M9", 119.080, 31.0],
  ["M9", 125.080, 19.0], ["M9", 125.080, 22.0], ["M9", 125.080, 25.0], ["M9", 125.080, 28.0], ["M9", 125.080, 31.0],
  ["M9", 131.080, 19.0], ["M9", 131.080, 22.0], ["M9", 131.080, 25.0], ["M9", 131.080, 28.0], ["M9", 131.080, 31.0],
  ["M9", 119.080, 119.0], ["M9", 119.080, 122.0], ["M9", 119.080, 125.0], ["M9", 119.080, 128.0], ["M9", 119.080, 131.0],
  ["M9", 125.080, 119.0], ["M9", 125.080, 122.0], ["M9", 125.080, 125.0], ["M9", 125.080, 128.0], ["M9", 125.080, 131.0],
  ["M9", 131.080, 119.0], ["M9", 131.080, 122.0], ["M9", 131.080, 125.0], ["M9", 131.080, 128.0], ["M9", 131.080, 131.0],
  ["M9", 119.080, 219.0], ["M9", 119.080, 222.0], ["M9", 119.080, 225.0], ["M9", 119.080, 228.0], ["M9", 119.080, 231.0],
  ["M9", 125.080, 219.0], ["M9", 125.080, 222.0], ["M9", 125.080, 225.0], ["M9", 125.080, 228.0], ["M9", 125.080, 231.0],
  ["M9", 131.080, 219.0], ["M9", 131.080, 222.0], ["M9", 131.080, 225.0], ["M9", 131.080, 228.0], ["M9", 131.080, 231.0],
  ["M9", 173.080, 69.0], ["M9", 173.080, 72.0], ["M9", 173.080, 75.0], ["M9", 173.080, 78.0], ["M9", 173.080, 81.0],
  ["M9", 179.080, 69.0], ["M9", 179.080, 72.0], ["M9", 179.080, 75.0], ["M9", 179.080, 78.0], ["M9", 179.080, 81.0],
  ["M9", 173.080, 169.0], ["M9", 173.080, 172.0], ["M9", 173.080, 175.0], ["M9", 173.080, 178.0], ["M9", 173.080, 181.0],
  ["M9", 179.080, 169.0], ["M9", 179.080, 172.0], ["M9", 179.080, 175.0], ["M9", 179.080, 178.0], ["M9", 179.080, 181.0],
  ["M9", 173.080, 269.0], ["M9", 173.080, 272.0], ["M9", 173.080, 275.0], ["M9", 173.080, 278.0], ["M9", 173.080, 281.0],
  ["M9", 179.080, 269.0], ["M9", 179.080, 272.0], ["M9", 179.080, 275.0], ["M9", 179.080, 278.0], ["M9", 179.080, 281.0],
  ["M9", 221.080, 19.0], ["M9", 221.080, 22.0], ["M9", 221.080, 25.0], ["M9", 221.080, 28.0], ["M9", 221.080, 31.0],
  ["M9", 227.080, 19.0], ["M9", 227.080, 22.0], ["M9", 227.080, 25.0], ["M9", 227.080, 28.0], ["M9", 227.080, 31.0],
  ["M9", 221.080, 119.0], ["M9", 221.080, 122.0], ["M9", 221.080, 125.0], ["M9", 221.080, 128.0], ["M9", 221.080, 131.0],
  ["M9", 227.080, 119.0], ["M9", 227.080, 122.0], ["M9", 227.080, 125.0], ["M9", 227.080, 128.0], ["M9", 227.080, 131.0],
  ["M9", 221.080, 219.0], ["M9", 221.080, 222.0], ["M9", 221.080, 225.0], ["M9", 221.080, 228.0], ["M9", 221.080, 231.0],
  ["M9", 227.080, 219.0], ["M9", 227.080, 222.0], ["M9", 227.080, 225.0], ["M9", 227.080, 228.0], ["M9", 227.080, 231.0],
  ["M9", 269.080, 69.0], ["M9", 269.080, 72.0], ["M9", 269.080, 75.0], ["M9", 269.080, 78.0], ["M9", 269.080, 81.0],
  ["M9", 275.080, 69.0], ["M9", 275.080, 72.0], ["M9", 275.080, 75.0], ["M9", 275.080, 78.0], ["M9", 275.080, 81.0],
  ["M9", 281.080, 69.0], ["M9", 281.080, 72.0], ["M9", 281.080, 75.0], ["M9", 281.080, 78.0], ["M9", 281.080, 81.0],
  ["M9", 269.080, 169.0], ["M9", 269.080, 172.0], ["M9", 269.080, 175.0], ["M9", 269.080, 178.0], ["M9", 269.080, 181.0],
  ["M9", 275.080, 169.0], ["M9", 275.080, 172.0], ["M9", 275.080, 175.0], ["M9", 275.080, 178.0], ["M9", 275.080, 181.0],
  ["M9", 281.080, 169.0], ["M9", 281.080, 172.0], ["M9", 281.080, 175.0], ["M9", 281.080, 178.0], ["M9", 281.080, 181.0],
  ["M9", 269.080, 269.0], ["M9", 269.080, 272.0], ["M9", 269.080, 275.0], ["M9", 269.080, 278.0], ["M9", 269.080, 281.0],
  ["M9", 275.080, 269.0], ["M9", 275.080, 272.0], ["M9", 275.080, 275.0], ["M9", 275.080, 278.0], ["M9", 275.080, 281.0],
  ["M9", 281.080, 269.0], ["M9", 281.080, 272.0], ["M9", 281.080, 275.0], ["M9", 281.080, 278.0], ["M9", 281.080, 281.0],
  ["M9", 323.080, 19.0], ["M9", 323.080, 22.0], ["M9", 323.080, 25.0], ["M9", 323.080, 28.0], ["M9", 323.080, 31.0],
  ["M9", 329.080, 19.0], ["M9", 329.080, 22.0], ["M9", 329.080, 25.0], ["M9", 329.080, 28.0], ["M9", 329.080, 31.0],
  ["M9", 323.080, 119.0], ["M9", 323.080, 122.0], ["M9", 323.080, 125.0], ["M9", 323.080, 128.0], ["M9", 323.080, 131.0],
  ["M9", 329.080, 119.0], ["M9", 329.080, 122.0], ["M9", 329.080, 125.0], ["M9", 329.080, 128.0], ["M9", 329.080, 131.0],
  ["M9", 323.080, 219.0], ["M9", 323.080, 222.0], ["M9", 323.080, 225.0], ["M9", 323.080, 228.0], ["M9", 323.080, 231.0],
  ["M9", 329.080, 219.0], ["M9", 329.080, 222.0], ["M9", 329.080, 225.0], ["M9", 329.080, 228.0], ["M9", 329.080, 231.0],
]
sources.VSS = [
  ["M9", 20.080, 69.0], ["M9", 20.080, 72.0], ["M9", 20.080, 75.0], ["M9", 20.080, 78.0], ["M9", 20.080, 81.0],
  ["M9", 26.080, 69.0], ["M9", 26.080, 72.0], ["M9", 26.080, 75.0], ["M9", 26.080, 78.0], ["M9", 26.080, 81.0],
  ["M9", 20.080, 169.0], ["M9", 20.080, 172.0], ["M9", 20.080, 175.0], ["M9", 20.080, 178.0], ["M9", 20.080, 181.0],
  ["M9", 26.080, 169.0], ["M9", 26.080, 172.0], ["M9", 26.080, 175.0], ["M9", 26.080, 178.0], ["M9", 26.080, 181.0],
  ["M9", 20.080, 269.0], ["M9", 20.080, 272.0], ["M9", 20.080, 275.0], ["M9", 20.080, 278.0], ["M9", 20.080, 281.0],
  ["M9", 26.080, 269.0], ["M9", 26.080, 272.0], ["M9", 26.080, 275.0], ["M9", 26.080, 278.0], ["M9", 26.080, 281.0],
  ["M9", 68.080, 19.0], ["M9", 68.080, 22.0], ["M9", 68.080, 25.0], ["M9", 68.080, 28.0], ["M9", 68.080, 31.0],
  ["M9", 74.080, 19.0], ["M9", 74.080, 22.0], ["M9", 74.080, 25.0], ["M9", 74.080, 28.0], ["M9", 74.080, 31.0],
  ["M9", 80.080, 19.0], ["M9", 80.080, 22.0], ["M9", 80.080, 25.0], ["M9", 80.080, 28.0], ["M9", 80.080, 31.0],
  ["M9", 68.080, 119.0], ["M9", 68.080, 122.0], ["M9", 68.080, 125.0], ["M9", 68.080, 128.0], ["M9", 68.080, 131.0],
  ["M9", 74.080, 119.0], ["M9", 74.080, 122.0], ["M9", 74.080, 125.0], ["M9", 74.080, 128.0], ["M9", 74.080, 131.0],
  ["M9", 80.080, 119.0], ["M9", 80.080, 122.0], ["M9", 80.080, 125.0], ["M9", 80.080, 128.0], ["M9", 80.080, 131.0],
  ["M9", 68.080, 219.0], ["M9", 68.080, 222.0], ["M9", 68.080, 225.0], ["M9", 68.080, 228.0], ["M9", 68.080, 231.0],
  ["M9", 74.080, 219.0], ["M9", 74.080, 222.0], ["M9", 74.080, 225.0], ["M9", 74.080, 228.0], ["M9", 74.080, 231.0],
  ["M9", 80.080, 219.0], ["M9", 80.080, 222.0], ["M9", 80.080, 225.0], ["M9", 80.080, 228.0], ["M9", 80.080, 231.0],
  ["M9", 122.080, 69.0], ["M9", 122.080, 72.0], ["M9", 122.080, 75.0], ["M9", 122.080, 78.0], ["M9", 122.080, 81.0],
  ["M9", 128.080, 69.0], ["M9", 128.080, 72.0], ["M9", 128.080, 75.0], ["M9", 128.080, 78.0], ["M9", 128.080, 81.0],
  ["M9", 122.080, 169.0], ["M9", 122.080, 172.0], ["M9", 122.080, 175.0], ["M9", 122.080, 178.0], ["M9", 122.080, 181.0],
  ["M9", 128.080, 169.0], ["M9", 128.080, 172.0], ["M9", 128.080, 175.0], ["M9", 128.080, 178.0], ["M9", 128.080, 181.0],
  ["M9", 122.080, 269.0], ["M9", 122.080, 272.0], ["M9", 122.080, 275.0], ["M9", 122.080, 278.0], ["M9", 122.080, 281.0],
  ["M9", 128.080, 269.0], ["M9", 128.080, 272.0], ["M9", 128.080, 275.0], ["M9", 128.080, 278.0], ["M9", 128.080, 281.0],
  ["M9", 170.080, 19.0], ["M9", 170.080, 22.0], ["M9", 170.080, 25.0], ["M9", 170.080, 28.0], ["M9", 170.080, 31.0],
  ["M9", 176.080, 19.0], ["M9", 176.080, 22.0], ["M9", 176.080, 25.0], ["M9", 176.080, 28.0], ["M9", 176.080, 31.0],
  ["M9", 170.080, 119.0], ["M9", 170.080, 122.0], ["M9", 170.080, 125.0], ["M9", 170.080, 128.0], ["M9", 170.080, 131.0],
  ["M9", 176.080, 119.0], ["M9", 176.080, 122.0], ["M9", 176.080, 125.0], ["M9", 176.080, 128.0], ["M9", 176.080, 131.0],
  ["M9", 170.080, 219.0], ["M9", 170.080, 222.0], ["M9", 170.080, 225.0], ["M9", 170.080, 228.0], ["M9", 170.080, 231.0],
  ["M9", 176.080, 219.0], ["M9", 176.080, 222.0], ["M9", 176.080, 225.0], ["M9", 176.080, 228.0], ["M9", 176.080, 231.0],
  ["M9", 218.080, 69.0], ["M9", 218.080, 72.0], ["M9", 218.080, 75.0], ["M9", 218.080, 78.0], ["M9", 218.080, 81.0],
  ["M9", 224.080, 69.0], ["M9", 224.080, 72.0], ["M9", 224.080, 75.0], ["M9", 224.080, 78.0], ["M9", 224.080, 81.0],
  ["M9", 230.080, 69.0], ["M9", 230.080, 72.0], ["M9", 230.080, 75.0], ["M9", 230.080, 78.0], ["M9", 230.080, 81.0],
  ["M9", 218.080, 169.0], ["M9", 218.080, 172.0], ["M9", 218.080, 175.0], ["M9", 218.080, 178.0], ["M9", 218.080, 181.0],
  ["M9", 224.080, 169.0], ["M9", 224.080, 172.0], ["M9", 224.080, 175.0], ["M9", 224.080, 178.0], ["M9", 224.080, 181.0],
  ["M9", 230.080, 169.0], ["M9", 230.080, 172.0], ["M9", 230.080, 175.0], ["M9", 230.080, 178.0], ["M9", 230.080, 181.0],
  ["M9", 218.080, 269.0], ["M9", 218.080, 272.0], ["M9", 218.080, 275.0], ["M9", 218.080, 278.0], ["M9", 218.080, 281.0],
  ["M9", 224.080, 269.0], ["M9", 224.080, 272.0], ["M9", 224.080, 275.0], ["M9", 224.080, 278.0], ["M9", 224.080, 281.0],
  ["M9", 230.080, 269.0], ["M9", 230.080, 272.0], ["M9", 230.080, 275.0], ["M9", 230.080, 278.0], ["M9", 230.080, 281.0],
  ["M9", 272.080, 19.0], ["M9", 272.080, 22.0], ["M9", 272.080, 25.0], ["M9", 272.080, 28.0], ["M9", 272.080, 31.0],
  ["M9", 278.080, 19.0], ["M9", 278.080, 22.0], ["M9", 278.080, 25.0], ["M9", 278.080, 28.0], ["M9", 278.080, 31.0],
  ["M9", 272.080, 119.0], ["M9", 272.080, 122.0], ["M9", 272.080, 125.0], ["M9", 272.080, 128.0], ["M9", 272.080, 131.0],
  ["M9", 278.080, 119.0], ["M9", 278.080, 122.0], ["M9", 278.080, 125.0], ["M9", 278.080, 128.0], ["M9", 278.080, 131.0],
  ["M9", 272.080, 219.0], ["M9", 272.080, 222.0], ["M9", 272.080, 225.0], ["M9", 272.080, 228.0], ["M9", 272.080, 231.0],
  ["M9", 278.080, 219.0], ["M9", 278.080, 222.0], ["M9", 278.080, 225.0], ["M9", 278.080, 228.0], ["M9", 278.080, 231.0],
  ["M9", 320.080, 69.0], ["M9", 320.080, 72.0], ["M9", 320.080, 75.0], ["M9", 320.080, 78.0], ["M9", 320.080, 81.0],
  ["M9", 326.080, 69.0], ["M9", 326.080, 72.0], ["M9", 326.080, 75.0], ["M9", 326.080, 78.0], ["M9", 326.080, 81.0],
  ["M9", 320.080, 169.0], ["M9", 320.080, 172.0], ["M9", 320.080, 175.0], ["M9", 320.080, 178.0], ["M9", 320.080, 181.0],
  ["M9", 326.080, 169.0], ["M9", 326.080, 172.0], ["M9", 326.080, 175.0], ["M9", 326.080, 178.0], ["M9", 326.080, 181.0],
  ["M9", 320.080, 269.0], ["M9", 320.080, 272.0], ["M9", 320.080, 275.0], ["M9", 320.080, 278.0], ["M9", 320.080, 281.0],
  ["M9", 326.080, 269.0], ["M9", 326.080, 272.0], ["M9", 326.080, 275.0], ["M9", 326.080, 278.0], ["M9", 326.080, 281.0],
]
# end of bump sources

# AHB-Lite releases hresetn synchronously to hclk, so it has the bus's budget.
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 1.0]

# AHB-Lite inputs that the slave has no use for
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[2]", "hwdata[3]", "hwdata[4]", "hwdata[5]", "hwdata[6]", "hwdata[7]",
  "hwdata[8]", "hwdata[9]", "hwdata[10]", "hwdata[11]", "hwdata[12]", "hwdata[13]", "hwdata[14]",
  "hwdata[15]", "hwdata[16]", "hwdata[17]", "hwdata[18]", "hwdata[19]", "hwdata[20]", "hwdata[21]",
  "hwdata[22]", "hwdata[23]", "hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]",
  "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "SEQ is taken as NONSEQ, and CONTROL, the only writable register, has two bits"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["handshake.request", "handshake.acknowledge"]
reason = "four-phase request and acknowledge between hclk and clk"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the compute reset, synchronized into clk and into hclk"

[[crossing]]
scheme = "qualified"
from = ["handshake.access_write", "handshake.access_address", "handshake.access_data"]
reason = "held by the fabric side while its request is high; the compute side reads them only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["handshake.response_data"]
reason = "loaded once a request, never in the compute reset, and held until the fabric side has dropped its request; the fabric side loads it only on the synchronized acknowledge while its request is high"

# Release 1.2's goals: 10% below release 1.1's 134.25 mW on the same workload,
# 16 tiles included, with 5 ps of setup and hold slack kept.
[[goal]]
figure = "power_mw"
max = 120.8

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
