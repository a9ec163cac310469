# dfc_cluster sign-off configuration
include = "signoff/dfc_cluster.limits.toml"
design = "designs/dfc_cluster.json"

# Every tool gets four times its time-out, because the cluster holds about 240,000 cells with its tiles.
patience = 4

[files]
synth = "build/dfc_cluster/results/asap7/dfc_cluster/base/1_2_yosys.v"
odb = "build/dfc_cluster/results/asap7/dfc_cluster/base/6_final.odb"
gds = "build/dfc_cluster/results/asap7/dfc_cluster/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dfc_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dfc_cluster_shift.sdc"]

# The hardened tile, placed eight times, with the views of the routed tile (make cluster-tile-views, from the tile's 6_final database).
[[macro]]
name = "dfc_tile"
lef = "build/cluster_tile_views/dfc_tile.lef"
gds = "build/cluster_tile_views/6_final.gds"
lib = { slow = "build/cluster_tile_views/dfc_tile_slow.lib", typical = "build/cluster_tile_views/dfc_tile_typical.lib", fast = "build/cluster_tile_views/dfc_tile_fast.lib" }

# The top's own flops are stitched after placement into the chains that the RTL runs through the tiles.
[[inserted]]
ports = ["scan_in*", "scan_out*"]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "scan flops are swapped in at the floorplan and the top's own segments are stitched after global placement"

# Both resets assert asynchronously into two clearing flops and are released through two plain flops.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "each reset port enters its own reset synchronizer, whose plain output stages give every user a synchronous reset"

# In shift the tester holds both resets inactive, and the clearing flops sit outside the chains.
[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "both resets are held inactive during shift, and their synchronizers' clearing flops have no scan input"

# Requests, acknowledges and the resets cross as levels through two-flop synchronizers.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_crossing.request_level", "u_ring_reset_synchronizer.release_second",
        "u_ring_crossing.acknowledge_level", "u_ring_crossing.applied_level", "u_core_reset_synchronizer.release_second"]
reason = "a request level and the ring reset enter the core domain, and the acknowledge, the applied record and the core reset enter the ring domain, each as a level held until the other side answers"

# The request fields and the read data are held while the level that qualifies them crosses.
[[crossing]]
scheme = "qualified"
from = ["u_ring_node.open_word*", "u_config_bus.access_read_data*"]
reason = "the ring node holds the request word until the access completes, and the configuration bus holds its read data until the request level drops"

# Scan chain ends get half of their clock's cycle on each side.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# In shift the functional budgets stay as they are, and scan chain ends get half of the 10 ns period.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.38]
output_ns = [0.0, 0.38]

# Bumps on a 50 um lattice from 25 um in at the lower-left corner, VDD where the column and row indices add up to an even number.
# Each 20 um pad covers four M8 and four M9 straps of its own rail, and its current enters at each crossing of them under the pad.
# The list is written by scripts/bump_sources.py from the cluster's outline.
[power]
sources.VDD = [
    ["M9", 18.75, 18.75], ["M9", 18.75, 23.75], ["M9", 18.75, 28.75], ["M9", 18.75, 33.75],
    ["M9", 23.75, 18.75], ["M9", 23.75, 23.75], ["M9", 23.75, 28.75], ["M9", 23.75, 33.75],
    ["M9", 28.75, 18.75], ["M9", 28.75, 23.75], ["M9", 28.75, 28.75], ["M9", 28.75, 33.75],
    ["M9", 33.75, 18.75], ["M9", 33.75, 23.75], ["M9", 33.75, 28.75], ["M9", 33.75, 33.75],
    ["M9", 18.75, 118.75], ["M9", 18.75, 123.75], ["M9", 18.75, 128.75], ["M9", 18.75, 133.75],
    ["M9", 23.75, 118.75], ["M9", 23.75, 123.75], ["M9", 23.75, 128.75], ["M9", 23.75, 133.75],
    ["M9", 28.75, 118.75], ["M9", 28.75, 123.75], ["M9", 28.75, 128.75], ["M9", 28.75, 133.75],
    ["M9", 33.75, 118.75], ["M9", 33.75, 123.75], ["M9", 33.75, 128.75], ["M9", 33.75, 133.75],
    ["M9", 68.75, 68.75], ["M9", 68.75, 73.75], ["M9", 68.75, 78.75], ["M9", 68.75, 83.75],
    ["M9", 73.75, 68.75], ["M9", 73.75, 73.75], ["M9", 73.75, 78.75], ["M9", 73.75, 83.75],
    ["M9", 78.75, 68.75], ["M9", 78.75, 73.75], ["M9", 78.75, 78.75], ["M9", 78.75, 83.75],
    ["M9", 83.75, 68.75], ["M9", 83.75, 73.75], ["M9", 83.75, 78.75], ["M9", 83.75, 83.75],
    ["M9", 68.75, 168.75], ["M9", 68.75, 173.75], ["M9", 68.75, 178.75], ["M9", 68.75, 183.75],
    ["M9", 73.75, 168.75], ["M9", 73.75, 173.75], ["M9", 73.75, 178.75], ["M9", 73.75, 183.75],
    ["M9", 78.75, 168.75], ["M9", 78.75, 173.75], ["M9", 78.75, 178.75], ["M9", 78.75, 183.75],
    ["M9", 83.75, 168.75], ["M9", 83.75, 173.75], ["M9", 83.75, 178.75], ["M9", 83.75, 183.75],
    ["M9", 118.75, 18.75], ["M9", 118.75, 23.75], ["M9", 118.75, 28.75], ["M9", 118.75, 33.75],
    ["M9", 123.75, 18.75], ["M9", 123.75, 23.75], ["M9", 123.75, 28.75], ["M9", 123.75, 33.75],
    ["M9", 128.75, 18.75], ["M9", 128.75, 23.75], ["M9", 128.75, 28.75], ["M9", 128.75, 33.75],
    ["M9", 133.75, 18.75], ["M9", 133.75, 23.75], ["M9", 133.75, 28.75], ["M9", 133.75, 33.75],
    ["M9", 118.75, 118.75], ["M9", 118.75, 123.75], ["M9", 118.75, 128.75], ["M9", 118.75, 133.75],
    ["M9", 123.75, 118.75], ["M9", 123.75, 123.75], ["M9", 123.75, 128.75], ["M9", 123.75, 133.75],
    ["M9", 128.75, 118.75], ["M9", 128.75, 123.75], ["M9", 128.75, 128.75], ["M9", 128.75, 133.75],
    ["M9", 133.75, 118.75], ["M9", 133.75, 123.75], ["M9", 133.75, 128.75], ["M9", 133.75, 133.75],
    ["M9", 168.75, 68.75], ["M9", 168.75, 73.75], ["M9", 168.75, 78.75], ["M9", 168.75, 83.75],
    ["M9", 173.75, 68.75], ["M9", 173.75, 73.75], ["M9", 173.75, 78.75], ["M9", 173.75, 83.75],
    ["M9", 178.75, 68.75], ["M9", 178.75, 73.75], ["M9", 178.75, 78.75], ["M9", 178.75, 83.75],
    ["M9", 183.75, 68.75], ["M9", 183.75, 73.75], ["M9", 183.75, 78.75], ["M9", 183.75, 83.75],
    ["M9", 168.75, 168.75], ["M9", 168.75, 173.75], ["M9", 168.75, 178.75], ["M9", 168.75, 183.75],
    ["M9", 173.75, 168.75], ["M9", 173.75, 173.75], ["M9", 173.75, 178.75], ["M9", 173.75, 183.75],
    ["M9", 178.75, 168.75], ["M9", 178.75, 173.75], ["M9", 178.75, 178.75], ["M9", 178.75, 183.75],
    ["M9", 183.75, 168.75], ["M9", 183.75, 173.75], ["M9", 183.75, 178.75], ["M9", 183.75, 183.75],
    ["M9", 218.75, 18.75], ["M9", 218.75, 23.75], ["M9", 218.75, 28.75], ["M9", 218.75, 33.75],
    ["M9", 223.75, 18.75], ["M9", 223.75, 23.75], ["M9", 223.75, 28.75], ["M9", 223.75, 33.75],
    ["M9", 228.75, 18.75], ["M9", 228.75, 23.75], ["M9", 228.75, 28.75], ["M9", 228.75, 33.75],
    ["M9", 233.75, 18.75], ["M9", 233.75, 23.75], ["M9", 233.75, 28.75], ["M9", 233.75, 33.75],
    ["M9", 218.75, 118.75], ["M9", 218.75, 123.75], ["M9", 218.75, 128.75], ["M9", 218.75, 133.75],
    ["M9", 223.75, 118.75], ["M9", 223.75, 123.75], ["M9", 223.75, 128.75], ["M9", 223.75, 133.75],
    ["M9", 228.75, 118.75], ["M9", 228.75, 123.75], ["M9", 228.75, 128.75], ["M9", 228.75, 133.75],
    ["M9", 233.75, 118.75], ["M9", 233.75, 123.75], ["M9", 233.75, 128.75], ["M9", 233.75, 133.75],
    ["M9", 268.75, 68.75], ["M9", 268.75, 73.75], ["M9", 268.75, 78.75], ["M9", 268.75, 83.75],
    ["M9", 273.75, 68.75], ["M9", 273.75, 73.75], ["M9", 273.75, 78.75], ["M9", 273.75, 83.75],
    ["M9", 278.75, 68.75], ["M9", 278.75, 73.75], ["M9", 278.75, 78.75], ["M9", 278.75, 83.75],
    ["M9", 283.75, 68.75], ["M9", 283.75, 73.75], ["M9", 283.75, 78.75], ["M9", 283.75, 83.75],
    ["M9", 268.75, 168.75], ["M9", 268.75, 173.75], ["M9", 268.75, 178.75], ["M9", 268.75, 183.75],
    ["M9", 273.75, 168.75], ["M9", 273.75, 173.75], ["M9", 273.75, 178.75], ["M9", 273.75, 183.75],
    ["M9", 278.75, 168.75], ["M9", 278.75, 173.75], ["M9", 278.75, 178.75], ["M9", 278.75, 183.75],
    ["M9", 283.75, 168.75], ["M9", 283.75, 173.75], ["M9", 283.75, 178.75], ["M9", 283.75, 183.75],
    ["M9", 318.75, 18.75], ["M9", 318.75, 23.75], ["M9", 318.75, 28.75], ["M9", 318.75, 33.75],
    ["M9", 323.75, 18.75], ["M9", 323.75, 23.75], ["M9", 323.75, 28.75], ["M9", 323.75, 33.75],
    ["M9", 328.75, 18.75], ["M9", 328.75, 23.75], ["M9", 328.75, 28.75], ["M9", 328.75, 33.75],
    ["M9", 333.75, 18.75], ["M9", 333.75, 23.75], ["M9", 333.75, 28.75], ["M9", 333.75, 33.75],
    ["M9", 318.75, 118.75], ["M9", 318.75, 123.75], ["M9", 318.75, 128.75], ["M9", 318.75, 133.75],
    ["M9", 323.75, 118.75], ["M9", 323.75, 123.75], ["M9", 323.75, 128.75], ["M9", 323.75, 133.75],
    ["M9", 328.75, 118.75], ["M9", 328.75, 123.75], ["M9", 328.75, 128.75], ["M9", 328.75, 133.75],
    ["M9", 333.75, 118.75], ["M9", 333.75, 123.75], ["M9", 333.75, 128.75], ["M9", 333.75, 133.75],
    ["M9", 368.75, 68.75], ["M9", 368.75, 73.75], ["M9", 368.75, 78.75], ["M9", 368.75, 83.75],
    ["M9", 373.75, 68.75], ["M9", 373.75, 73.75], ["M9", 373.75, 78.75], ["M9", 373.75, 83.75],
    ["M9", 378.75, 68.75], ["M9", 378.75, 73.75], ["M9", 378.75, 78.75], ["M9", 378.75, 83.75],
    ["M9", 383.75, 68.75], ["M9", 383.75, 73.75], ["M9", 383.75, 78.75], ["M9", 383.75, 83.75],
    ["M9", 368.75, 168.75], ["M9", 368.75, 173.75], ["M9", 368.75, 178.75], ["M9", 368.75, 183.75],
    ["M9", 373.75, 168.75], ["M9", 373.75, 173.75], ["M9", 373.75, 178.75], ["M9", 373.75, 183.75],
    ["M9", 378.75, 168.75], ["M9", 378.75, 173.75], ["M9", 378.75, 178.75], ["M9", 378.75, 183.75],
    ["M9", 383.75, 168.75], ["M9", 383.75, 173.75], ["M9", 383.75, 178.75], ["M9", 383.75, 183.75],
]
sources.VSS = [
    ["M9", 16.25, 66.25], ["M9", 16.25, 71.25], ["M9", 16.25, 76.25], ["M9", 16.25, 81.25],
    ["M9", 21.25, 66.25], ["M9", 21.25, 71.25], ["M9", 21.25, 76.25], ["M9", 21.25, 81.25],
    ["M9", 26.25, 66.25], ["M9", 26.25, 71.25], ["M9", 26.25, 76.25], ["M9", 26.25, 81.25],
    ["M9", 31.25, 66.25], ["M9", 31.25, 71.25], ["M9", 31.25, 76.25], ["M9", 31.25, 81.25],
    ["M9", 16.25, 166.25], ["M9", 16.25, 171.25], ["M9", 16.25, 176.25], ["M9", 16.25, 181.25],
    ["M9", 21.25, 166.25], ["M9", 21.25, 171.25], ["M9", 21.25, 176.25], ["M9", 21.25, 181.25],
    ["M9", 26.25, 166.25], ["M9", 26.25, 171.25], ["M9", 26.25, 176.25], ["M9", 26.25, 181.25],
    ["M9", 31.25, 166.25], ["M9", 31.25, 171.25], ["M9", 31.25, 176.25], ["M9", 31.25, 181.25],
    ["M9", 66.25, 16.25], ["M9", 66.25, 21.25], ["M9", 66.25, 26.25], ["M9", 66.25, 31.25],
    ["M9", 71.25, 16.25], ["M9", 71.25, 21.25], ["M9", 71.25, 26.25], ["M9", 71.25, 31.25],
    ["M9", 76.25, 16.25], ["M9", 76.25, 21.25], ["M9", 76.25, 26.25], ["M9", 76.25, 31.25],
    ["M9", 81.25, 16.25], ["M9", 81.25, 21.25], ["M9", 81.25, 26.25], ["M9", 81.25, 31.25],
    ["M9", 66.25, 116.25], ["M9", 66.25, 121.25], ["M9", 66.25, 126.25], ["M9", 66.25, 131.25],
    ["M9", 71.25, 116.25], ["M9", 71.25, 121.25], ["M9", 71.25, 126.25], ["M9", 71.25, 131.25],
    ["M9", 76.25, 116.25], ["M9", 76.25, 121.25], ["M9", 76.25, 126.25], ["M9", 76.25, 131.25],
    ["M9", 81.25, 116.25], ["M9", 81.25, 121.25], ["M9", 81.25, 126.25], ["M9", 81.25, 131.25],
    ["M9", 116.25, 66.25], ["M9", 116.25, 71.25], ["M9", 116.25, 76.25], ["M9", 116.25, 81.25],
    ["M9", 121.25, 66.25], ["M9", 121.25, 71.25], ["M9", 121.25, 76.25], ["M9", 121.25, 81.25],
    ["M9", 126.25, 66.25], ["M9", 126.25, 71.25], ["M9", 126.25, 76.25], ["M9", 126.25, 81.25],
    ["M9", 131.25, 66.25], ["M9", 131.25, 71.25], ["M9", 131.25, 76.25], ["M9", 131.25, 81.25],
    ["M9", 116.25, 166.25], ["M9", 116.25, 171.25], ["M9", 116.25, 176.25], ["M9", 116.25, 181.25],
    ["M9", 121.25, 166.25], ["M9", 121.25, 171.25], ["M9", 121.25, 176.25], ["M9", 121.25, 181.25],
    ["M9", 126.25, 166.25], ["M9", 126.25, 171.25], ["M9", 126.25, 176.25], ["M9", 126.25, 181.25],
    ["M9", 131.25, 166.25], ["M9", 131.25, 171.25], ["M9", 131.25, 176.25], ["M9", 131.25, 181.25],
    ["M9", 166.25, 16.25], ["M9", 166.25, 21.25], ["M9", 166.25, 26.25], ["M9", 166.25, 31.25],
    ["M9", 171.25, 16.25], ["M9", 171.25, 21.25], ["M9", 171.25, 26.25], ["M9", 171.25, 31.25],
    ["M9", 176.25, 16.25], ["M9", 176.25, 21.25], ["M9", 176.25, 26.25], ["M9", 176.25, 31.25],
    ["M9", 181.25, 16.25], ["M9", 181.25, 21.25], ["M9", 181.25, 26.25], ["M9", 181.25, 31.25],
    ["M9", 166.25, 116.25], ["M9", 166.25, 121.25], ["M9", 166.25, 126.25], ["M9", 166.25, 131.25],
    ["M9", 171.25, 116.25], ["M9", 171.25, 121.25], ["M9", 171.25, 126.25], ["M9", 171.25, 131.25],
    ["M9", 176.25, 116.25], ["M9", 176.25, 121.25], ["M9", 176.25, 126.25], ["M9", 176.25, 131.25],
    ["M9", 181.25, 116.25], ["M9", 181.25, 121.25], ["M9", 181.25, 126.25], ["M9", 181.25, 131.25],
    ["M9", 216.25, 66.25], ["M9", 216.25, 71.25], ["M9", 216.25, 76.25], ["M9", 216.25, 81.25],
    ["M9", 221.25, 66.25], ["M9", 221.25, 71.25], ["M9", 221.25, 76.25], ["M9", 221.25, 81.25],
    ["M9", 226.25, 66.25], ["M9", 226.25, 71.25], ["M9", 226.25, 76.25], ["M9", 226.25, 81.25],
    ["M9", 231.25, 66.25], ["M9", 231.25, 71.25], ["M9", 231.25, 76.25], ["M9", 231.25, 81.25],
    ["M9", 216.25, 166.25], ["M9", 216.25, 171.25], ["M9", 216.25, 176.25], ["M9", 216.25, 181.25],
    ["M9", 221.25, 166.25], ["M9", 221.25, 171.25], ["M9", 221.25, 176.25], ["M9", 221.25, 181.25],
    ["M9", 226.25, 166.25], ["M9", 226.25, 171.25], ["M9", 226.25, 176.25], ["M9", 226.25, 181.25],
    ["M9", 231.25, 166.25], ["M9", 231.25, 171.25], ["M9", 231.25, 176.25], ["M9", 231.25, 181.25],
    ["M9", 266.25, 16.25], ["M9", 266.25, 21.25], ["M9", 266.25, 26.25], ["M9", 266.25, 31.25],
    ["M9", 271.25, 16.25], ["M9", 271.25, 21.25], ["M9", 271.25, 26.25], ["M9", 271.25, 31.25],
    ["M9", 276.25, 16.25], ["M9", 276.25, 21.25], ["M9", 276.25, 26.25], ["M9", 276.25, 31.25],
    ["M9", 281.25, 16.25], ["M9", 281.25, 21.25], ["M9", 281.25, 26.25], ["M9", 281.25, 31.25],
    ["M9", 266.25, 116.25], ["M9", 266.25, 121.25], ["M9", 266.25, 126.25], ["M9", 266.25, 131.25],
    ["M9", 271.25, 116.25], ["M9", 271.25, 121.25], ["M9", 271.25, 126.25], ["M9", 271.25, 131.25],
    ["M9", 276.25, 116.25], ["M9", 276.25, 121.25], ["M9", 276.25, 126.25], ["M9", 276.25, 131.25],
    ["M9", 281.25, 116.25], ["M9", 281.25, 121.25], ["M9", 281.25, 126.25], ["M9", 281.25, 131.25],
    ["M9", 316.25, 66.25], ["M9", 316.25, 71.25], ["M9", 316.25, 76.25], ["M9", 316.25, 81.25],
    ["M9", 321.25, 66.25], ["M9", 321.25, 71.25], ["M9", 321.25, 76.25], ["M9", 321.25, 81.25],
    ["M9", 326.25, 66.25], ["M9", 326.25, 71.25], ["M9", 326.25, 76.25], ["M9", 326.25, 81.25],
    ["M9", 331.25, 66.25], ["M9", 331.25, 71.25], ["M9", 331.25, 76.25], ["M9", 331.25, 81.25],
    ["M9", 316.25, 166.25], ["M9", 316.25, 171.25], ["M9", 316.25, 176.25], ["M9", 316.25, 181.25],
    ["M9", 321.25, 166.25], ["M9", 321.25, 171.25], ["M9", 321.25, 176.25], ["M9", 321.25, 181.25],
    ["M9", 326.25, 166.25], ["M9", 326.25, 171.25], ["M9", 326.25, 176.25], ["M9", 326.25, 181.25],
    ["M9", 331.25, 166.25], ["M9", 331.25, 171.25], ["M9", 331.25, 176.25], ["M9", 331.25, 181.25],
    ["M9", 366.25, 16.25], ["M9", 366.25, 21.25], ["M9", 366.25, 26.25], ["M9", 366.25, 31.25],
    ["M9", 371.25, 16.25], ["M9", 371.25, 21.25], ["M9", 371.25, 26.25], ["M9", 371.25, 31.25],
    ["M9", 376.25, 16.25], ["M9", 376.25, 21.25], ["M9", 376.25, 26.25], ["M9", 376.25, 31.25],
    ["M9", 381.25, 16.25], ["M9", 381.25, 21.25], ["M9", 381.25, 26.25], ["M9", 381.25, 31.25],
    ["M9", 366.25, 116.25], ["M9", 366.25, 121.25], ["M9", 366.25, 126.25], ["M9", 366.25, 131.25],
    ["M9", 371.25, 116.25], ["M9", 371.25, 121.25], ["M9", 371.25, 126.25], ["M9", 371.25, 131.25],
    ["M9", 376.25, 116.25], ["M9", 376.25, 121.25], ["M9", 376.25, 126.25], ["M9", 376.25, 131.25],
    ["M9", 381.25, 116.25], ["M9", 381.25, 121.25], ["M9", 381.25, 126.25], ["M9", 381.25, 131.25],
]
