# ============================================================================
# views_sdc_session.tcl  Worst slack of one hand-off SDC at one corner
# ============================================================================

if {[catch {
    foreach lib $::env(READBACK_LIBS) {
        read_liberty $lib
    }
    read_verilog $::env(READBACK_NETLIST)
    link_design pasubio_rx

    read_sdc $::env(READBACK_SDC)
    read_spef $::env(READBACK_SPEF)

    # Timed as sign-off times the block
    set_propagated_clock [all_clocks]
    set_operating_conditions -analysis_type on_chip_variation
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled 1

    report_parasitic_annotation
    puts "SLACK setup [format %.4f [worst_slack -max]]"
    puts "SLACK hold [format %.4f [worst_slack -min]]"
    report_checks -path_delay max -digits 3
    report_checks -path_delay min -digits 3
}]} {
    puts "ERROR $::errorInfo"
    exit 1
}
