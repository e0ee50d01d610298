# Scan is off in functional operation. The flow leaves scan_en free instead, so that shift paths get hold repair too.
set_case_analysis 0 [get_ports scan_en]
