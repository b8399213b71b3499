include = "signoff/cbfp_array.limits.toml"
design = "designs/cbfp_array.json"

[files]
synth = "build/cbfp_array/results/asap7/cbfp_array/base/1_2_yosys.v"
odb = "build/cbfp_array/results/asap7/cbfp_array/base/6_final.odb"
gds = "build/cbfp_array/results/asap7/cbfp_array/base/6_final.gds"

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

# The chains' ends are timed in functional mode too, against the compute
# clock (the fabric chain against hclk, with a longer budget).
[[timing.port]]
name = ["scan_in", "scan_out"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Supply bumps on a 50 um grid, VDD and VSS alternating, each fed on the M9
# strap of its net nearest the bump at three points under its pad.
[power]
sources.VDD = [
  ["M9", 30.88, 19.0], ["M9", 30.88, 25.0], ["M9", 30.88, 31.0], ["M9", 30.88, 119.0], ["M9", 30.88, 125.0], ["M9", 30.88, 131.0],
  ["M9", 30.88, 219.0], ["M9", 30.88, 225.0], ["M9", 30.88, 231.0], ["M9", 74.08, 69.0], ["M9", 74.08, 75.0], ["M9", 74.08, 81.0],
  ["M9", 74.08, 169.0], ["M9", 74.08, 175.0], ["M9", 74.08, 181.0], ["M9", 74.08, 269.0], ["M9", 74.08, 275.0], ["M9", 74.08, 281.0],
  ["M9", 117.28, 19.0], ["M9", 117.28, 25.0], ["M9", 117.28, 31.0], ["M9", 117.28, 119.0], ["M9", 117.28, 125.0], ["M9", 117.28, 131.0],
  ["M9", 117.28, 219.0], ["M9", 117.28, 225.0], ["M9", 117.28, 231.0], ["M9", 182.08, 69.0], ["M9", 182.08, 75.0], ["M9", 182.08, 81.0],
  ["M9", 182.08, 169.0], ["M9", 182.08, 175.0], ["M9", 182.08, 181.0], ["M9", 182.08, 269.0], ["M9", 182.08, 275.0], ["M9", 182.08, 281.0],
  ["M9", 225.28, 19.0], ["M9", 225.28, 25.0], ["M9", 225.28, 31.0], ["M9", 225.28, 119.0], ["M9", 225.28, 125.0], ["M9", 225.28, 131.0],
  ["M9", 225.28, 219.0], ["M9", 225.28, 225.0], ["M9", 225.28, 231.0], ["M9", 268.48, 69.0], ["M9", 268.48, 75.0], ["M9", 268.48, 81.0],
  ["M9", 268.48, 169.0], ["M9", 268.48, 175.0], ["M9", 268.48, 181.0], ["M9", 268.48, 269.0], ["M9", 268.48, 275.0], ["M9", 268.48, 281.0],
  ["M9", 333.28, 19.0], ["M9", 333.28, 25.0], ["M9", 333.28, 31.0], ["M9", 333.28, 119.0], ["M9", 333.28, 125.0], ["M9", 333.28, 131.0],
  ["M9", 333.28, 219.0], ["M9", 333.28, 225.0], ["M9", 333.28, 231.0],
]
sources.VSS = [
  ["M9", 27.68, 69.0], ["M9", 27.68, 75.0], ["M9", 27.68, 81.0], ["M9", 27.68, 169.0], ["M9", 27.68, 175.0], ["M9", 27.68, 181.0],
  ["M9", 27.68, 269.0], ["M9", 27.68, 275.0], ["M9", 27.68, 281.0], ["M9", 70.88, 19.0], ["M9", 70.88, 25.0], ["M9", 70.88, 31.0],
  ["M9", 70.88, 119.0], ["M9", 70.88, 125.0], ["M9", 70.88, 131.0], ["M9", 70.88, 219.0], ["M9", 70.88, 225.0], ["M9", 70.88, 231.0],
  ["M9", 135.68, 69.0], ["M9", 135.68, 75.0], ["M9", 135.68, 81.0], ["M9", 135.68, 169.0], ["M9", 135.68, 175.0], ["M9", 135.68, 181.0],
  ["M9", 135.68, 269.0], ["M9", 135.68, 275.0], ["M9", 135.68, 281.0], ["M9", 178.88, 19.0], ["M9", 178.88, 25.0], ["M9", 178.88, 31.0],
  ["M9", 178.88, 119.0], ["M9", 178.88, 125.0], ["M9", 178.88, 131.0], ["M9", 178.88, 219.0], ["M9", 178.88, 225.0], ["M9", 178.88, 231.0],
  ["M9", 222.08, 69.0], ["M9", 222.08, 75.0], ["M9", 222.08, 81.0], ["M9", 222.08, 169.0], ["M9", 222.08, 175.0], ["M9", 222.08, 181.0],
  ["M9", 222.08, 269.0], ["M9", 222.08, 275.0], ["M9", 222.08, 281.0], ["M9", 265.28, 19.0], ["M9", 265.28, 25.0], ["M9", 265.28, 31.0],
  ["M9", 265.28, 119.0], ["M9", 265.28, 125.0], ["M9", 265.28, 131.0], ["M9", 265.28, 219.0], ["M9", 265.28, 225.0], ["M9", 265.28, 231.0],
  ["M9", 330.08, 69.0], ["M9", 330.08, 75.0], ["M9", 330.08, 81.0], ["M9", 330.08, 169.0], ["M9", 330.08, 175.0], ["M9", 330.08, 181.0],
  ["M9", 330.08, 269.0], ["M9", 330.08, 275.0], ["M9", 330.08, 281.0],
]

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
reason = "held by the compute side while its acknowledge is high; the fabric side loads it only on the synchronized acknowledge"
