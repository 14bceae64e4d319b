# ============================================================================
# flow.sdc
# Functional constraints as the flow reads them
# ============================================================================

source $::env(FUNC_SDC)

# Sign-off holds scan_en and test_mode at 0 in this mode. The flow frees them,
# so that placement and repair also time the scan enable and the shift paths.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
