# Physical flow for dfc_tile and dfc_cluster

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
STAGE := flow/stage.sh

# The platform overwrites DONT_USE_CELLS in its own config, so it is given on make's command line.
# DFFHQx4 is kept out because it has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
# LANES, when given, sets DFC_LANES for both levels' synthesis. Left empty, the RTL's default of 16 holds.
LANES ?=
LANES_DEFINE = $(if $(LANES),VERILOG_DEFINES=-DDFC_LANES=$(LANES))
ORFS := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' $(LANES_DEFINE)
export FLOW_SETTINGS := FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(NUM_CORES) DONT_USE=$(DONT_USE)$(if $(LANES), LANES=$(LANES))

# Tile
TILE_CONFIG := flow/dfc_tile/config.mk
TILE_WORK := build/dfc_tile
TILE_RESULTS := $(TILE_WORK)/results/asap7/dfc_tile/base
TILE_REPORTS := $(TILE_WORK)/reports/asap7/dfc_tile/base
TILE_ORFS := $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) WORK_HOME=$(TILE_WORK)
TILE_RTL = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/tile/*.v))
TILE_VIEW_STAGE ?= 6_final

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-route tile-final tile-views tile-views-write tile-check tile-check-bad

tile-synth:
	$(STAGE) dfc_tile synth "" $(TILE_RESULTS)/1_synth.odb \
	    $(TILE_RTL) $(TILE_CONFIG) constraints/dfc_tile_flow.sdc flow/scripts/synth.tcl \
	    -- $(TILE_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@cat $(TILE_REPORTS)/synth_cells.txt

tile-floorplan: tile-synth
	$(STAGE) dfc_tile floorplan synth $(TILE_RESULTS)/2_floorplan.odb \
	    flow/scripts/tile_size.tcl flow/scripts/tile_pins.tcl flow/scripts/scan_swap.tcl flow/scripts/tile_pdn.tcl \
	    -- $(TILE_ORFS) do-floorplan

tile-place: tile-floorplan
	$(STAGE) dfc_tile place floorplan $(TILE_RESULTS)/3_place.odb \
	    flow/scripts/scan_stitch.tcl flow/scripts/tile_rc.tcl \
	    -- $(TILE_ORFS) do-place

tile-cts: tile-place
	$(STAGE) dfc_tile cts place $(TILE_RESULTS)/4_cts.odb \
	    flow/scripts/post_cts.tcl \
	    -- $(TILE_ORFS) do-cts

tile-route: tile-cts
	$(STAGE) dfc_tile route cts $(TILE_RESULTS)/5_route.odb \
	    flow/scripts/tile_route.tcl flow/scripts/tile_route_repair.tcl \
	    -- $(TILE_ORFS) do-route

tile-final: tile-route
	$(STAGE) dfc_tile final route $(TILE_RESULTS)/6_final.gds \
	    -- $(TILE_ORFS) do-finish do-gds

# Hand-off views, each Liberty corner in a session of its own
TILE_VIEWS := $(TILE_WORK)/views
TILE_VIEW_UPSTREAM = $(if $(filter 6_final,$(TILE_VIEW_STAGE)),final,$(if $(filter 4_cts,$(TILE_VIEW_STAGE)),cts,place))

# The view's setup checks hold for input edges up to VIEW_INPUT_SLEW, which each input pin carries as its
# max_transition, so that the cluster's repair keeps every tile pin within it. The clock pin takes the edge that
# the cluster's tree delivers.
TILE_VIEW_SETTINGS := VIEW_INPUT_SLEW=60 VIEW_CLOCK_SLEW=30

tile-views: tile-$(TILE_VIEW_UPSTREAM)
	FLOW_SETTINGS="$(FLOW_SETTINGS) TILE_VIEW_STAGE=$(TILE_VIEW_STAGE) $(TILE_VIEW_SETTINGS)" $(STAGE) dfc_tile views $(TILE_VIEW_UPSTREAM) $(TILE_VIEWS)/dfc_tile.lef \
	    flow/scripts/tile_views.tcl constraints/dfc_tile_func.sdc \
	    -- $(MAKE) --no-print-directory tile-views-write

tile-views-write:
	mkdir -p $(TILE_VIEWS)
	for corner in slow fast typical; do \
	    $(TILE_ORFS) run RUN_SCRIPT=flow/scripts/tile_views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner $(TILE_VIEW_SETTINGS) \
	        VIEW_DB=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).odb VIEW_SPEF=$(TILE_RESULTS)/$(TILE_VIEW_STAGE).spef VIEW_DIR=$(TILE_VIEWS) || exit 1; \
	done
	if [ "$(TILE_VIEW_STAGE)" = 6_final ]; then cp $(TILE_RESULTS)/6_final.gds $(TILE_RESULTS)/6_final.spef $(TILE_VIEWS)/; fi
	ls -l $(TILE_VIEWS)

# Check the placed tile against its floorplan and scan targets
TILE_CHECK := CHECK_LEVEL=tile CHECK_CONFIG=$(TILE_CONFIG) CHECK_SIZE_RECORD=$(TILE_REPORTS)/tile_size.txt FLOW_HOME=$(FLOW_HOME)

# FLOORPLAN_CHECK_STAGE names the database, the placed one by default
FLOORPLAN_CHECK_STAGE ?= 3_place

tile-check: tile-place
	$(TILE_CHECK) CHECK_DB=$(TILE_RESULTS)/$(FLOORPLAN_CHECK_STAGE).odb openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# Show that the check fails on a tile with a wrong outline, misaligned pins and no chains
tile-check-bad:
	! $(TILE_CHECK) CHECK_SIZE_RECORD=/dev/null CHECK_DB=tests/cases/tile_floorplan_bad.def openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# Functional timing of a tile stage at both corners
TILE_REPORT_STAGE ?= 3_place
tile-timing:
	$(TILE_ORFS) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(TILE_REPORT_STAGE) \
	    REPORT_STAGE=$(TILE_REPORT_STAGE) REPORT_SDC=constraints/dfc_tile_func.sdc

# Drop of a tile stage at 1.25 times a uniform input activity, for grid studies (scripts/tile_ir_study.tcl)
TILE_STUDY_STAGE ?= 6_final
TILE_STUDY_SPEF = $(if $(filter 6_final,$(TILE_STUDY_STAGE)),$(TILE_RESULTS)/6_final.spef)
tile-ir-study:
	STUDY_DB=$(TILE_RESULTS)/$(TILE_STUDY_STAGE).odb STUDY_SPEF=$(TILE_STUDY_SPEF) STUDY_ACTIVITY=0.2 \
	    STUDY_OUT=build/checks/tile_ir_study/$(TILE_STUDY_STAGE) FLOW_HOME=$(FLOW_HOME) \
	    openroad -no_splash -no_init -exit -threads 2 scripts/tile_ir_study.tcl | grep '^tile_ir_study:'

# Cluster
CLUSTER_CONFIG := flow/dfc_cluster/config.mk
CLUSTER_WORK := build/dfc_cluster
CLUSTER_RESULTS := $(CLUSTER_WORK)/results/asap7/dfc_cluster/base
CLUSTER_REPORTS := $(CLUSTER_WORK)/reports/asap7/dfc_cluster/base
CLUSTER_TILE_VIEWS ?= build/cluster_tile_views
CLUSTER_TILE_VIEW_STAGE ?= 6_final
CLUSTER_ORFS := $(ORFS) DESIGN_CONFIG=$(CLUSTER_CONFIG) WORK_HOME=$(CLUSTER_WORK) TILE_VIEWS=$(CLUSTER_TILE_VIEWS)
CLUSTER_RTL = $(sort $(wildcard rtl/common/*.v)) $(sort $(wildcard rtl/cluster/*.v))

.PHONY: cluster-tile-views cluster-synth cluster-floorplan cluster-place cluster-cts cluster-route cluster-final cluster-check cluster-timing

# Write the tile views that the cluster reads into a folder of its own
# The tile flow rewrites its views at every stage, so the cluster keeps the set that it was built with.
cluster-tile-views:
	$(MAKE) --no-print-directory tile-views-write TILE_VIEWS=$(CLUSTER_TILE_VIEWS) TILE_VIEW_STAGE=$(CLUSTER_TILE_VIEW_STAGE)
	echo "$(CLUSTER_TILE_VIEW_STAGE) $$(git rev-parse --short HEAD)" > $(CLUSTER_TILE_VIEWS)/stage.txt

cluster-synth:
	$(STAGE) $(CLUSTER_WORK) synth "" $(CLUSTER_RESULTS)/1_synth.odb \
	    $(CLUSTER_RTL) $(CLUSTER_CONFIG) constraints/dfc_cluster_flow.sdc flow/scripts/synth.tcl \
	    $(CLUSTER_TILE_VIEWS)/dfc_tile.lef $(CLUSTER_TILE_VIEWS)/dfc_tile_slow.lib $(CLUSTER_TILE_VIEWS)/dfc_tile_fast.lib \
	    -- $(CLUSTER_ORFS) do-yosys-canonicalize do-yosys do-1_synth
	@cat $(CLUSTER_REPORTS)/synth_cells.txt

cluster-floorplan: cluster-synth
	$(STAGE) $(CLUSTER_WORK) floorplan synth $(CLUSTER_RESULTS)/2_floorplan.odb \
	    flow/scripts/cluster_size.tcl flow/scripts/cluster_floorplan.tcl flow/scripts/scan_swap.tcl flow/scripts/cluster_pdn.tcl \
	    -- $(CLUSTER_ORFS) do-floorplan

cluster-place: cluster-floorplan
	FLOW_SETTINGS='$(FLOW_SETTINGS) $(CLUSTER_SCAN_ORDER)' $(STAGE) $(CLUSTER_WORK) place floorplan $(CLUSTER_RESULTS)/3_place.odb \
	    flow/scripts/cluster_scan_stitch.tcl flow/scripts/cluster_pack.tcl flow/scripts/cluster_rc.tcl flow/scripts/connect_supplies.tcl \
	    -- $(CLUSTER_ORFS) $(CLUSTER_SCAN_ORDER) do-place

# Scan order after the tree
# The top's segments are ordered again by clock leaf once the tree exists, and the register on an early tap leaves
# the chains. The new order goes to 4_cts_scan_chains.txt beside the database.
CLUSTER_SCAN_ORDER = SCAN_CHAIN_OUT="u_clock_control.tile_clock_enable*" \
    SCAN_CHAIN_PENALTY=3 SCAN_CHAIN_TOLERANCE=15 SCAN_PORT_BUFFER=BUFx4_ASAP7_75t_R

cluster-cts: cluster-place
	FLOW_SETTINGS='$(FLOW_SETTINGS) $(CLUSTER_SCAN_ORDER)' $(STAGE) $(CLUSTER_WORK) cts place $(CLUSTER_RESULTS)/4_cts.odb \
	    flow/scripts/cluster_clock_tree.tcl flow/scripts/cluster_post_cts.tcl flow/scripts/clock_tree_balance.tcl flow/scripts/scan_order.tcl \
	    -- $(CLUSTER_ORFS) $(CLUSTER_SCAN_ORDER) do-cts

# Repair slew, setup and the remaining hold misses after global routing
# On the first routed cluster the hold repair here fixed 9,500 misses on scan links between clock branches at
# about 100 endpoints a minute, an hour and a half in all. Since the designed tree (1a74dc2) and the clock gate
# copies (6307182), the tree stage's repair leaves about 30 endpoints below zero at global route, led by the scan
# chains' head flops, whose scan inputs come from ports at the early port reference while their clock leaves are
# late (hold -59.5 ps at SS, setup +282 ps on the same paths); at 5b2dbad a hold margin of 0 here padded only
# those misses. Skipping the whole repair left 331 pins over the slew limit
# at sign-off; on the tree-stage trial of runs/cluster_reset_copies.rst the design repair here fixed 70 slew misses
# with 69 buffers in 49 s, and the setup repair of the worst tenth took 253 s.
# The routed cluster of 5b2dbad then read setup -61.1 ps, hold -8.6 ps at FF and 345 pins over the slew limit at
# sign-off, against -8.3 ps and 0.0 ps at global route. Its extracted wire capacitance matched the global
# route's estimate in the median (0.97 to 1.07 by net size) but not net by net: the 99th percentile of extracted
# over estimated stood at 1.33 to 1.41, and the worst slew pin's net read 20.2 fF and 313.5 ps at global route against
# 29.0 fF and 457 ps extracted. The repair here therefore keeps 30% of slew and capacitance in hand, 30 ps of setup
# and 10 ps of hold, as the tree stage does.
CLUSTER_ROUTE_REPAIR ?= SKIP_INCREMENTAL_REPAIR=0 HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=30 SLEW_MARGIN=30 CAP_MARGIN=30 \
    TNS_END_PERCENT=10

cluster-route: cluster-cts
	FLOW_SETTINGS="$(FLOW_SETTINGS) $(CLUSTER_ROUTE_REPAIR)" $(STAGE) $(CLUSTER_WORK) route cts $(CLUSTER_RESULTS)/5_route.odb \
	    flow/scripts/cluster_route.tcl \
	    -- $(CLUSTER_ORFS) $(CLUSTER_ROUTE_REPAIR) do-route

# Merge the routed tile's layout into the cluster's GDS
# Without a routed tile the stream is still written, with the tile as an empty cell.
CLUSTER_TILE_GDS ?= $(CLUSTER_TILE_VIEWS)/6_final.gds
CLUSTER_GDS_SETTINGS = $(if $(wildcard $(CLUSTER_TILE_GDS)),ADDITIONAL_GDS=$(CLUSTER_TILE_GDS),GDS_ALLOW_EMPTY=dfc_tile)

cluster-final: cluster-route
	$(STAGE) $(CLUSTER_WORK) final route $(CLUSTER_RESULTS)/6_final.gds \
	    $(wildcard $(CLUSTER_TILE_GDS)) \
	    -- $(CLUSTER_ORFS) $(CLUSTER_GDS_SETTINGS) do-finish do-gds

# Timing ECO on the routed cluster
# The ECO balances the clock tree again and repairs slew, setup and hold on the routed cluster's extraction, on
# the tree stage's scan order, then routes every signal net again, each net that it did not change within the
# route stage's guides.
CLUSTER_ECO_WORK := build/dfc_cluster_eco
CLUSTER_ECO_ORFS = $(CLUSTER_ORFS) LOG_DIR=$(abspath $(CLUSTER_ECO_WORK)) REPORTS_DIR=$(abspath $(CLUSTER_ECO_WORK))
CLUSTER_ECO_SETTINGS = ECO_SOURCE=6_final ECO_NAME=7_eco ECO_SDC=constraints/dfc_cluster_func.sdc \
    ECO_CHAINS_IN=$(CLUSTER_RESULTS)/4_cts_scan_chains.txt ECO_SPEF=$(CLUSTER_RESULTS)/6_final.spef \
    ECO_CLOCK_SLEW=40 ECO_CLOCK_STEP=26 ECO_CLOCK_TOLERANCE=13 ECO_PORT_SHARE=0.05 ECO_PORT_MARGIN=17 ECO_SLEW_MARGIN=30 ECO_SETUP_MARGIN=25 ECO_HOLD_SETUP_MARGIN=20 ECO_HOLD_MARGIN=10
CLUSTER_ECO_GDS = $(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(wildcard $(CLUSTER_TILE_GDS))

.PHONY: cluster-eco cluster-eco-run cluster-eco-route cluster-eco-route-run
cluster-eco: cluster-final
	FLOW_SETTINGS='$(FLOW_SETTINGS) $(CLUSTER_ECO_SETTINGS)' $(STAGE) $(CLUSTER_WORK) eco final $(CLUSTER_RESULTS)/7_eco_placed.odb \
	    flow/scripts/cluster_eco.tcl flow/scripts/scan_order.tcl flow/scripts/clock_tree_balance.tcl constraints/dfc_cluster_func.sdc \
	    flow/scripts/cluster_rc.tcl \
	    -- $(MAKE) --no-print-directory cluster-eco-run

cluster-eco-run:
	mkdir -p $(CLUSTER_ECO_WORK)
	$(CLUSTER_ECO_ORFS) run RUN_SCRIPT=flow/scripts/cluster_eco.tcl RUN_LOG_NAME_STEM=7_eco $(CLUSTER_ECO_SETTINGS)

# Route the ECO, write its GDS with the tile's layout merged, and time it
cluster-eco-route: cluster-eco
	FLOW_SETTINGS='$(FLOW_SETTINGS) $(CLUSTER_ECO_SETTINGS)' $(STAGE) $(CLUSTER_WORK) eco_route eco $(CLUSTER_RESULTS)/7_eco.gds \
	    flow/scripts/cluster_eco_route.tcl flow/scripts/cluster_route.tcl $(wildcard $(CLUSTER_TILE_GDS)) \
	    -- $(MAKE) --no-print-directory cluster-eco-route-run

cluster-eco-route-run:
	mkdir -p $(CLUSTER_ECO_WORK)
	$(CLUSTER_ECO_ORFS) run RUN_SCRIPT=flow/scripts/cluster_eco_route.tcl RUN_LOG_NAME_STEM=7_eco_route $(CLUSTER_ECO_SETTINGS)
	test -e $(CLUSTER_RESULTS)/7_eco.def
	klayout -zz -rd design_name=dfc_cluster -rd in_def=$(CLUSTER_RESULTS)/7_eco.def \
	    -rd in_files="$(CLUSTER_ECO_GDS)" -rd seal_file="" -rd out_file=$(CLUSTER_RESULTS)/7_eco.gds \
	    -rd tech_file=$(CLUSTER_WORK)/objects/asap7/dfc_cluster/base/klayout.lyt -rd layer_map="" \
	    -r $(FLOW_HOME)/util/def2stream.py 2>&1 | tee $(CLUSTER_ECO_WORK)/7_eco_gds.log
	$(CLUSTER_ECO_ORFS) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_7_eco \
	    REPORT_STAGE=7_eco REPORT_SDC=constraints/dfc_cluster_func.sdc

# Functional timing of a cluster stage at both corners
CLUSTER_REPORT_STAGE ?= 3_place
cluster-timing:
	$(CLUSTER_ORFS) run RUN_SCRIPT=flow/scripts/report_timing.tcl RUN_LOG_NAME_STEM=timing_$(CLUSTER_REPORT_STAGE) \
	    REPORT_STAGE=$(CLUSTER_REPORT_STAGE) REPORT_SDC=constraints/dfc_cluster_func.sdc

# Clock arrival at the cluster's port registers against the mean of the top's registers, on placement parasitics
PORT_SKEW_LIMIT ?= 47.15
cluster-port-skew:
	$(CLUSTER_ORFS) run RUN_SCRIPT=flow/scripts/report_port_skew.tcl RUN_LOG_NAME_STEM=port_skew_$(CLUSTER_REPORT_STAGE) \
	    REPORT_STAGE=$(CLUSTER_REPORT_STAGE) REPORT_SDC=constraints/dfc_cluster_func.sdc PORT_SKEW_LIMIT=$(PORT_SKEW_LIMIT)

# Both levels by stage
.PHONY: synth floorplan place cts route final pictures clock-tree-picture
synth: tile-synth cluster-synth
floorplan: tile-floorplan cluster-floorplan
place: tile-place cluster-place
cts: tile-cts cluster-cts
route: tile-route cluster-route
final: tile-final cluster-final

# Check the placed cluster against its floorplan and scan targets
cluster-check: cluster-place
	CHECK_LEVEL=cluster CHECK_CONFIG=$(CLUSTER_CONFIG) CHECK_SIZE_RECORD=$(CLUSTER_REPORTS)/cluster_size.txt FLOW_HOME=$(FLOW_HOME) \
	    CHECK_DB=$(CLUSTER_RESULTS)/$(FLOORPLAN_CHECK_STAGE).odb $(CLUSTER_SCAN_ORDER) openroad -no_splash -no_init -exit scripts/check_floorplan.tcl

# Placed layout pictures for the run records
PICTURE_STAGE ?= 3_place
pictures:
	PICTURE_DB=$(TILE_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(TILE_WORK)/picture.boxes openroad -no_splash -exit flow/scripts/layout_boxes.tcl
	PICTURE_BOXES=$(TILE_WORK)/picture.boxes PICTURE_PNG=runs/dfc_tile_$(PICTURE_STAGE).png PICTURE_SIZE=500 klayout -zz -r flow/scripts/layout_picture.py
	PICTURE_DB=$(CLUSTER_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(CLUSTER_WORK)/picture.boxes openroad -no_splash -exit flow/scripts/layout_boxes.tcl
	PICTURE_BOXES=$(CLUSTER_WORK)/picture.boxes PICTURE_PNG=runs/dfc_cluster_$(PICTURE_STAGE).png PICTURE_SIZE=900 PICTURE_WIDE=1 klayout -zz -r flow/scripts/layout_picture.py

# Picture of the top's own clock tree over the tiles, from the tree stage on
CLOCK_TREE_PICTURE ?= runs/dfc_cluster_clock_tree.png
clock-tree-picture:
	PICTURE_DB=$(CLUSTER_RESULTS)/$(PICTURE_STAGE).odb PICTURE_BOXES=$(CLUSTER_WORK)/clock_tree.boxes openroad -no_splash -exit flow/scripts/clock_tree_lines.tcl
	PICTURE_BOXES=$(CLUSTER_WORK)/clock_tree.boxes PICTURE_PNG=$(CLOCK_TREE_PICTURE) PICTURE_SIZE=900 PICTURE_WIDE=1 klayout -zz -r flow/scripts/layout_picture.py
