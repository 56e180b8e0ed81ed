SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DELETE_ON_ERROR:

# RUN
FLOW_DIR ?= build/flow
THREADS ?= 4
TIMEOUT ?= 4h
DEPTH ?=
export FLOW_DIR THREADS DEPTH

YOSYS ?= yosys
OPENROAD ?= openroad -no_init -no_splash -exit -threads $(THREADS)

STAMPS := $(FLOW_DIR)/stamps
LOGS := $(FLOW_DIR)/logs

# SOURCES
RTL_FILES := $(shell jq -r '.files[]' design.json)
export RTL_FILES
SETTINGS := flow/settings.tcl
CONSTRAINTS := constraints/wfm_tile_func.sdc constraints/wfm_tile_shift.sdc constraints/wfm_tile_common.tcl

# KIT LIBERTY
KIT_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM
LIBERTY_ARCHIVES := $(foreach vt,LVT RVT SLVT,$(foreach corner,SS FF, \
	$(KIT_LIBERTY)/asap7sc7p5t_AO_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_INVBUF_$(vt)_$(corner)_nldm_220122.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_OA_$(vt)_$(corner)_nldm_211120.lib.gz \
	$(KIT_LIBERTY)/asap7sc7p5t_SIMPLE_$(vt)_$(corner)_nldm_211120.lib.gz))
LIBERTY := $(patsubst $(KIT_LIBERTY)/%.lib.gz,$(FLOW_DIR)/lib/%.lib,$(LIBERTY_ARCHIVES))

$(FLOW_DIR)/lib/%.lib: $(KIT_LIBERTY)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

# STAGE STAMPS
# A stamp holds the hashes of its stage's inputs and is rewritten only when they
# change, so a stage reruns on new content and never on a new date alone.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(2)"; sha256sum $(1); } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

SYNTH_INPUTS := flow/synth.tcl flow/abc_speed.script $(SETTINGS) design.json $(RTL_FILES) $(LIBERTY)
FLOORPLAN_INPUTS := flow/floorplan.tcl $(SETTINGS) $(LIBERTY) $(CONSTRAINTS) $(FLOW_DIR)/1_synth.v
PDN_INPUTS := flow/pdn.tcl $(SETTINGS) $(LIBERTY) $(FLOW_DIR)/2_floorplan.odb
PLACE_INPUTS := flow/place.tcl $(SETTINGS) $(LIBERTY) $(CONSTRAINTS) $(FLOW_DIR)/3_pdn.odb

$(STAMPS)/synth.sha256: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),DEPTH=$(DEPTH))

$(STAMPS)/floorplan.sha256: $(FLOORPLAN_INPUTS) FORCE
	$(call stamp,$(FLOORPLAN_INPUTS),THREADS=$(THREADS))

$(STAMPS)/pdn.sha256: $(PDN_INPUTS) FORCE
	$(call stamp,$(PDN_INPUTS),THREADS=$(THREADS))

$(STAMPS)/place.sha256: $(PLACE_INPUTS) FORCE
	$(call stamp,$(PLACE_INPUTS),THREADS=$(THREADS))

# SYNTHESIS
synth: $(FLOW_DIR)/1_synth.v

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth.sha256
	@mkdir -p $(LOGS)
	timeout $(TIMEOUT) $(YOSYS) -q -l $(LOGS)/1_synth.log -c flow/synth.tcl

# FLOORPLAN
floorplan: $(FLOW_DIR)/2_floorplan.odb

$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan.sha256
	@mkdir -p $(LOGS)
	timeout $(TIMEOUT) $(OPENROAD) flow/floorplan.tcl 2>&1 | tee $(LOGS)/2_floorplan.log

# POWER GRID
pdn: $(FLOW_DIR)/3_pdn.odb

$(FLOW_DIR)/3_pdn.odb: $(STAMPS)/pdn.sha256
	@mkdir -p $(LOGS)
	timeout $(TIMEOUT) $(OPENROAD) flow/pdn.tcl 2>&1 | tee $(LOGS)/3_pdn.log

# PLACEMENT
place: $(FLOW_DIR)/4_place.odb

$(FLOW_DIR)/4_place.odb: $(STAMPS)/place.sha256
	@mkdir -p $(LOGS)
	timeout $(TIMEOUT) $(OPENROAD) flow/place.tcl 2>&1 | tee $(LOGS)/4_place.log

# CHECKS
MODES := func shift
CONSTRAINTS_DIR ?= constraints
export CONSTRAINTS_DIR

sdc-check: $(FLOW_DIR)/1_synth.v
	@mkdir -p $(LOGS)
	for mode in $(MODES); do \
	  MODE=$$mode CHECK_INPUT=$< timeout 30m $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check_1_synth_$$mode.log; \
	done

flow-check: $(FLOW_DIR)/4_place.odb
	@mkdir -p $(LOGS)
	for mode in $(MODES); do \
	  MODE=$$mode CHECK_INPUT=$< timeout 30m $(OPENROAD) flow/check.tcl 2>&1 | tee $(LOGS)/check_4_place_$$mode.log; \
	done

early: $(FLOW_DIR)/4_place.odb
	timeout 1h signoff run signoff/wfm_tile.toml --early $< --out $(FLOW_DIR)/early -j $(THREADS)

clean-flow:
	rm -rf $(FLOW_DIR)

# MORE TARGETS
# Later stages, own checks and continuous integration each keep their rules in
# a file of their own under mk/.
include $(sort $(wildcard mk/*.mk))

FORCE:

.PHONY: synth floorplan pdn place sdc-check flow-check early clean-flow FORCE
