# Trial edit: extraction in the routed database's session

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(TRIAL_RCX_RULES)
puts "TRIAL extracted in this session"
