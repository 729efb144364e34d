# ECO slew fault

# Lower the slew limit to 280 ps, so that many loads sit just under it and a
# swap to SLVT, with its larger input capacitance, pushes some of them over
source $::env(PROJECT_DIR)/constraints/func.sdc
set_max_transition 280 [current_design]
