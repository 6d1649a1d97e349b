read_sdc $::env(FLOW_FUNC_SDC)

# The layout is timed with scan_en free, so that shift paths get their hold
# repair beside the functional ones. Its setup paths are left out: scan_en is
# constant in functional mode and has a 5 ns cycle in shift.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
