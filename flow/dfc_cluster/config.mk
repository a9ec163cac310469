export PLATFORM = asap7
export DESIGN_NAME = dfc_cluster
export DESIGN_NICKNAME = dfc_cluster

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/cluster/*.v))
export SDC_FILE = constraints/dfc_cluster_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Tile views
export TILE_VIEWS ?= build/dfc_tile/views
export ADDITIONAL_LEFS = $(TILE_VIEWS)/dfc_tile.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/dfc_tile_slow.lib

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/dfc_tile_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/dfc_tile_fast.lib
export LAYER_PARASITICS_FILE = flow/scripts/cluster_rc.tcl

# Synthesis
export CORNER = WC
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_MIN_FLOPS = 4

# Floorplan
export CLUSTER_CHANNEL = 10
# Each north and south deskew box needs about 88 um of band at half density, which a 15 um band left only by overlapping its neighbor.
export CLUSTER_BAND_NORTH_SOUTH = 17.28
export CLUSTER_BAND_WEST_EAST = 15
export CLUSTER_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/scripts/cluster_size.tcl
export FOOTPRINT_TCL = flow/scripts/cluster_floorplan.tcl
export CLUSTER_PIN_TRACKS = 5
export CLUSTER_CONTROL_PIN_TRACKS = 4
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MACRO_PLACE_HALO = 1 1
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Power grid
export PDN_TCL = flow/scripts/cluster_pdn.tcl
# Rows in the west and east bands stop at the tile halo, where an M5 strap reaches no rail. The M5 offset
# puts two pairs of the 10.8 um pitch inside the west band's rows and one in the middle of the east band's; the 5.4 um
# pitch keeps those and adds the pairs between them.
# M5 and M6 pairs every 5.4 um: at 10.8 um about 12 mV of the sign-off drop lay below M8, in the band rails and
# the M5 straps, and a study of the routed cluster at 5.4 um read 1.18% against 2.2% (runs/ir_top_signoff.rst).
export CLUSTER_M5_STRAP = 0.12 0.072 5.4 0.5
export CLUSTER_M6_STRAP = 0.288 0.096 5.4 2.7
export CLUSTER_M7_STRAP = 0.544 0.192 10.8 4.32
export CLUSTER_BUMP_PITCH = 50
export CLUSTER_BUMP_OFFSET = 25
# Width, spacing and pitch of the M8 and M9 pairs, ten pairs to a bump pitch
export CLUSTER_BUMP_STRAP = 1.5 1.0 5.0

# Placement and scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/cluster_scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = flow/scripts/cluster_pack.tcl
# The first global route overflowed inside a north deskew box packed at 0.60.
export CLUSTER_BOX_DENSITY = 0.50
export CLUSTER_BOX_GAP = 1.08
export CLUSTER_PORT_STRIP = 2.16
# The packing puts back a port buffer that the placement buffers' removal took, in the flow's own port buffer cell,
# and a buffer beside each tile output whose top loads lie farther than the reach, which leaves a tile's links into
# the band box in front of it (under 30 um) as they are.
export CLUSTER_PORT_BUFFER = BUFx2_ASAP7_75t_L
export CLUSTER_TILE_NET_BUFFER = BUFx4_ASAP7_75t_R
export CLUSTER_TILE_NET_REACH = 50
export SCAN_BAND_HEIGHT = 2.16
export SCAN_SYNC_STAGES = sync_first sync_second
export PLACE_DENSITY = 0.70
export POST_DETAIL_PLACE_TCL = flow/scripts/connect_supplies.tcl

# Clock tree and repair
# The top tree is built from the floorplan before the tree builder, which then adds only the trees under the clock
# gates. Its latency balancing is off, since the tree stage balances the designed tree itself.
export PRE_CTS_TCL = flow/scripts/cluster_clock_tree.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_insertion_delay
export CLUSTER_CLOCK_SPACING = 60
export CLUSTER_CLOCK_TRUNK_CELL = BUFx12f_ASAP7_75t_L
export CLUSTER_CLOCK_LEAF_CELL = BUFx6f_ASAP7_75t_L
export CLUSTER_CLOCK_LEAF_FANOUT = 16
export CLUSTER_CLOCK_LEAF_SPAN = 30
export CLUSTER_CLOCK_ATTACH = 40
# The deskew word gates' registers span about 110 um of their band and keep one gate each.
export CLUSTER_CLOCK_GATE_SPAN = 150
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/cluster_post_cts.tcl
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/cluster_route.tcl

# Final report
export PRE_FINAL_REPORT_TCL = flow/scripts/cluster_rc.tcl

# Reports
export SKIP_REPORT_METRICS = 1
