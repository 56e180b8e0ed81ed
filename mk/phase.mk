# CLOCK PHASE SIMULATION
# The divided clocks after each div_sync, on the RTL alone for CI, and on the
# RTL and the final netlist as an own check. Before the final netlist exists
# the own check runs on the synthesized one and says so.
PHASE_DIR ?= build/clock_phase
PHASE_NETLIST ?= $(or $(wildcard $(FLOW_DIR)/6_final.v),$(FLOW_DIR)/1_synth.v)
OWN_CHECKS += clock-phase

clock-phase-rtl:
	bash tests/clock_phase/run.sh rtl $(PHASE_DIR)/rtl

own-clock-phase:
	@mkdir -p $(OWN_VERDICTS) $(OWN_DIR)/clock_phase
	@{ status=0; \
	  bash tests/clock_phase/run.sh rtl $(OWN_DIR)/clock_phase/rtl > $(OWN_DIR)/clock_phase/rtl.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) clock_phase' $(OWN_DIR)/clock_phase/rtl.log || { echo "FAIL clock_phase: no verdict on the RTL"; status=1; }; \
	  $(if $(wildcard $(FLOW_DIR)/6_final.v),,echo "note clock_phase: $(FLOW_DIR)/6_final.v does not exist yet, run on $(PHASE_NETLIST)";) \
	  timeout 20m bash tests/clock_phase/run.sh $(PHASE_NETLIST) $(OWN_DIR)/clock_phase/netlist > $(OWN_DIR)/clock_phase/netlist.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) clock_phase' $(OWN_DIR)/clock_phase/netlist.log || { echo "FAIL clock_phase: no verdict on $(PHASE_NETLIST)"; status=1; }; \
	  exit $$status; } | tee $(OWN_VERDICTS)/clock_phase.txt

# BAD INPUTS
# A re-sync off the four-cycle grid on the RTL, and the netlist with its
# clk_quarter register clocked on the falling edge. One seed is enough for each.
own-negative-clock-phase:
	@mkdir -p $(OWN_CASES_DIR)
	@status=0; \
	CLOCK_PHASE_SEEDS=1 scripts/expect_failure.sh clock_phase_spacing 'edges after the first one, not a multiple of four' \
	  bash tests/clock_phase/run.sh rtl $(OWN_CASES_DIR)/clock_phase_spacing $$(cat tests/cases/clock_phase_spacing_901.args) || status=1; \
	tclsh tests/cases/clock_phase_falling_quarter.tcl $(PHASE_NETLIST) $(OWN_CASES_DIR)/clock_phase_falling_quarter.v \
	  > $(OWN_CASES_DIR)/clock_phase_falling_quarter.log 2>&1 || true; \
	CLOCK_PHASE_SEEDS=1 scripts/expect_failure.sh clock_phase_falling_quarter 'clk_quarter rose [0-9.]+ ns after clk_core edge' \
	  timeout 20m bash tests/clock_phase/run.sh $(OWN_CASES_DIR)/clock_phase_falling_quarter.v $(OWN_CASES_DIR)/clock_phase_falling_quarter || status=1; \
	exit $$status

.PHONY: clock-phase-rtl own-clock-phase own-negative-clock-phase
