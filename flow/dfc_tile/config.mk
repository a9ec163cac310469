export PLATFORM = asap7
export DESIGN_NAME = dfc_tile
export DESIGN_NICKNAME = dfc_tile

# Sources and constraints
export VERILOG_FILES ?= $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/tile/*.v))
export SDC_FILE = constraints/dfc_tile_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export LAYER_PARASITICS_FILE = flow/scripts/tile_rc.tcl

# Synthesis
export CORNER = WC
export SYNTH_SCRIPT = flow/scripts/synth.tcl
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export DFF_LIB_FILE = $(firstword $(WC_NLDM_DFF_LIB_FILE))
export CLOCK_GATE_MIN_FLOPS = 4
# Staging FIFO entry enables come from the write count register, so FIFO flops share inferred clock gates too.

# Floorplan
export TILE_UTILIZATION = 57
export TILE_GROWTH = 1.30
export TILE_CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = flow/scripts/tile_size.tcl
export FOOTPRINT_TCL = flow/scripts/tile_pins.tcl
export TILE_PIN_TRACKS = 5
export TILE_CONTROL_PIN_TRACKS = 4
export POST_FLOORPLAN_TCL = flow/scripts/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Power grid
export PDN_TCL = flow/scripts/tile_pdn.tcl
export TILE_M5_STRAP = 0.12 0.072 2.7 2.7
export TILE_M6_STRAP = 0.288 0.096 10.8 2.7

# Placement and scan
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scripts/scan_stitch.tcl
export SCAN_CHAINS = 4
export SCAN_BAND_HEIGHT = 2.16
export SCAN_SYNC_STAGES = sync_first sync_second
export PLACE_DENSITY = 0.62

# Clock tree and repair
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/scripts/post_cts.tcl
# Sign-off read 4 ps more hold and 4 ps less setup than the flow on the first routed tile, and the cluster's
# flat timing reads hold inside a tile a few picoseconds worse again.
export HOLD_SLACK_MARGIN = 12
export SETUP_SLACK_MARGIN = 5
# Sign-off found 0.35 to 0.37 ns on one scan enable branch that the flow had repaired to its 0.32 ns limit.
export SLEW_MARGIN = 15

# Routing
export PRE_GLOBAL_ROUTE_TCL = flow/scripts/tile_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/scripts/tile_route_repair.tcl

# Reports
export SKIP_REPORT_METRICS = 1
