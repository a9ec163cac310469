# dfc_cluster sign-off configuration
include = "signoff/dfc_cluster.limits.toml"
design = "designs/dfc_cluster.json"

# Every tool gets four times its time-out, because the cluster holds about 240,000 cells with its tiles.
patience = 4

# The layout stage that is signed off: the routed cluster (6_final) or its ECO (7_eco), set by make signoff.
[vars]
stage = "6_final"

[files]
synth = "build/dfc_cluster/results/asap7/dfc_cluster/base/1_2_yosys.v"
odb = "build/dfc_cluster/results/asap7/dfc_cluster/base/$stage.odb"
gds = "build/dfc_cluster/results/asap7/dfc_cluster/base/$stage.gds"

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
from = ["u_ring_crossing.request_level", "u_ring_reset_synchronizer.release_second*",
        "u_ring_crossing.acknowledge_level", "u_ring_crossing.applied_level", "u_core_reset_synchronizer.release_second*"]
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
# Current enters where a pad's own M8 and M9 straps cross wholly under the 20 um pad, at 3 x 3 crossings for VDD and 4 x 4 for
# VSS as pdngen draws the straps.
# The list is written by scripts/bump_sources.py from the cluster's outline, with --def to check it against the routed straps.
[power]
sources.VDD = [
    ["M9", 20.50, 20.50], ["M9", 20.50, 25.50], ["M9", 20.50, 30.50], ["M9", 25.50, 20.50],
    ["M9", 25.50, 25.50], ["M9", 25.50, 30.50], ["M9", 30.50, 20.50], ["M9", 30.50, 25.50],
    ["M9", 30.50, 30.50], ["M9", 20.50, 120.50], ["M9", 20.50, 125.50], ["M9", 20.50, 130.50],
    ["M9", 25.50, 120.50], ["M9", 25.50, 125.50], ["M9", 25.50, 130.50], ["M9", 30.50, 120.50],
    ["M9", 30.50, 125.50], ["M9", 30.50, 130.50], ["M9", 70.50, 70.50], ["M9", 70.50, 75.50],
    ["M9", 70.50, 80.50], ["M9", 75.50, 70.50], ["M9", 75.50, 75.50], ["M9", 75.50, 80.50],
    ["M9", 80.50, 70.50], ["M9", 80.50, 75.50], ["M9", 80.50, 80.50], ["M9", 70.50, 170.50],
    ["M9", 70.50, 175.50], ["M9", 70.50, 180.50], ["M9", 75.50, 170.50], ["M9", 75.50, 175.50],
    ["M9", 75.50, 180.50], ["M9", 80.50, 170.50], ["M9", 80.50, 175.50], ["M9", 80.50, 180.50],
    ["M9", 120.50, 20.50], ["M9", 120.50, 25.50], ["M9", 120.50, 30.50], ["M9", 125.50, 20.50],
    ["M9", 125.50, 25.50], ["M9", 125.50, 30.50], ["M9", 130.50, 20.50], ["M9", 130.50, 25.50],
    ["M9", 130.50, 30.50], ["M9", 120.50, 120.50], ["M9", 120.50, 125.50], ["M9", 120.50, 130.50],
    ["M9", 125.50, 120.50], ["M9", 125.50, 125.50], ["M9", 125.50, 130.50], ["M9", 130.50, 120.50],
    ["M9", 130.50, 125.50], ["M9", 130.50, 130.50], ["M9", 170.50, 70.50], ["M9", 170.50, 75.50],
    ["M9", 170.50, 80.50], ["M9", 175.50, 70.50], ["M9", 175.50, 75.50], ["M9", 175.50, 80.50],
    ["M9", 180.50, 70.50], ["M9", 180.50, 75.50], ["M9", 180.50, 80.50], ["M9", 170.50, 170.50],
    ["M9", 170.50, 175.50], ["M9", 170.50, 180.50], ["M9", 175.50, 170.50], ["M9", 175.50, 175.50],
    ["M9", 175.50, 180.50], ["M9", 180.50, 170.50], ["M9", 180.50, 175.50], ["M9", 180.50, 180.50],
    ["M9", 220.50, 20.50], ["M9", 220.50, 25.50], ["M9", 220.50, 30.50], ["M9", 225.50, 20.50],
    ["M9", 225.50, 25.50], ["M9", 225.50, 30.50], ["M9", 230.50, 20.50], ["M9", 230.50, 25.50],
    ["M9", 230.50, 30.50], ["M9", 220.50, 120.50], ["M9", 220.50, 125.50], ["M9", 220.50, 130.50],
    ["M9", 225.50, 120.50], ["M9", 225.50, 125.50], ["M9", 225.50, 130.50], ["M9", 230.50, 120.50],
    ["M9", 230.50, 125.50], ["M9", 230.50, 130.50], ["M9", 270.50, 70.50], ["M9", 270.50, 75.50],
    ["M9", 270.50, 80.50], ["M9", 275.50, 70.50], ["M9", 275.50, 75.50], ["M9", 275.50, 80.50],
    ["M9", 280.50, 70.50], ["M9", 280.50, 75.50], ["M9", 280.50, 80.50], ["M9", 270.50, 170.50],
    ["M9", 270.50, 175.50], ["M9", 270.50, 180.50], ["M9", 275.50, 170.50], ["M9", 275.50, 175.50],
    ["M9", 275.50, 180.50], ["M9", 280.50, 170.50], ["M9", 280.50, 175.50], ["M9", 280.50, 180.50],
    ["M9", 320.50, 20.50], ["M9", 320.50, 25.50], ["M9", 320.50, 30.50], ["M9", 325.50, 20.50],
    ["M9", 325.50, 25.50], ["M9", 325.50, 30.50], ["M9", 330.50, 20.50], ["M9", 330.50, 25.50],
    ["M9", 330.50, 30.50], ["M9", 320.50, 120.50], ["M9", 320.50, 125.50], ["M9", 320.50, 130.50],
    ["M9", 325.50, 120.50], ["M9", 325.50, 125.50], ["M9", 325.50, 130.50], ["M9", 330.50, 120.50],
    ["M9", 330.50, 125.50], ["M9", 330.50, 130.50], ["M9", 370.50, 70.50], ["M9", 370.50, 75.50],
    ["M9", 370.50, 80.50], ["M9", 375.50, 70.50], ["M9", 375.50, 75.50], ["M9", 375.50, 80.50],
    ["M9", 380.50, 70.50], ["M9", 380.50, 75.50], ["M9", 380.50, 80.50], ["M9", 370.50, 170.50],
    ["M9", 370.50, 175.50], ["M9", 370.50, 180.50], ["M9", 375.50, 170.50], ["M9", 375.50, 175.50],
    ["M9", 375.50, 180.50], ["M9", 380.50, 170.50], ["M9", 380.50, 175.50], ["M9", 380.50, 180.50],
]
sources.VSS = [
    ["M9", 18.00, 68.00], ["M9", 18.00, 73.00], ["M9", 18.00, 78.00], ["M9", 18.00, 83.00],
    ["M9", 23.00, 68.00], ["M9", 23.00, 73.00], ["M9", 23.00, 78.00], ["M9", 23.00, 83.00],
    ["M9", 28.00, 68.00], ["M9", 28.00, 73.00], ["M9", 28.00, 78.00], ["M9", 28.00, 83.00],
    ["M9", 33.00, 68.00], ["M9", 33.00, 73.00], ["M9", 33.00, 78.00], ["M9", 33.00, 83.00],
    ["M9", 18.00, 168.00], ["M9", 18.00, 173.00], ["M9", 18.00, 178.00], ["M9", 18.00, 183.00],
    ["M9", 23.00, 168.00], ["M9", 23.00, 173.00], ["M9", 23.00, 178.00], ["M9", 23.00, 183.00],
    ["M9", 28.00, 168.00], ["M9", 28.00, 173.00], ["M9", 28.00, 178.00], ["M9", 28.00, 183.00],
    ["M9", 33.00, 168.00], ["M9", 33.00, 173.00], ["M9", 33.00, 178.00], ["M9", 33.00, 183.00],
    ["M9", 68.00, 18.00], ["M9", 68.00, 23.00], ["M9", 68.00, 28.00], ["M9", 68.00, 33.00],
    ["M9", 73.00, 18.00], ["M9", 73.00, 23.00], ["M9", 73.00, 28.00], ["M9", 73.00, 33.00],
    ["M9", 78.00, 18.00], ["M9", 78.00, 23.00], ["M9", 78.00, 28.00], ["M9", 78.00, 33.00],
    ["M9", 83.00, 18.00], ["M9", 83.00, 23.00], ["M9", 83.00, 28.00], ["M9", 83.00, 33.00],
    ["M9", 68.00, 118.00], ["M9", 68.00, 123.00], ["M9", 68.00, 128.00], ["M9", 68.00, 133.00],
    ["M9", 73.00, 118.00], ["M9", 73.00, 123.00], ["M9", 73.00, 128.00], ["M9", 73.00, 133.00],
    ["M9", 78.00, 118.00], ["M9", 78.00, 123.00], ["M9", 78.00, 128.00], ["M9", 78.00, 133.00],
    ["M9", 83.00, 118.00], ["M9", 83.00, 123.00], ["M9", 83.00, 128.00], ["M9", 83.00, 133.00],
    ["M9", 118.00, 68.00], ["M9", 118.00, 73.00], ["M9", 118.00, 78.00], ["M9", 118.00, 83.00],
    ["M9", 123.00, 68.00], ["M9", 123.00, 73.00], ["M9", 123.00, 78.00], ["M9", 123.00, 83.00],
    ["M9", 128.00, 68.00], ["M9", 128.00, 73.00], ["M9", 128.00, 78.00], ["M9", 128.00, 83.00],
    ["M9", 133.00, 68.00], ["M9", 133.00, 73.00], ["M9", 133.00, 78.00], ["M9", 133.00, 83.00],
    ["M9", 118.00, 168.00], ["M9", 118.00, 173.00], ["M9", 118.00, 178.00], ["M9", 118.00, 183.00],
    ["M9", 123.00, 168.00], ["M9", 123.00, 173.00], ["M9", 123.00, 178.00], ["M9", 123.00, 183.00],
    ["M9", 128.00, 168.00], ["M9", 128.00, 173.00], ["M9", 128.00, 178.00], ["M9", 128.00, 183.00],
    ["M9", 133.00, 168.00], ["M9", 133.00, 173.00], ["M9", 133.00, 178.00], ["M9", 133.00, 183.00],
    ["M9", 168.00, 18.00], ["M9", 168.00, 23.00], ["M9", 168.00, 28.00], ["M9", 168.00, 33.00],
    ["M9", 173.00, 18.00], ["M9", 173.00, 23.00], ["M9", 173.00, 28.00], ["M9", 173.00, 33.00],
    ["M9", 178.00, 18.00], ["M9", 178.00, 23.00], ["M9", 178.00, 28.00], ["M9", 178.00, 33.00],
    ["M9", 183.00, 18.00], ["M9", 183.00, 23.00], ["M9", 183.00, 28.00], ["M9", 183.00, 33.00],
    ["M9", 168.00, 118.00], ["M9", 168.00, 123.00], ["M9", 168.00, 128.00], ["M9", 168.00, 133.00],
    ["M9", 173.00, 118.00], ["M9", 173.00, 123.00], ["M9", 173.00, 128.00], ["M9", 173.00, 133.00],
    ["M9", 178.00, 118.00], ["M9", 178.00, 123.00], ["M9", 178.00, 128.00], ["M9", 178.00, 133.00],
    ["M9", 183.00, 118.00], ["M9", 183.00, 123.00], ["M9", 183.00, 128.00], ["M9", 183.00, 133.00],
    ["M9", 218.00, 68.00], ["M9", 218.00, 73.00], ["M9", 218.00, 78.00], ["M9", 218.00, 83.00],
    ["M9", 223.00, 68.00], ["M9", 223.00, 73.00], ["M9", 223.00, 78.00], ["M9", 223.00, 83.00],
    ["M9", 228.00, 68.00], ["M9", 228.00, 73.00], ["M9", 228.00, 78.00], ["M9", 228.00, 83.00],
    ["M9", 233.00, 68.00], ["M9", 233.00, 73.00], ["M9", 233.00, 78.00], ["M9", 233.00, 83.00],
    ["M9", 218.00, 168.00], ["M9", 218.00, 173.00], ["M9", 218.00, 178.00], ["M9", 218.00, 183.00],
    ["M9", 223.00, 168.00], ["M9", 223.00, 173.00], ["M9", 223.00, 178.00], ["M9", 223.00, 183.00],
    ["M9", 228.00, 168.00], ["M9", 228.00, 173.00], ["M9", 228.00, 178.00], ["M9", 228.00, 183.00],
    ["M9", 233.00, 168.00], ["M9", 233.00, 173.00], ["M9", 233.00, 178.00], ["M9", 233.00, 183.00],
    ["M9", 268.00, 18.00], ["M9", 268.00, 23.00], ["M9", 268.00, 28.00], ["M9", 268.00, 33.00],
    ["M9", 273.00, 18.00], ["M9", 273.00, 23.00], ["M9", 273.00, 28.00], ["M9", 273.00, 33.00],
    ["M9", 278.00, 18.00], ["M9", 278.00, 23.00], ["M9", 278.00, 28.00], ["M9", 278.00, 33.00],
    ["M9", 283.00, 18.00], ["M9", 283.00, 23.00], ["M9", 283.00, 28.00], ["M9", 283.00, 33.00],
    ["M9", 268.00, 118.00], ["M9", 268.00, 123.00], ["M9", 268.00, 128.00], ["M9", 268.00, 133.00],
    ["M9", 273.00, 118.00], ["M9", 273.00, 123.00], ["M9", 273.00, 128.00], ["M9", 273.00, 133.00],
    ["M9", 278.00, 118.00], ["M9", 278.00, 123.00], ["M9", 278.00, 128.00], ["M9", 278.00, 133.00],
    ["M9", 283.00, 118.00], ["M9", 283.00, 123.00], ["M9", 283.00, 128.00], ["M9", 283.00, 133.00],
    ["M9", 318.00, 68.00], ["M9", 318.00, 73.00], ["M9", 318.00, 78.00], ["M9", 318.00, 83.00],
    ["M9", 323.00, 68.00], ["M9", 323.00, 73.00], ["M9", 323.00, 78.00], ["M9", 323.00, 83.00],
    ["M9", 328.00, 68.00], ["M9", 328.00, 73.00], ["M9", 328.00, 78.00], ["M9", 328.00, 83.00],
    ["M9", 333.00, 68.00], ["M9", 333.00, 73.00], ["M9", 333.00, 78.00], ["M9", 333.00, 83.00],
    ["M9", 318.00, 168.00], ["M9", 318.00, 173.00], ["M9", 318.00, 178.00], ["M9", 318.00, 183.00],
    ["M9", 323.00, 168.00], ["M9", 323.00, 173.00], ["M9", 323.00, 178.00], ["M9", 323.00, 183.00],
    ["M9", 328.00, 168.00], ["M9", 328.00, 173.00], ["M9", 328.00, 178.00], ["M9", 328.00, 183.00],
    ["M9", 333.00, 168.00], ["M9", 333.00, 173.00], ["M9", 333.00, 178.00], ["M9", 333.00, 183.00],
    ["M9", 368.00, 18.00], ["M9", 368.00, 23.00], ["M9", 368.00, 28.00], ["M9", 368.00, 33.00],
    ["M9", 373.00, 18.00], ["M9", 373.00, 23.00], ["M9", 373.00, 28.00], ["M9", 373.00, 33.00],
    ["M9", 378.00, 18.00], ["M9", 378.00, 23.00], ["M9", 378.00, 28.00], ["M9", 378.00, 33.00],
    ["M9", 383.00, 18.00], ["M9", 383.00, 23.00], ["M9", 383.00, 28.00], ["M9", 383.00, 33.00],
    ["M9", 368.00, 118.00], ["M9", 368.00, 123.00], ["M9", 368.00, 128.00], ["M9", 368.00, 133.00],
    ["M9", 373.00, 118.00], ["M9", 373.00, 123.00], ["M9", 373.00, 128.00], ["M9", 373.00, 133.00],
    ["M9", 378.00, 118.00], ["M9", 378.00, 123.00], ["M9", 378.00, 128.00], ["M9", 378.00, 133.00],
    ["M9", 383.00, 118.00], ["M9", 383.00, 123.00], ["M9", 383.00, 128.00], ["M9", 383.00, 133.00],
]

# In functional mode the core chains' scan inputs are held steady, and their paths into the tiles' scan inputs
# are false (make scan-false-path), so sign-off takes those ports as asynchronous there.
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_tile_r*_c*.scan_in"]
modes = ["func"]
reason = "scan_en holds every scan flop on its functional input in this mode, so a tile's scan input reaches no state; the chains' inputs are held steady outside shift"
