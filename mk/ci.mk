# CONTINUOUS INTEGRATION
# The function checks, the reference model, the clock phase simulation, the
# flow through placement with its checks, and each check's bad input.
CI_DIR ?= build/ci

ci:
	bash scripts/ci.sh $(CI_DIR) $(THREADS)

floorplan-check: $(FLOW_DIR)/4_place.odb
	timeout 30m $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: ci floorplan-check
