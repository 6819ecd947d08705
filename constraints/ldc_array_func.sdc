# Functional mode of the array

# The functional mode never shifts and never holds a domain out of reset, so every test control is held low.
set_case_analysis 0 [get_ports scan_en_*]
set_case_analysis 0 [get_ports test_mode_*]

source constraints/ldc_array.sdc
