# ============================================================================
# derates.sdc  Pasubio-RX on-chip variation derates
# ============================================================================

# Cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The memories have a typical view only, so they get twice the derate.
set memories [get_cells -hierarchical -filter {ref_name =~ fake*}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late  1.10 $memories
