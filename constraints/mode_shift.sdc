# The tester holds scan_en high for the whole shift.
set_case_analysis 1 [get_ports scan_en]
