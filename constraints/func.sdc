# ============================================================================
# func.sdc  Pasubio-RX functional mode for sign-off
# ============================================================================

# Test controls held low in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] functional.sdc]

# On-chip variation
source [file join [file dirname [info script]] derates.sdc]
