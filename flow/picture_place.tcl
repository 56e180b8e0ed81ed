source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)

# PLACED LAYOUT PICTURE
# Cells and macros only. At 0.25 um a pixel a cell row is about one pixel,
# the coarsest scale at which the viewer still draws cells.
read_kit
read_db $flow_dir/4_place.odb
save_image -resolution 0.25 -display_option {{Nets/*} false} -display_option {{Layers/*} false} [file normalize $flow_dir/4_place.png]
