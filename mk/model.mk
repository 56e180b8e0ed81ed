# TIMING MODEL
# The Liberty models of the hand-off views against flat timing of the views'
# netlist, SPEF and func SDC, one sta session a view and corner, both corners
# at once. A session that fails leaves no report, and the verdict fails on it.
OWN_VIEWS ?= $(FLOW_DIR)/views
OWN_STA := sta -no_init -no_splash -exit
OWN_MODEL_DIR = $(OWN_DIR)/timing_model
OWN_CHECKS += timing-model

define model_sessions
	( VIEW=model CORNER=$(2) MODEL=$(3) MODEL_MIN=$(4) REPORT=$(1)/model_$(2).txt \
	    timeout 10m $(OWN_STA) scripts/check_timing_model.tcl > $(1)/model_$(2).log 2>&1 || \
	    echo "model session $(2) failed, see $(1)/model_$(2).log"; \
	  VIEW=flat CORNER=$(2) NETLIST=$(OWN_VIEWS)/wfm_tile.v SPEF=$(OWN_VIEWS)/wfm_tile_$(2).spef \
	    SDC=$(OWN_VIEWS)/wfm_tile_func.sdc REPORT=$(1)/flat_$(2).txt \
	    timeout 20m $(OWN_STA) scripts/check_timing_model.tcl > $(1)/flat_$(2).log 2>&1 || \
	    echo "flat session $(2) failed, see $(1)/flat_$(2).log" )
endef

own-timing-model-reports: $(LIBERTY)
	@mkdir -p $(OWN_MODEL_DIR)
	@rm -f $(OWN_MODEL_DIR)/*.txt
	@for corner in $(OWN_CORNERS); do \
	  $(call model_sessions,$(OWN_MODEL_DIR),$$corner,$(OWN_VIEWS)/wfm_tile_$$corner.lib,$(OWN_VIEWS)/wfm_tile_$${corner}_min.lib) & \
	done; \
	wait

own-timing-model: own-timing-model-reports
	@mkdir -p $(OWN_VERDICTS)
	@python3 scripts/timing_model_verdict.py $(addprefix --corner ,$(OWN_CORNERS)) \
	  $(foreach corner,$(OWN_CORNERS),$(OWN_MODEL_DIR)/model_$(corner).txt $(OWN_MODEL_DIR)/flat_$(corner).txt) \
	  | tee $(OWN_VERDICTS)/timing_model.txt

# BAD MODELS
# The SS models judged as the FF ones (tests/cases/timing_model_slow_as_fast.tcl).
OWN_MODEL_CASE = $(OWN_CASES_DIR)/timing_model_slow_as_fast

own-negative-timing-model: $(LIBERTY)
	@rm -rf $(OWN_MODEL_CASE)
	@mkdir -p $(OWN_MODEL_CASE)
	@VIEWS=$(OWN_VIEWS) CASE_DIR=$(OWN_MODEL_CASE) $(OWN_STA) tests/cases/timing_model_slow_as_fast.tcl \
	  > $(OWN_MODEL_CASE)/case.log 2>&1 || true
	@$(call model_sessions,$(OWN_MODEL_CASE),FF,$(OWN_MODEL_CASE)/wfm_tile_FF.lib,$(OWN_MODEL_CASE)/wfm_tile_FF_min.lib)
	@scripts/expect_failure.sh timing_model '^result_out max at FF: \+[0-9.]+ ps off .* over 10 ps' \
	  python3 scripts/timing_model_verdict.py --corner FF $(OWN_MODEL_CASE)/model_FF.txt $(OWN_MODEL_CASE)/flat_FF.txt

# The SS max library read as the min one as well
# (tests/cases/timing_model_max_as_min.tcl).
OWN_MODEL_MIN_CASE = $(OWN_CASES_DIR)/timing_model_max_as_min

own-negative-timing-model-min: $(LIBERTY)
	@rm -rf $(OWN_MODEL_MIN_CASE)
	@mkdir -p $(OWN_MODEL_MIN_CASE)
	@VIEWS=$(OWN_VIEWS) CASE_DIR=$(OWN_MODEL_MIN_CASE) $(OWN_STA) tests/cases/timing_model_max_as_min.tcl \
	  > $(OWN_MODEL_MIN_CASE)/case.log 2>&1 || true
	@$(call model_sessions,$(OWN_MODEL_MIN_CASE),SS,$(OWN_VIEWS)/wfm_tile_SS.lib,$(OWN_MODEL_MIN_CASE)/wfm_tile_SS_min.lib)
	@scripts/expect_failure.sh timing_model_min '^result_out min at SS: \+[0-9.]+ ps off .* over 10 ps' \
	  python3 scripts/timing_model_verdict.py --corner SS $(OWN_MODEL_MIN_CASE)/model_SS.txt $(OWN_MODEL_MIN_CASE)/flat_SS.txt

.PHONY: own-timing-model-reports own-timing-model own-negative-timing-model own-negative-timing-model-min
