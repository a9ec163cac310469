# Hand-off views of both levels

# Each level's views come from its signed-off database into a folder of its own: the tile's routed database
# (6_final) and the cluster's ECO (7_eco; CLUSTER_VIEW_STAGE=6_final takes the routed cluster). The step is stamped like a
# stage, so it runs again only when the final stage, its scripts or the constraints change.
VIEWS ?= build/views
VIEWS_TILE = $(VIEWS)/dfc_tile
VIEWS_CLUSTER = $(VIEWS)/dfc_cluster
MODE_SDC_INPUTS := flow/scripts/mode_sdc.tcl flow/views.mk

.PHONY: views views-tile views-tile-write views-cluster views-cluster-write tile-abstracts

views: views-tile views-cluster
	ls -l $(VIEWS_TILE) $(VIEWS_CLUSTER)

# Tile
# The LEF and the Liberty views start with the header line that the committed copies carry, so that the two compare
# equal in sign-off.
TILE_ABSTRACT_HEADER := Generated file, written by make tile-abstracts from the routed dfc_tile. Do not edit.

views-tile: tile-final
	FLOW_SETTINGS="$(FLOW_SETTINGS) $(TILE_VIEW_SETTINGS)" $(STAGE) $(TILE_WORK) handoff final $(VIEWS_TILE)/dfc_tile_shift.sdc \
	    flow/scripts/tile_views.tcl flow/scripts/tile_rc.tcl $(MODE_SDC_INPUTS) \
	    constraints/dfc_tile_func.sdc constraints/dfc_tile_shift.sdc \
	    -- $(MAKE) --no-print-directory views-tile-write

views-tile-write:
	rm -rf $(VIEWS_TILE)
	$(MAKE) --no-print-directory tile-views-write TILE_VIEWS=$(VIEWS_TILE) TILE_VIEW_STAGE=6_final
	mv $(VIEWS_TILE)/6_final.gds $(VIEWS_TILE)/dfc_tile.gds
	mv $(VIEWS_TILE)/6_final.spef $(VIEWS_TILE)/dfc_tile.spef
	sed -i '1i # $(TILE_ABSTRACT_HEADER)' $(VIEWS_TILE)/dfc_tile.lef
	for corner in slow typical fast; do sed -i '1i /* $(TILE_ABSTRACT_HEADER) */' $(VIEWS_TILE)/dfc_tile_$$corner.lib; done
	for mode in func shift; do \
	    $(TILE_ORFS) run RUN_SCRIPT=flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode \
	        VIEW_DB=$(TILE_RESULTS)/6_final.odb VIEW_SPEF=$(TILE_RESULTS)/6_final.spef \
	        VIEW_SDC=constraints/dfc_tile_$$mode.sdc VIEW_OUT=$(VIEWS_TILE)/dfc_tile_$$mode.sdc || exit 1; \
	done

# Regenerate the committed tile abstracts
TILE_ABSTRACTS := views/dfc_tile
TILE_ABSTRACT_FILES := dfc_tile.lef dfc_tile_slow.lib dfc_tile_typical.lib dfc_tile_fast.lib

tile-abstracts: views-tile
	mkdir -p $(TILE_ABSTRACTS)
	cp $(addprefix $(VIEWS_TILE)/,$(TILE_ABSTRACT_FILES)) $(TILE_ABSTRACTS)/
	ls -l $(TILE_ABSTRACTS)

# Cluster
# Each tile is timed by the views that the cluster was built with.
CLUSTER_VIEW_INPUTS = flow/scripts/cluster_views.tcl flow/scripts/cluster_rc.tcl $(MODE_SDC_INPUTS) \
    constraints/dfc_cluster_func.sdc constraints/dfc_cluster_shift.sdc \
    $(foreach corner,slow typical fast,$(CLUSTER_TILE_VIEWS)/dfc_tile_$(corner).lib)
CLUSTER_VIEW_HEADER := Generated file, written by make views from the routed dfc_cluster. Do not edit.

CLUSTER_VIEW_STAGE ?= 7_eco
CLUSTER_VIEW_UPSTREAM = $(if $(filter 7_eco,$(CLUSTER_VIEW_STAGE)),eco_route,final)

views-cluster: $(if $(filter 7_eco,$(CLUSTER_VIEW_STAGE)),cluster-eco-route,cluster-final)
	$(STAGE) $(CLUSTER_WORK) handoff $(CLUSTER_VIEW_UPSTREAM) $(VIEWS_CLUSTER)/dfc_cluster_shift.sdc $(CLUSTER_VIEW_INPUTS) \
	    -- $(MAKE) --no-print-directory views-cluster-write

views-cluster-write:
	rm -rf $(VIEWS_CLUSTER)
	mkdir -p $(VIEWS_CLUSTER)
	for corner in slow fast typical; do \
	    $(CLUSTER_ORFS) run RUN_SCRIPT=flow/scripts/cluster_views.tcl RUN_LOG_NAME_STEM=views_$$corner VIEW_CORNER=$$corner \
	        VIEW_DB=$(CLUSTER_RESULTS)/$(CLUSTER_VIEW_STAGE).odb VIEW_SPEF=$(CLUSTER_RESULTS)/$(CLUSTER_VIEW_STAGE).spef VIEW_DIR=$(VIEWS_CLUSTER) || exit 1; \
	done
	cp $(CLUSTER_RESULTS)/$(CLUSTER_VIEW_STAGE).gds $(VIEWS_CLUSTER)/dfc_cluster.gds
	cp $(CLUSTER_RESULTS)/$(CLUSTER_VIEW_STAGE).spef $(VIEWS_CLUSTER)/dfc_cluster.spef
	sed -i '1i # $(CLUSTER_VIEW_HEADER)' $(VIEWS_CLUSTER)/dfc_cluster.lef
	for corner in slow typical fast; do sed -i '1i /* $(CLUSTER_VIEW_HEADER) */' $(VIEWS_CLUSTER)/dfc_cluster_$$corner.lib; done
	for mode in func shift; do \
	    $(CLUSTER_ORFS) run RUN_SCRIPT=flow/scripts/mode_sdc.tcl RUN_LOG_NAME_STEM=views_$$mode \
	        VIEW_DB=$(CLUSTER_RESULTS)/$(CLUSTER_VIEW_STAGE).odb VIEW_SPEF=$(CLUSTER_RESULTS)/$(CLUSTER_VIEW_STAGE).spef VIEW_MACRO_LIB=$(CLUSTER_TILE_VIEWS)/dfc_tile_slow.lib \
	        VIEW_SDC=constraints/dfc_cluster_$$mode.sdc VIEW_OUT=$(VIEWS_CLUSTER)/dfc_cluster_$$mode.sdc || exit 1; \
	done
