# Project checks

.PHONY: fourstate fourstate-selftest model-test

fourstate:
	scripts/fourstate.sh

# Show that the check fails when reset never acts
fourstate-selftest:
	! scripts/fourstate.sh +skip_reset

model-test:
	python3 model/test_model.py

# Cluster testbench at 8, 16 and 24 lanes, in Icarus
# The lane count is the DFC_LANES macro, which sets the tile and the cluster together.
LANES_BENCH_DIR ?= build/lanes
LANES_BENCH = FLOW_HOME=$(FLOW_HOME) scripts/lanes_bench.sh
LANES_SELFTEST = $(LANES_BENCH_DIR)/selftest
LANES_SELFTEST_TILE = $(LANES_SELFTEST)/dfc_tile.v

.PHONY: lanes-bench lanes-bench-selftest

lanes-bench:
	LANES_BENCH_DIR=$(LANES_BENCH_DIR) $(LANES_BENCH)

# Show that the runs fail when every tile keeps 16 lanes whatever the cluster's count
# The bench compiles a copy of the tile with 16 written in place of DFC_LANES, so that no tile source at a fixed
# count is kept in the tree.
lanes-bench-selftest:
	@rm -rf $(LANES_SELFTEST)
	@mkdir -p $(LANES_SELFTEST)
	@echo "lanes_bench: writing a tile held at 16 lanes to $(LANES_SELFTEST_TILE)"
	@sed 's/`DFC_LANES/16/g' rtl/tile/dfc_tile.v > $(LANES_SELFTEST_TILE)
	@! grep -q DFC_LANES $(LANES_SELFTEST_TILE)
	@! cmp -s rtl/tile/dfc_tile.v $(LANES_SELFTEST_TILE)
	@LANES_BENCH_DIR=$(LANES_SELFTEST) $(LANES_BENCH) --tile $(LANES_SELFTEST_TILE) lanes:8 lanes:24 workload:24 \
	    > $(LANES_SELFTEST)/run.log 2>&1; \
	code=$$?; grep '^lanes_bench:' $(LANES_SELFTEST)/run.log; [ $$code -ne 0 ]
	@! grep 'did not compile' $(LANES_SELFTEST)/run.log
	@[ $$(grep -c '^lanes_bench: FAIL' $(LANES_SELFTEST)/run.log) -eq 3 ]
# Check index 4 at 8 lanes, index 8 at 24 and the workload's result words 8 to 11 on north0
	@grep 'result index 4 reads [0-9a-f]*, expected 0\{16\}$$' $(LANES_SELFTEST)/lanes_8.log
	@grep 'result index 8 reads 0\{16\}, expected [0-9a-f]*$$' $(LANES_SELFTEST)/lanes_24.log
	@grep -E 'on north0 at edge [0-9]+: 0{16}, expected|duplicated word 0{16} on north0' \
	    $(LANES_SELFTEST)/workload_24.log > $(LANES_SELFTEST)/north0_zero.txt; \
	cat $(LANES_SELFTEST)/north0_zero.txt; [ $$(wc -l < $(LANES_SELFTEST)/north0_zero.txt) -eq 4 ]
	@grep 'workload: 3 result words missing on north0$$' $(LANES_SELFTEST)/workload_24.log
	@[ $$(grep -c 'BENCH FAIL.* north0' $(LANES_SELFTEST)/workload_24.log) -eq 5 ]
	@echo "lanes_bench: selftest PASS, the tile held at 16 lanes fails at 8 and 24"

# Scan shift through every chain, on the placed, final or ECO databases
# Each chain list is read from beside its database. A stage that reorders the top's segments (7_eco) writes
# its own list, STAGE_scan_chains.txt, which then takes the place of scan_chains.txt.
SCAN_DIR ?= build/scan
TILE_SCAN_ODB ?= $(TILE_RESULTS)/3_place.odb
CLUSTER_SCAN_ODB ?= $(CLUSTER_RESULTS)/3_place.odb
TILE_SCAN_CHAINS = $(dir $(TILE_SCAN_ODB))scan_chains.txt
# A stage's own list comes first, then the tree stage's for the stages after it, then the placed one.
CLUSTER_SCAN_STAGE = $(notdir $(basename $(CLUSTER_SCAN_ODB)))
CLUSTER_SCAN_CHAINS = $(firstword $(wildcard $(basename $(CLUSTER_SCAN_ODB))_scan_chains.txt) \
    $(if $(filter 1_% 2_% 3_%,$(CLUSTER_SCAN_STAGE)),,$(wildcard $(dir $(CLUSTER_SCAN_ODB))4_cts_scan_chains.txt)) \
    $(dir $(CLUSTER_SCAN_ODB))scan_chains.txt)
SCAN_TILE = python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/dfc_tile.v --top dfc_tile
SCAN_CLUSTER = python3 scripts/scan_shift.py --netlist $(SCAN_DIR)/dfc_cluster.v --extra $(SCAN_DIR)/dfc_tile.v \
    --top dfc_cluster --tile-chains $(TILE_SCAN_CHAINS) --clocks clk ring_clk --hold rst_n=1 ring_rst_n=1

.PHONY: scan-netlist-tile scan-netlist-cluster scan-shift-tile scan-shift-tile-selftest
.PHONY: scan-shift-cluster scan-shift-cluster-selftest

# Write the netlists on every run
# A database of another stage or build can be older than the last netlist, so a file rule would keep a stale one.
scan-netlist-tile:
	mkdir -p $(SCAN_DIR)
	ODB=$(TILE_SCAN_ODB) NETLIST=$(SCAN_DIR)/dfc_tile.v openroad -no_splash -exit scripts/write_netlist.tcl > $(SCAN_DIR)/dfc_tile_netlist.log
	test -s $(SCAN_DIR)/dfc_tile.v

scan-netlist-cluster:
	mkdir -p $(SCAN_DIR)
	ODB=$(CLUSTER_SCAN_ODB) NETLIST=$(SCAN_DIR)/dfc_cluster.v openroad -no_splash -exit scripts/write_netlist.tcl > $(SCAN_DIR)/dfc_cluster_netlist.log
	test -s $(SCAN_DIR)/dfc_cluster.v

scan-shift-tile: scan-netlist-tile
	$(SCAN_TILE) --chains $(TILE_SCAN_CHAINS) --out $(SCAN_DIR)/tile

# Show that a wrong chain parity is caught
scan-shift-tile-selftest: scan-netlist-tile
	sed 's/inverting 0/inverting 2/; s/inverting 1/inverting 0/; s/inverting 2/inverting 1/' $(TILE_SCAN_CHAINS) > $(SCAN_DIR)/tile_chains_flipped.txt
	! $(SCAN_TILE) --chains $(SCAN_DIR)/tile_chains_flipped.txt --out $(SCAN_DIR)/tile_flipped
	grep -q "^scan_shift: FAIL" $(SCAN_DIR)/tile_flipped/run.log

# Shift the cluster netlist with the tile netlist as the model of its eight tiles
scan-shift-cluster: scan-netlist-tile scan-netlist-cluster
	@echo "scan_shift: top segments from $(CLUSTER_SCAN_CHAINS)"
	$(SCAN_CLUSTER) --segments $(CLUSTER_SCAN_CHAINS) --out $(SCAN_DIR)/cluster

# Show that a chain one flop too long and a chain of the wrong parity are both caught
scan-shift-cluster-selftest: scan-netlist-tile scan-netlist-cluster
	@echo "scan_shift: top segments from $(CLUSTER_SCAN_CHAINS)"
	awk '$$1 == "segment" && $$2 == 0 { $$6 += 1 } $$1 == "segment" && $$2 == 16 { $$8 = 1 - $$8 } { print }' \
	    $(CLUSTER_SCAN_CHAINS) > $(SCAN_DIR)/cluster_segments_wrong.txt
	! $(SCAN_CLUSTER) --segments $(SCAN_DIR)/cluster_segments_wrong.txt --out $(SCAN_DIR)/cluster_wrong
	grep -q "^scan_shift: chain 0 .* FAILED" $(SCAN_DIR)/cluster_wrong/run.log
	grep -q "^scan_shift: chain 16 .* FAILED" $(SCAN_DIR)/cluster_wrong/run.log

# Abstract views against the routed layout
# The committed tile abstracts are held to the routed tile and to the netlist that make views writes beside its own copies.
ABSTRACTS_CHECKED ?= $(TILE_ABSTRACTS)
CHECK_ABSTRACTS = python3 scripts/check_abstracts.py --design dfc_tile --def $(TILE_RESULTS)/6_final.def --netlist $(VIEWS_TILE)/dfc_tile.v
ABSTRACTS_BAD = $(CHECKS)/abstracts_bad

.PHONY: check-abstracts check-abstracts-bad

check-abstracts: views-tile
	$(CHECK_ABSTRACTS) --lef $(ABSTRACTS_CHECKED)/dfc_tile.lef \
	    --liberty $(addprefix $(ABSTRACTS_CHECKED)/,dfc_tile_slow.lib dfc_tile_typical.lib dfc_tile_fast.lib)

# Show that a pin moved by five tracks and a Liberty output turned into an input are both caught
check-abstracts-bad: views-tile
	@mkdir -p $(ABSTRACTS_BAD)
	@awk '$$1 == "PIN" { pin = $$2 } $$1 == "END" && $$2 == pin { pin = "" } \
	    pin == "north_in_data[5]" && $$1 == "RECT" { $$2 += 0.24; $$4 += 0.24 } { print }' \
	    $(ABSTRACTS_CHECKED)/dfc_tile.lef > $(ABSTRACTS_BAD)/dfc_tile.lef
	@sed '/pin("error")/,/direction/ s/direction : output/direction : input/' \
	    $(ABSTRACTS_CHECKED)/dfc_tile_slow.lib > $(ABSTRACTS_BAD)/dfc_tile_slow.lib
	@! cmp -s $(ABSTRACTS_CHECKED)/dfc_tile.lef $(ABSTRACTS_BAD)/dfc_tile.lef
	@! cmp -s $(ABSTRACTS_CHECKED)/dfc_tile_slow.lib $(ABSTRACTS_BAD)/dfc_tile_slow.lib
	@$(CHECK_ABSTRACTS) --lef $(ABSTRACTS_BAD)/dfc_tile.lef --liberty $(ABSTRACTS_BAD)/dfc_tile_slow.lib \
	    > $(ABSTRACTS_BAD)/check.log 2>&1; \
	code=$$?; grep -E '^check_abstracts: (FAIL|PASS)' $(ABSTRACTS_BAD)/check.log; \
	[ $$code -ne 0 ] && grep -q 'FAIL pin shapes .* moved north_in_data\[5\]' $(ABSTRACTS_BAD)/check.log \
	    && grep -q 'FAIL [0-9]* facing pin pairs.* north_in_data\[5\]/south_out_data\[5\]' $(ABSTRACTS_BAD)/check.log \
	    && grep -q 'FAIL .*other direction error' $(ABSTRACTS_BAD)/check.log

# Scan inputs into the tiles: the functional false path
# Every load of a tile's scan input must be a scan flop's SI pin whose SE is the tile's scan_en, and every tile's
# scan_en pin must carry the cluster's scan_en. The bad inputs plant a scan input on a D pin and test_mode on a
# tile's scan_en.
SCAN_FALSE_PATH = openroad -no_splash -no_init -exit scripts/scan_false_path.tcl
SCAN_FALSE_PATH_TILE = CHECK_LEVEL=tile CHECK_DB=$(TILE_RESULTS)/$(CHECK_TILE_STAGE).odb
SCAN_FALSE_PATH_CLUSTER = CHECK_LEVEL=cluster CHECK_DB=$(CHECK_CLUSTER_DB)

.PHONY: scan-false-path scan-false-path-bad
scan-false-path:
	mkdir -p $(CHECKS)
	$(SCAN_FALSE_PATH_TILE) $(SCAN_FALSE_PATH) > $(CHECKS)/scan_false_path_tile.log 2>&1; \
	    code=$$?; grep '^scan_false_path:' $(CHECKS)/scan_false_path_tile.log; exit $$code
	$(SCAN_FALSE_PATH_CLUSTER) $(SCAN_FALSE_PATH) > $(CHECKS)/scan_false_path_cluster.log 2>&1; \
	    code=$$?; grep '^scan_false_path:' $(CHECKS)/scan_false_path_cluster.log; exit $$code

scan-false-path-bad:
	mkdir -p $(CHECKS)
	! $(SCAN_FALSE_PATH_TILE) CHECK_BAD=1 $(SCAN_FALSE_PATH) > $(CHECKS)/scan_false_path_tile_bad.log 2>&1
	grep -E '^scan_false_path: FAIL scan_in\[0\] reaches .*/D ' $(CHECKS)/scan_false_path_tile_bad.log
	! $(SCAN_FALSE_PATH_CLUSTER) CHECK_BAD=1 $(SCAN_FALSE_PATH) > $(CHECKS)/scan_false_path_cluster_bad.log 2>&1
	grep '^scan_false_path: FAIL u_tile_r0_c0/scan_en does not carry scan_en' $(CHECKS)/scan_false_path_cluster_bad.log

# Whole sign-off: both levels to GDS, the command at each level, then the project's own checks
# The cluster is signed off at its ECO stage (7_eco), which balances the tree and repairs slew, setup and hold on
# the routed cluster's extraction (physical flow guide, section Cluster ECO); SIGNOFF_CLUSTER_STAGE=6_final signs
# off the routed cluster without it.
# The tile's views are written before its sign-off run, which compares the committed abstracts with them. Both run in
# the background while the cluster is built, and the cluster's while the project's own checks run; each run
# writes its figures to runs/signoff.csv.
# Each step runs even when an earlier one fails, and the target fails if any did.
# The sign-off runs stand on lines of their own, so that make -n prints them without running them.
SIGNOFF_TILE_STAGE := 6_final
SIGNOFF_CLUSTER_STAGE ?= 7_eco
SIGNOFF_CLUSTER_TARGET = $(if $(filter 7_eco,$(SIGNOFF_CLUSTER_STAGE)),cluster-eco-route,cluster-final)
SIGNOFF_TILE_JOBS ?= 3
SIGNOFF_CLUSTER_JOBS ?= 10
SIGNOFF_CHECK_SETTINGS = CHECK_STAGE=$(SIGNOFF_CLUSTER_STAGE) CHECK_TILE_STAGE=$(SIGNOFF_TILE_STAGE) \
    TILE_SCAN_ODB=$(TILE_RESULTS)/$(SIGNOFF_TILE_STAGE).odb CLUSTER_SCAN_ODB=$(CLUSTER_RESULTS)/$(SIGNOFF_CLUSTER_STAGE).odb

.PHONY: signoff signoff-cluster-run signoff-own-checks
signoff:
	$(MAKE) tile-final
	$(MAKE) cluster-tile-views
	mkdir -p build/signoff
	rm -f build/signoff/failed
	rm -f build/signoff/dfc_tile.done build/signoff/views-tile.done
	( $(MAKE) views-tile || touch build/signoff/failed; touch build/signoff/views-tile.done ) > build/signoff/views-tile.log 2>&1 &
	( while [ ! -e build/signoff/views-tile.done ]; do sleep 20; done; \
	  signoff run signoff/dfc_tile.toml --record -j $(SIGNOFF_TILE_JOBS) --out build/signoff/dfc_tile \
	    || touch build/signoff/failed; touch build/signoff/dfc_tile.done ) > build/signoff/dfc_tile.log 2>&1 &
	$(MAKE) $(SIGNOFF_CLUSTER_TARGET)
	while [ ! -e build/signoff/dfc_tile.done ]; do sleep 20; done; tail -n 40 build/signoff/dfc_tile.log
	$(MAKE) -j2 signoff-cluster-run signoff-own-checks
	test ! -e build/signoff/failed

signoff-cluster-run:
	signoff run signoff/dfc_cluster.toml -D stage=$(SIGNOFF_CLUSTER_STAGE) --record -j $(SIGNOFF_CLUSTER_JOBS) \
	    --out build/signoff/dfc_cluster \
	    > build/signoff/dfc_cluster.log 2>&1 || touch build/signoff/failed
	tail -n 60 build/signoff/dfc_cluster.log

signoff-own-checks:
	for check in fourstate lanes-bench lanes-bench-selftest scan-shift-tile scan-shift-cluster scan-false-path tile-check cluster-check check-abstracts flat-timing power-ratio ir-map; do \
	    echo "signoff: $$check"; \
	    floorplan_stage=$(SIGNOFF_CLUSTER_STAGE); \
	    if [ $$check = tile-check ]; then floorplan_stage=$(SIGNOFF_TILE_STAGE); fi; \
	    $(MAKE) $$check $(SIGNOFF_CHECK_SETTINGS) FLOORPLAN_CHECK_STAGE=$$floorplan_stage || touch build/signoff/failed; \
	done
