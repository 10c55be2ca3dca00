# ============================================================================
# flow.sdc  Pasubio-RX constraints for placement and routing
# ============================================================================

source [file join [file dirname [info script]] functional.sdc]

# ============================================================================
# Test controls
# ============================================================================

# scan_en and test_mode are left free so that repair sees the shift paths,
# including those behind the clock gates. They are anchored to core_clk, whose
# port carries scan_clk in test, and change only while scan_clk is held, so
# half a scan period bounds them to every domain.
set test_controls [get_ports {scan_en test_mode}]
set_input_delay 0 -clock core_clk $test_controls

# Static test controls, bounded by half a scan period
set_max_delay [expr {$scan_period / 2}] -ignore_clock_latency -from $test_controls
# Static test controls, hold not timed
set_false_path -hold                     -from $test_controls

# On-chip variation
source [file join [file dirname [info script]] derates.sdc]
