# BACK END INPUTS
BACKEND_SCRIPTS := flow/report.tcl $(SETTINGS) $(LIBERTY) $(CONSTRAINTS)
CTS_INPUTS := flow/cts.tcl flow/scan_reorder.tcl flow/cts_repair.tcl $(BACKEND_SCRIPTS) $(FLOW_DIR)/4_place.odb
ROUTE_INPUTS := flow/route.tcl flow/shift_gates.tcl $(BACKEND_SCRIPTS) $(FLOW_DIR)/5_cts.odb
ECO_INPUTS := flow/eco.tcl flow/eco_apply.tcl flow/eco_route.tcl flow/eco_legs.tcl flow/shift_gates.tcl $(BACKEND_SCRIPTS) $(FLOW_DIR)/6_route.odb
FINISH_INPUTS := flow/clock_late.tcl flow/finish.tcl flow/final_report.tcl $(BACKEND_SCRIPTS) $(FLOW_DIR)/6_eco.odb
STREAM_INPUTS := flow/stream.py $(FLOW_DIR)/6_final.def

$(STAMPS)/cts.sha256: $(CTS_INPUTS) FORCE
	$(call stamp,$(CTS_INPUTS),THREADS=$(THREADS))

$(STAMPS)/route.sha256: $(ROUTE_INPUTS) FORCE
	$(call stamp,$(ROUTE_INPUTS),THREADS=$(THREADS))

$(STAMPS)/eco.sha256: $(ECO_INPUTS) FORCE
	$(call stamp,$(ECO_INPUTS),THREADS=$(THREADS))

$(STAMPS)/finish.sha256: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS),THREADS=$(THREADS))

$(STAMPS)/stream.sha256: $(STREAM_INPUTS) FORCE
	$(call stamp,$(STREAM_INPUTS),)

# CLOCK TREES
cts: $(FLOW_DIR)/5_cts.odb

$(FLOW_DIR)/5_cts.odb: $(STAMPS)/cts.sha256
	@mkdir -p $(LOGS)
	timeout $(TIMEOUT) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/5_1_tree.log
	for pass in slow fast final; do \
	  REPAIR_PASS=$$pass timeout $(TIMEOUT) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/5_cts_$$pass.log; \
	done

# ROUTING
route: $(FLOW_DIR)/6_route.odb

$(FLOW_DIR)/6_route.odb: $(STAMPS)/route.sha256
	@mkdir -p $(LOGS)
	for pass in global fast shift_fast shift_slow slow_final fast_final detail; do \
	  ROUTE_PASS=$$pass timeout $(TIMEOUT) $(OPENROAD) flow/route.tcl 2>&1 | tee $(LOGS)/6_route_$$pass.log; \
	done

# ECO
eco: $(FLOW_DIR)/6_eco.odb

$(FLOW_DIR)/6_eco.odb: $(STAMPS)/eco.sha256
	@mkdir -p $(LOGS)
	ECO_PASS=setup timeout $(TIMEOUT) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco_setup.log
	timeout $(TIMEOUT) $(OPENROAD) flow/eco_apply.tcl 2>&1 | tee $(LOGS)/6_eco_apply.log
	ECO_PASS=hold timeout $(TIMEOUT) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco_hold.log
	for pass in legs hold hold_shift route markers; do \
	  ECO_ROUTE_PASS=$$pass timeout $(TIMEOUT) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/6_eco_route_$$pass.log; \
	done
	ECO_PASS=second timeout $(TIMEOUT) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/6_eco_second.log
	for pass in hold2 hold_shift2 route2 markers2; do \
	  ECO_ROUTE_PASS=$$pass timeout $(TIMEOUT) $(OPENROAD) flow/eco_route.tcl 2>&1 | tee $(LOGS)/6_eco_route_$$pass.log; \
	done

# FINISHING
# finish.tcl writes the database, the DEF and the netlist together.
finish: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.png

$(FLOW_DIR)/6_final.odb $(FLOW_DIR)/6_final.def $(FLOW_DIR)/6_final.v &: $(STAMPS)/finish.sha256
	@mkdir -p $(LOGS)
	timeout $(TIMEOUT) $(OPENROAD) flow/clock_late.tcl 2>&1 | tee $(LOGS)/6_clock_late.log
	timeout $(TIMEOUT) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log
	for corner in SS FF; do \
	  REPORT_CORNER=$$corner timeout $(TIMEOUT) $(OPENROAD) flow/final_report.tcl 2>&1 | tee $(LOGS)/6_final_$$corner.log; \
	done

$(FLOW_DIR)/6_final.gds: $(STAMPS)/stream.sha256
	@mkdir -p $(LOGS)
	timeout 1h klayout -zz -rd def_file=$(FLOW_DIR)/6_final.def -rd gds=$@ -rd flow_home=$(FLOW_HOME) \
	  -r flow/stream.py 2>&1 | tee $(LOGS)/6_stream.log

# HAND-OFF VIEWS
# GDS, abstract LEF, netlist, SPEF and Liberty (max and min) at SS and FF, and the SDC of
# each mode, in build/flow/views.
VIEWS := $(FLOW_DIR)/views

views: $(VIEWS)/wfm_tile.gds

$(VIEWS)/wfm_tile.gds: $(FLOW_DIR)/6_final.gds $(FLOW_DIR)/6_final.odb flow/views.tcl flow/abstract_keepouts.py flow/timing_model.tcl $(BACKEND_SCRIPTS)
	@mkdir -p $(LOGS) $(VIEWS)
	for pass in SS FF shift; do \
	  VIEW_PASS=$$pass timeout $(TIMEOUT) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$$pass.log; \
	done
	cp $(FLOW_DIR)/6_final.v $(VIEWS)/wfm_tile.v
	cp $(FLOW_DIR)/6_final.gds $@

$(FLOW_DIR)/6_final.png: $(FLOW_DIR)/6_final.gds flow/picture.py
	timeout 30m klayout -zz -rd gds=$< -rd png=$@ -rd flow_home=$(FLOW_HOME) -r flow/picture.py

# SIGN-OFF
# The configuration reads its files from build/flow, so the rebuild goes
# there. The run writes its main figures to runs/signoff.csv (--record),
# which is committed, so that the next run's record check compares against
# them. The project's own checks run after the command has reported, and
# either failing fails the target.
SIGNOFF_FLOW_DIR := build/flow

signoff:
	$(MAKE) clean-flow FLOW_DIR=$(SIGNOFF_FLOW_DIR)
	$(MAKE) signoff-run THREADS=$(THREADS)

# The same without the clean start: stages whose inputs are unchanged are
# kept by their stamps.
signoff-run:
	$(MAKE) $(SIGNOFF_FLOW_DIR)/6_final.gds FLOW_DIR=$(SIGNOFF_FLOW_DIR) THREADS=$(THREADS)
	status=0; \
	timeout 6h signoff run signoff/wfm_tile.toml -j $(THREADS) --record || status=1; \
	$(MAKE) views FLOW_DIR=$(SIGNOFF_FLOW_DIR) THREADS=$(THREADS) || status=1; \
	$(MAKE) own-checks FLOW_DIR=$(SIGNOFF_FLOW_DIR) THREADS=$(THREADS) || status=1; \
	$(MAKE) $(SIGNOFF_FLOW_DIR)/6_final.png FLOW_DIR=$(SIGNOFF_FLOW_DIR) || status=1; \
	$(MAKE) readme-picture FLOW_DIR=$(SIGNOFF_FLOW_DIR) THREADS=$(THREADS) || status=1; \
	exit $$status

# STAGE HASHES
# A hash of every stage output in flow order, by DEF and route guides for a
# database, so that two builds can be compared with diff.
stage-hashes:
	scripts/stage_hashes.sh $(FLOW_DIR) $(THREADS) > $(FLOW_DIR)/stage_hashes.txt

# HOLD BUFFER SPLIT
# Every hold buffer of the finished layout by the step that inserted it and
# the endpoints that it delays, and the scan links by the lowest tree level
# that their two registers share.
hold-buffer-split:
	scripts/hold_buffer_split.sh $(FLOW_DIR) $(FLOW_DIR)/hold_buffers $(THREADS)

# RELEASE
# The release bars on the build that make signoff left, with an output folder
# of their own so that the signed-off run's report stays. The views' sizes
# and hashes are listed beside the verdict.
RELEASE_DIR := build/release

release:
	@test -f $(SIGNOFF_FLOW_DIR)/views/wfm_tile.gds || { echo "release: no views in $(SIGNOFF_FLOW_DIR), run make signoff first"; exit 1; }
	rm -rf $(RELEASE_DIR)
	mkdir -p $(RELEASE_DIR)
	timeout 6h signoff run signoff/wfm_tile.toml -j $(THREADS) --release --out $(RELEASE_DIR)/signoff 2>&1 | tee $(RELEASE_DIR)/signoff.log
	cd $(SIGNOFF_FLOW_DIR)/views && for file in *; do \
	  printf '%s %s %s\n' "$$file" "$$(stat -c %s $$file)" "$$(sha256sum $$file | cut -d' ' -f1)"; \
	done | tee $(CURDIR)/$(RELEASE_DIR)/views.txt
	git rev-parse HEAD > $(RELEASE_DIR)/commit.txt
	git status --porcelain --untracked-files=no >> $(RELEASE_DIR)/commit.txt

.PHONY: cts route eco finish views signoff signoff-run stage-hashes hold-buffer-split release
