# Final report set-up

source $::env(FLOW_DIR)/setup.tcl

# Give M8 and M9 resistance, so that the grid's drop analysis can run
set_top_layer_rc
