# Hand-off constraints fault, appended to a shift mode hand-off SDC

# Hold the test inputs at their ports again, as constraints/shift.sdc does,
# which stops the clocks at every clock gate in OpenSTA
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
