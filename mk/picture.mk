# README PICTURE
# A small view of the routed database for the README: the macro band, the
# cells as a density shading and the clock trees by clock. The full routed
# view stays $(FLOW_DIR)/6_final.png.
readme-picture: $(FLOW_DIR)/6_final_readme.png

$(FLOW_DIR)/6_final_readme.txt: $(FLOW_DIR)/6_final.odb flow/picture_readme.tcl
	@mkdir -p $(LOGS)
	timeout 20m $(OPENROAD) flow/picture_readme.tcl 2>&1 | tee $(LOGS)/6_final_readme.log

$(FLOW_DIR)/6_final_readme.png: $(FLOW_DIR)/6_final_readme.txt flow/picture_readme.py
	timeout 10m klayout -zz -rd geometry=$< -rd png=$@ -r flow/picture_readme.py

.PHONY: readme-picture
