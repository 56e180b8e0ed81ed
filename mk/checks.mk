# OWN CHECKS
# Targets of the requirements that signoff does not measure. Every check
# prints one PASS or FAIL line with its figure, and own-checks fails when any
# of them fails or gives no verdict.
OWN_DIR ?= $(FLOW_DIR)/own_checks
OWN_CHECKS := clock-skew crossing-spread insertion-delay slvt-share four-state scan-shift abstract
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads 1
OWN_MODES := func shift
OWN_CORNERS := SS FF
OWN_SIGNOFF_PARASITICS ?= build/signoff/wfm_tile/parasitics

# JUDGED DATABASES
# The routed database is judged with the parasitics that signoff extracts
# (OWN_PARASITICS holds SS.spef and FF.spef). Until it exists, the clock checks
# read the clock tree database with estimated parasitics (OWN_PARASITICS empty),
# and the scan shift reads the placed netlist. The chains are stitched again
# in tree order at the tree stage, so the routed netlist has the order of
# 5_scan_chains.rpt and the placed one that of 4_scan_chains.rpt.
ifneq ($(wildcard $(FLOW_DIR)/6_final.odb),)
OWN_CLOCK_DB ?= $(FLOW_DIR)/6_final.odb
OWN_PARASITICS ?= $(OWN_SIGNOFF_PARASITICS)
OWN_SCAN_DB ?= $(FLOW_DIR)/6_final.odb
OWN_CHAIN_REPORT ?= $(FLOW_DIR)/reports/5_scan_chains.rpt
OWN_FINAL_DB ?= $(FLOW_DIR)/6_final.odb
else
OWN_CLOCK_DB ?= $(FLOW_DIR)/5_cts.odb
OWN_PARASITICS ?=
OWN_SCAN_DB ?= $(FLOW_DIR)/4_place.odb
OWN_CHAIN_REPORT ?= $(FLOW_DIR)/reports/4_scan_chains.rpt
OWN_FINAL_DB ?=
endif
OWN_SLVT_DB ?= $(or $(lastword $(wildcard $(FLOW_DIR)/4_place.odb $(FLOW_DIR)/5_cts.odb $(FLOW_DIR)/6_final.odb)),$(FLOW_DIR)/6_final.odb)
OWN_SYNTH_NETLIST ?= $(FLOW_DIR)/1_synth.v

OWN_VERDICTS := $(OWN_DIR)/verdicts

own-checks:
	@rm -rf $(OWN_VERDICTS)
	@echo "own checks: clocks on $(OWN_CLOCK_DB) with $(if $(OWN_PARASITICS),parasitics from $(OWN_PARASITICS),estimated parasitics), scan on $(OWN_SCAN_DB), SLVT on $(OWN_SLVT_DB)"
	@$(MAKE) --no-print-directory -k $(addprefix own-,$(OWN_CHECKS)) || true
	@echo "OWN CHECKS"
	@failed=0; \
	for check in $(subst -,_,$(OWN_CHECKS)); do \
	  grep -hE '^(PASS|FAIL|note) ' $(OWN_VERDICTS)/$$check.txt 2>/dev/null || true; \
	  if ! grep -qE '^(PASS|FAIL) ' $(OWN_VERDICTS)/$$check.txt 2>/dev/null; then \
	    echo "FAIL $$check: no verdict"; failed=1; \
	  fi; \
	  grep -q '^FAIL ' $(OWN_VERDICTS)/$$check.txt 2>/dev/null && failed=1; \
	done; \
	exit $$failed

# CLOCK TREES
# One OpenROAD session for each mode and corner, four at a time. A session
# that fails leaves no report, and the verdicts then fail on it.
own-clock-reports:
	@mkdir -p $(OWN_DIR)/clocks
	@rm -f $(OWN_DIR)/clocks/*.txt
	@for mode in $(OWN_MODES); do \
	  for corner in $(OWN_CORNERS); do \
	    ( CHECK_DB=$(OWN_CLOCK_DB) MODE=$$mode CORNER=$$corner SPEF=$(if $(OWN_PARASITICS),$(OWN_PARASITICS)/$$corner.spef) \
	      REPORT=$(OWN_DIR)/clocks/$${mode}_$$corner.txt \
	      timeout 30m $(OWN_OPENROAD) scripts/clock_arrivals.tcl > $(OWN_DIR)/clocks/$${mode}_$$corner.log 2>&1 || \
	      { echo "clock session $$mode $$corner failed, see $(OWN_DIR)/clocks/$${mode}_$$corner.log"; \
	        grep -E '^(Error|\[ERROR)' $(OWN_DIR)/clocks/$${mode}_$$corner.log | head -3; } ) & \
	  done; \
	done; \
	wait

OWN_CLOCK_REPORTS = $(foreach mode,$(OWN_MODES),$(foreach corner,$(OWN_CORNERS),$(OWN_DIR)/clocks/$(mode)_$(corner).txt))

own-clock-skew: own-clock-reports
	@mkdir -p $(OWN_VERDICTS)
	@python3 scripts/clock_verdict.py skew $(OWN_CLOCK_REPORTS) | tee $(OWN_VERDICTS)/clock_skew.txt

own-crossing-spread: own-clock-reports
	@mkdir -p $(OWN_VERDICTS)
	@python3 scripts/clock_verdict.py crossing $(OWN_CLOCK_REPORTS) | tee $(OWN_VERDICTS)/crossing_spread.txt

own-insertion-delay: own-clock-reports
	@mkdir -p $(OWN_VERDICTS)
	@python3 scripts/clock_verdict.py insertion $(OWN_CLOCK_REPORTS) | tee $(OWN_VERDICTS)/insertion_delay.txt

# SLVT SHARE
own-slvt-share:
	@mkdir -p $(OWN_VERDICTS) $(OWN_DIR)/slvt
	@{ CHECK_DB=$(OWN_SLVT_DB) timeout 10m $(OWN_OPENROAD) scripts/slvt_share.tcl > $(OWN_DIR)/slvt/slvt_share.log 2>&1 || true; \
	   grep -E '^(PASS|FAIL) slvt_share' $(OWN_DIR)/slvt/slvt_share.log || \
	   echo "FAIL slvt_share: no verdict, see $(OWN_DIR)/slvt/slvt_share.log"; } | tee $(OWN_VERDICTS)/slvt_share.txt
	@grep -q '^PASS ' $(OWN_VERDICTS)/slvt_share.txt

# FOUR-STATE SIMULATION
# The RTL and the synthesized netlist always, and the final netlist once it
# exists.
own-four-state:
	@mkdir -p $(OWN_VERDICTS) $(OWN_DIR)/four_state
	@{ status=0; \
	  scripts/four_state.sh rtl rtl $(OWN_DIR)/four_state || status=1; \
	  scripts/four_state.sh synth $(OWN_SYNTH_NETLIST) $(OWN_DIR)/four_state || status=1; \
	  if [ -n "$(OWN_FINAL_DB)" ]; then \
	    if CHECK_DB=$(OWN_FINAL_DB) NETLIST=$(OWN_DIR)/four_state/6_final.v \
	         timeout 10m $(OWN_OPENROAD) scripts/write_netlist.tcl > $(OWN_DIR)/four_state/netlist.log 2>&1; then \
	      scripts/four_state.sh final $(OWN_DIR)/four_state/6_final.v $(OWN_DIR)/four_state || status=1; \
	    else \
	      echo "FAIL four_state_final: no netlist from $(OWN_FINAL_DB), see $(OWN_DIR)/four_state/netlist.log"; status=1; \
	    fi; \
	  else \
	    echo "note four_state_final: not run, $(FLOW_DIR)/6_final.odb does not exist yet"; \
	  fi; \
	  exit $$status; } | tee $(OWN_VERDICTS)/four_state.txt

# SCAN SHIFT
OWN_SCAN_NETLIST = $(OWN_DIR)/scan/$(notdir $(OWN_SCAN_DB:.odb=.v))

own-scan-shift:
	@mkdir -p $(OWN_VERDICTS) $(OWN_DIR)/scan
	@{ CHECK_DB=$(OWN_SCAN_DB) NETLIST=$(OWN_SCAN_NETLIST) timeout 10m $(OWN_OPENROAD) scripts/write_netlist.tcl \
	     > $(OWN_DIR)/scan/netlist.log 2>&1 || \
	   { echo "FAIL scan_shift: no netlist from $(OWN_SCAN_DB), see $(OWN_DIR)/scan/netlist.log"; exit 1; }; \
	   scripts/scan_shift.sh $(OWN_SCAN_NETLIST) $(OWN_CHAIN_REPORT) $(OWN_DIR)/scan; } | tee $(OWN_VERDICTS)/scan_shift.txt

# ABSTRACT
# The abstract LEF of the views against the routed DEF. make signoff-run
# writes the views ahead of the own checks; where they are missing, the check
# fails on the missing file.
own-abstract:
	@mkdir -p $(OWN_VERDICTS)
	@python3 scripts/check_abstract.py $(OWN_VIEWS)/wfm_tile.lef $(FLOW_DIR)/6_final.def | tee $(OWN_VERDICTS)/abstract.txt

# BAD INPUTS
# Each check is run on a copy of its input with a planted fault from
# tests/cases/, and must fail on that fault. The clock cases are judged in
# mode func at SS with estimated parasitics, since their copies have no
# extracted ones.
OWN_CASES_DIR = $(OWN_DIR)/cases
OWN_CLOCK_CASES := clock_late_ring_register clock_late_core_root clock_late_half_tree

own-checks-negative:
	@rm -rf $(OWN_CASES_DIR)
	@mkdir -p $(OWN_CASES_DIR)
	@$(MAKE) --no-print-directory -k own-negative-clocks own-negative-slvt own-negative-four-state own-negative-scan \
	  own-negative-scan-ends own-negative-clock-phase own-negative-timing-model own-negative-timing-model-min \
	  own-negative-abstract 2>&1 | tee $(OWN_CASES_DIR)/negative.log || true
	@echo "OWN CHECKS ON BAD INPUTS"
	@grep -E '^(PASS|FAIL) negative ' $(OWN_CASES_DIR)/negative.log || true
	@[ $$(grep -cE '^PASS negative ' $(OWN_CASES_DIR)/negative.log) -eq 13 ]

own-negative-clocks:
	@for case in $(OWN_CLOCK_CASES); do \
	  ( CHECK_DB=$(OWN_CLOCK_DB) CASE_DB=$(OWN_CASES_DIR)/$$case.odb timeout 10m $(OWN_OPENROAD) tests/cases/$$case.tcl \
	      > $(OWN_CASES_DIR)/$$case.log 2>&1 && \
	    CHECK_DB=$(OWN_CASES_DIR)/$$case.odb MODE=func CORNER=SS SPEF= REPORT=$(OWN_CASES_DIR)/$$case.func_SS.txt \
	      timeout 30m $(OWN_OPENROAD) scripts/clock_arrivals.tcl >> $(OWN_CASES_DIR)/$$case.log 2>&1 ) & \
	done; \
	wait
	@status=0; \
	scripts/expect_failure.sh clock_skew '^clk_ring in func at SS: .* over 80 ps' \
	  python3 scripts/clock_verdict.py skew $(OWN_CASES_DIR)/clock_late_ring_register.func_SS.txt || status=1; \
	scripts/expect_failure.sh insertion_delay '^clk_core in func at SS: .* over 350 ps' \
	  python3 scripts/clock_verdict.py insertion $(OWN_CASES_DIR)/clock_late_core_root.func_SS.txt || status=1; \
	scripts/expect_failure.sh crossing_spread '^clk_core>clk_half in func at SS: .* over 80 ps' \
	  python3 scripts/clock_verdict.py crossing $(OWN_CASES_DIR)/clock_late_half_tree.func_SS.txt || status=1; \
	exit $$status

own-negative-slvt:
	@CHECK_DB=$(OWN_SLVT_DB) CASE_DB=$(OWN_CASES_DIR)/slvt_swapped_cells.odb timeout 10m $(OWN_OPENROAD) \
	  tests/cases/slvt_swapped_cells.tcl > $(OWN_CASES_DIR)/slvt_swapped_cells.log 2>&1 || true
	@scripts/expect_failure.sh slvt_share '^FAIL slvt_share: [0-9.]+ %' \
	  env CHECK_DB=$(OWN_CASES_DIR)/slvt_swapped_cells.odb $(OWN_OPENROAD) scripts/slvt_share.tcl

own-negative-four-state:
	@scripts/expect_failure.sh four_state 'unknown control outputs' \
	  scripts/four_state.sh rtl rtl $(OWN_CASES_DIR)/four_state $$(cat tests/cases/four_state_without_div_sync.args)

own-negative-scan:
	@{ CHECK_DB=$(OWN_SCAN_DB) CASE_DB=$(OWN_CASES_DIR)/scan_skipped_register.odb timeout 10m $(OWN_OPENROAD) \
	     tests/cases/scan_skipped_register.tcl && \
	   CHECK_DB=$(OWN_CASES_DIR)/scan_skipped_register.odb NETLIST=$(OWN_CASES_DIR)/scan_skipped_register.v \
	     timeout 10m $(OWN_OPENROAD) scripts/write_netlist.tcl; } > $(OWN_CASES_DIR)/scan_skipped_register.log 2>&1 || true
	@scripts/expect_failure.sh scan_shift 'shifts through [0-9]+ registers, the flow stitched' \
	  scripts/scan_shift.sh $(OWN_CASES_DIR)/scan_skipped_register.v $(OWN_CHAIN_REPORT) $(OWN_CASES_DIR)/scan

# The chain report with the ends of two clk_core chains of equal length
# swapped, against the netlist that the report was written for.
own-negative-scan-ends:
	@mkdir -p $(OWN_CASES_DIR)
	@rm -f $(OWN_CASES_DIR)/scan_swapped_ends.rpt
	@{ python3 tests/cases/scan_swapped_ends.py $(OWN_CHAIN_REPORT) $(OWN_CASES_DIR)/scan_swapped_ends.rpt && \
	   CHECK_DB=$(OWN_SCAN_DB) NETLIST=$(OWN_CASES_DIR)/scan_swapped_ends.v \
	     timeout 10m $(OWN_OPENROAD) scripts/write_netlist.tcl; } > $(OWN_CASES_DIR)/scan_swapped_ends.log 2>&1 || true
	@scripts/expect_failure.sh scan_swapped_ends '^chain [0-9]+ (starts|ends) at .*, the flow reported' \
	  scripts/scan_shift.sh $(OWN_CASES_DIR)/scan_swapped_ends.v $(OWN_CASES_DIR)/scan_swapped_ends.rpt \
	  $(OWN_CASES_DIR)/scan_ends

# The abstract of the views with M9 blocked over the whole outline, as
# write_abstract_lef writes it, and with one VDD strap on M9 moved 0.2 um.
OWN_ABSTRACT_CASES := abstract_m9_blocked abstract_strap_shifted

own-negative-abstract:
	@mkdir -p $(OWN_CASES_DIR)
	@for case in $(OWN_ABSTRACT_CASES); do \
	  rm -f $(OWN_CASES_DIR)/$$case.lef; \
	  python3 tests/cases/$$case.py $(OWN_VIEWS)/wfm_tile.lef $(OWN_CASES_DIR)/$$case.lef > $(OWN_CASES_DIR)/$$case.log 2>&1 || true; \
	done
	@status=0; \
	scripts/expect_failure.sh abstract_m9_blocked '^M9: OBS at .*the keep-outs give none' \
	  python3 scripts/check_abstract.py $(OWN_CASES_DIR)/abstract_m9_blocked.lef $(FLOW_DIR)/6_final.def || status=1; \
	scripts/expect_failure.sh abstract_strap_shifted '^M9 VDD: DEF strap metal missing from the LEF pin' \
	  python3 scripts/check_abstract.py $(OWN_CASES_DIR)/abstract_strap_shifted.lef $(FLOW_DIR)/6_final.def || status=1; \
	exit $$status

.PHONY: own-checks own-clock-reports own-clock-skew own-crossing-spread own-insertion-delay own-slvt-share \
	own-four-state own-scan-shift own-abstract own-checks-negative own-negative-clocks own-negative-slvt \
	own-negative-four-state own-negative-scan own-negative-scan-ends own-negative-abstract
