# ============================================================================
# synth.tcl  gatesyn script for pasubio_rx
# ============================================================================
#
# Run from the repository root by tools.mk, which passes the settings in the
# environment: SYNTH_TOP, SYNTH_RTL, SYNTH_SDC, SYNTH_OUT, SYNTH_VT,
# SYNTH_PARAMS, SYNTH_KEEP, SYNTH_THREADS and PLATFORM_DIR.

set top        $env(SYNTH_TOP)
set out        $env(SYNTH_OUT)
set lib_dir    $env(PLATFORM_DIR)/lib/NLDM
file mkdir $out

set_thread_count $env(SYNTH_THREADS)

# ============================================================================
# Libraries
# ============================================================================

# Slow corner only. Every Vt named is offered to the mapper, and the macros'
# Liberty comes last because the first file sets the units.
foreach vt $env(SYNTH_VT) {
    foreach family {AO INVBUF OA SEQ SIMPLE} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${family}_${vt}_SS_nldm_2*.lib*]
    }
}
read_liberty [list $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram_256x64.lib]

# The platform's bar on its smallest cells, the scan cells that replace the
# flip-flops after floorplan, and every register without a scan twin.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF* ICG*
    DFFHQx4_* DFFL* DFFASRHQN* DHL* DLL*
}

# ============================================================================
# Design
# ============================================================================

set parameters {}
foreach setting $env(SYNTH_PARAMS) {
    lappend parameters -parameter $setting
}
read_rtl -top $top {*}$parameters $env(SYNTH_RTL)

# Units kept apart only for counting cells by unit
if {$env(SYNTH_KEEP) ne ""} {
    set_keep_hierarchy $env(SYNTH_KEEP)
}

# Registers keep their names and stay even where constant or equal, so that
# the RTL check at sign-off can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $env(SYNTH_SDC)

# Instantiated clock gates stay, also those whose enable is constant.
set clock_gates [get_cells -hierarchical -filter {ref_name =~ ICG*}]
if {[llength $clock_gates]} {
    set_dont_touch $clock_gates
}

# Each reset synchronizer's test-mode bypass is kept as a net, so that the
# asynchronous reset pin cannot be merged into the logic of the registers
# that it clears. Merged, it reached lane 0's registers of the 1.25 GHz
# grade through terms that test_mode does not block (sign-off's crossings
# check, release run r24).
set bypass_nets [get_nets -hierarchical u_rst_*.bypass]
if {[llength $bypass_nets] != 6} {
    error "expected the bypass nets of 6 reset synchronizers, found [llength $bypass_nets]"
}
set_dont_touch $bypass_nets

# ============================================================================
# Synthesis
# ============================================================================

synthesize -stages $out/stages

# ============================================================================
# Results
# ============================================================================

write_netlist $out/$top.v
report_results              > $out/results.txt
report_cell_usage -flat     > $out/cells.txt
report_cell_usage           > $out/cells_by_unit.txt
report_estimate             > $out/estimate.txt
report_checks -path_count 8 > $out/paths.txt
write_register_record $out/registers.tsv
