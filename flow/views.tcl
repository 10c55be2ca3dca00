# ===========================================================================
# views.tcl  Hand-off views of the routed block for one corner
# ===========================================================================

# Libraries of this corner only, so that the timing model gets its delays
suppress_message STA 1212
foreach lib $::env(VIEW_LIBS) {
    read_liberty $lib
}
read_db $::env(VIEW_ODB)

# ---------------------------------------------------------------------------
# Timing model of one mode
# ---------------------------------------------------------------------------

# The constraints are read as sign-off reads them, on the built tree and
# between two reads of the parasitics, because a load that they set reaches
# the nets only with the second read.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

# The writer puts the constraints' derates into the setup and hold arcs
# only. The late and early models derived from this one derate the
# clock-to-output arcs and clock tree paths too.
set view_library $::env(VIEW_LIBRARY)
set view_file $::env(VIEW_DIR)/$view_library.lib
write_timing_model -library_name $view_library $view_file

# The writer gives the area of the cells inside. The model carries the
# outline instead, which is what the block takes in the chip.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set outline [format %.3f [expr {[[$block getDieArea] dx] * [[$block getDieArea] dy] / double($dbu) / $dbu}]]
set handle [open $view_file]
set text [read $handle]
close $handle
if {![regsub {(\n\s*cell \("pasubio_rx"\) \{\s*area : )[0-9.]+;} $text "\\1$outline;" text]} {
    error "no area of pasubio_rx in $view_file"
}
set handle [open $view_file w]
puts -nonewline $handle $text
close $handle
puts "area of pasubio_rx set to the outline, $outline um2"

