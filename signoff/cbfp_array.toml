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
