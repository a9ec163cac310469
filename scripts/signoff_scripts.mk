# Targets that sign-off does not measure

CHECK_STAGE ?= 3_place
CHECKS := build/checks
# A cluster ECO (CHECK_STAGE=7_eco) keeps the tile of CHECK_TILE_STAGE=6_final.
CHECK_TILE_STAGE ?= $(CHECK_STAGE)
CHECK_TILE_DB := build/dfc_tile/results/asap7/dfc_tile/base/$(CHECK_TILE_STAGE).odb
CHECK_CLUSTER_DB := build/dfc_cluster/results/asap7/dfc_cluster/base/$(CHECK_STAGE).odb

.PHONY: flat-timing flat-timing-bad power-ratio power-ratio-bad ir-map ir-map-bad

# Netlists of both levels at the chosen stage
$(CHECKS)/netlist/dfc_tile_$(CHECK_TILE_STAGE).v: $(CHECK_TILE_DB)
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -no_splash -no_init -exit tests/power/write_netlist.tcl

$(CHECKS)/netlist/dfc_cluster_$(CHECK_STAGE).v: $(CHECK_CLUSTER_DB)
	mkdir -p $(dir $@)
	ODB=$< NETLIST=$@ openroad -no_splash -no_init -exit tests/power/write_netlist.tcl

# Flat timing at both corners side by side, each in a session of its own
# Before routing there is no SPEF, so the run is a structural check with ideal clocks and no wires.
FLAT_DIR = $(CHECKS)/flat_$(CHECK_STAGE)
FLAT_NETLISTS = $(CHECKS)/netlist/dfc_tile_$(CHECK_TILE_STAGE).v $(CHECKS)/netlist/dfc_cluster_$(CHECK_STAGE).v
FLAT_SETTINGS = FLOW_HOME=$(FLOW_HOME) FLAT_OUT=$(FLAT_DIR) \
    FLAT_STRUCTURAL=$(if $(filter 1_% 2_% 3_% 4_% 5_%,$(CHECK_STAGE)),1,0) \
    FLAT_TILE_NETLIST=$(word 1,$(FLAT_NETLISTS)) FLAT_CLUSTER_NETLIST=$(word 2,$(FLAT_NETLISTS)) \
    FLAT_TILE_SPEF=build/dfc_tile/results/asap7/dfc_tile/base/$(CHECK_TILE_STAGE).spef \
    FLAT_CLUSTER_SPEF=build/dfc_cluster/results/asap7/dfc_cluster/base/$(CHECK_STAGE).spef
FLAT_RUN = timeout 3600 sta -no_init -no_splash -exit scripts/flat_timing.tcl

flat-timing: $(FLAT_NETLISTS)
	@mkdir -p $(FLAT_DIR); rm -f $(FLAT_DIR)/*.status; \
	echo "flat_timing: slow and fast corners from $(CHECK_STAGE), logs in $(FLAT_DIR)"; \
	for corner in slow fast; do \
	    ( $(FLAT_SETTINGS) FLAT_CORNER=$$corner $(FLAT_RUN) > $(FLAT_DIR)/$$corner.log 2>&1; \
	      echo $$? > $(FLAT_DIR)/$$corner.status ) & \
	done; wait; status=0; \
	for corner in slow fast; do \
	    grep "^flat_timing:" $(FLAT_DIR)/$$corner.log; \
	    [ "$$(cat $(FLAT_DIR)/$$corner.status)" = 0 ] || status=1; \
	done; \
	if [ $$status -ne 0 ]; then echo "flat_timing: FAIL"; \
	else echo "flat_timing: PASS at both corners$(if $(filter 1_% 2_% 3_% 4_% 5_%,$(CHECK_STAGE)), as a structural check only)"; fi; \
	exit $$status

# Extracted against estimated wire capacitance of every cluster net, from sign-off's slow-corner SPEF
# A report, not a check: the route stage's margins come from it (physical flow guide, section Running the flow).
WIRE_CAP_SPEF ?= build/signoff/dfc_cluster/parasitics/SS.spef
WIRE_CAP_OUT = $(CHECKS)/wire_cap_$(CHECK_STAGE).tsv

.PHONY: wire-cap
wire-cap:
	mkdir -p $(CHECKS)
	$(CLUSTER_ORFS) run RUN_SCRIPT=scripts/wire_cap.tcl RUN_LOG_NAME_STEM=wire_cap \
	    WIRE_CAP_DB=$(CHECK_CLUSTER_DB) WIRE_CAP_SPEF=$(WIRE_CAP_SPEF) WIRE_CAP_OUT=$(WIRE_CAP_OUT)
	python3 scripts/wire_cap.py $(WIRE_CAP_OUT) | tee $(CHECKS)/wire_cap_$(CHECK_STAGE).txt

# Show that a tile netlist with no cells or without its scan inputs, a missing SPEF and SPEFs of the clock net alone
# each fail for their own reason
FLAT_BAD = $(FLAT_SETTINGS) FLAT_OUT=$(CHECKS)/flat_bad FLAT_CORNER=slow

flat-timing-bad: $(FLAT_NETLISTS)
	@mkdir -p $(CHECKS)/flat_bad
	@$(FLAT_BAD) FLAT_STRUCTURAL=1 FLAT_TILE_NETLIST=tests/cases/flat_timing_empty_tile.v \
	    $(FLAT_RUN) > $(CHECKS)/flat_bad/empty_tile.log 2>&1; \
	code=$$?; grep '^flat_timing:' $(CHECKS)/flat_bad/empty_tile.log; \
	[ $$code -ne 0 ] && grep -q 'has no cells under it' $(CHECKS)/flat_bad/empty_tile.log
	@sed 's/scan_in/scan_renamed/g' $(word 1,$(FLAT_NETLISTS)) > $(CHECKS)/flat_bad/tile_without_scan_in.v
	@$(FLAT_BAD) FLAT_STRUCTURAL=1 FLAT_TILE_NETLIST=$(CHECKS)/flat_bad/tile_without_scan_in.v \
	    $(FLAT_RUN) > $(CHECKS)/flat_bad/tile_without_scan_in.log 2>&1; \
	code=$$?; grep '^flat_timing:' $(CHECKS)/flat_bad/tile_without_scan_in.log; \
	[ $$code -ne 0 ] && grep -q 'tile scan inputs, not 32' $(CHECKS)/flat_bad/tile_without_scan_in.log
	@$(FLAT_BAD) FLAT_STRUCTURAL=0 FLAT_CLUSTER_SPEF=$(CHECKS)/flat_bad/missing.spef \
	    $(FLAT_RUN) > $(CHECKS)/flat_bad/missing_spef.log 2>&1; \
	code=$$?; grep '^flat_timing:' $(CHECKS)/flat_bad/missing_spef.log; \
	[ $$code -ne 0 ] && grep -q 'cannot read .*missing.spef' $(CHECKS)/flat_bad/missing_spef.log
	@$(FLAT_BAD) FLAT_STRUCTURAL=0 FLAT_CLUSTER_SPEF=tests/cases/flat_timing_clock_only.spef \
	    FLAT_TILE_SPEF=tests/cases/flat_timing_clock_only.spef $(FLAT_RUN) > $(CHECKS)/flat_bad/clock_only.log 2>&1; \
	code=$$?; grep '^flat_timing:' $(CHECKS)/flat_bad/clock_only.log; \
	[ $$code -ne 0 ] && grep -q 'drivers with a load and without full parasitics' $(CHECKS)/flat_bad/clock_only.log

# Idle against full-load power from the bench's two windows on the flat netlist
CHECK_STAGES = --stage $(CHECK_STAGE) --tile-stage $(CHECK_TILE_STAGE)

power-ratio:
	python3 scripts/power_ratio.py $(CHECK_STAGES) --out $(CHECKS)/power

# Show that an idle window as busy as the workload fails
power-ratio-bad:
	! python3 scripts/power_ratio.py $(CHECK_STAGES) --out $(CHECKS)/power_bad --min-annotated-pct 0 --jobs 2 \
	    --dumps tests/cases/power_idle_busy.vcd tests/cases/power_idle_busy.vcd

# Drop maps at 1.25 times the workload, from the activity that power-ratio dumped
IR_PICTURES ?= runs

ir-map:
	python3 scripts/ir_map.py $(CHECK_STAGES) --power $(CHECKS)/power --out $(CHECKS)/ir --pictures $(IR_PICTURES)

# Show that tiles drawing far more than the workload fail at the top, and that feed points off the drawn straps fail
# The second case moves the bump lattice 2 um off the one that the grid was drawn for.
IR_BAD = python3 scripts/ir_map.py $(CHECK_STAGES) --power $(CHECKS)/power --levels dfc_cluster

ir-map-bad:
	@mkdir -p $(CHECKS)/ir_bad
	@$(IR_BAD) --out $(CHECKS)/ir_bad --tile-powers tests/cases/ir_tile_powers_hot.txt --pictures $(CHECKS)/ir_bad \
	    > $(CHECKS)/ir_bad/hot_tiles.log 2>&1; \
	code=$$?; grep -E '^ir_map: (dfc_cluster|drop|FAIL)' $(CHECKS)/ir_bad/hot_tiles.log; \
	[ $$code -ne 0 ] && grep -q '^ir_map: drop over its limit' $(CHECKS)/ir_bad/hot_tiles.log
	@sed 's/^export CLUSTER_BUMP_OFFSET = .*/export CLUSTER_BUMP_OFFSET = 27/' flow/dfc_cluster/config.mk \
	    > $(CHECKS)/ir_bad/bump_offset_27.mk
	@grep -q '^export CLUSTER_BUMP_OFFSET = 27$$' $(CHECKS)/ir_bad/bump_offset_27.mk
	@$(IR_BAD) --out $(CHECKS)/ir_bad/offset --cluster-config $(CHECKS)/ir_bad/bump_offset_27.mk \
	    --pictures $(CHECKS)/ir_bad > $(CHECKS)/ir_bad/bump_offset.log 2>&1; \
	code=$$?; grep -E 'bump_sources: the|^ir_map: FAIL' $(CHECKS)/ir_bad/bump_offset.log; \
	[ $$code -ne 0 ] && grep -q 'lies on no M[89] stripe of' $(CHECKS)/ir_bad/bump_offset.log
