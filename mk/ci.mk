# CONTINUOUS INTEGRATION
# The function checks, the reference model, the clock phase simulation, the
# flow through placement with its checks, and each check's bad input.
CI_DIR ?= build/ci

ci:
	bash scripts/ci.sh $(CI_DIR) $(THREADS)

floorplan-check: $(FLOW_DIR)/4_place.odb
	timeout 30m $(OPENROAD) scripts/check_floorplan.tcl

.PHONY: ci floorplan-check

# PICTURES
# doc/images/wfm_tile_place.png is a copy of this picture from the run that the
# README names.
picture-place: $(FLOW_DIR)/4_place.odb
	QT_QPA_PLATFORM=offscreen timeout 10m $(OPENROAD) flow/picture_place.tcl

.PHONY: picture-place
