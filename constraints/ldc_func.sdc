# Functional mode

# The functional mode never shifts, so the scan enable is held low. The shared file holds test mode low.
set_case_analysis 0 [get_ports scan_en]

source constraints/ldc.sdc
