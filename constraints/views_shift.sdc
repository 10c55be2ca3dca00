# ============================================================================
# views_shift.sdc  Scan shift constraints for the block's own timing views
# ============================================================================

# Same as the shift mode, without port drivers
set ::views_without_drivers 1
source [file join [file dirname [info script]] shift.sdc]
