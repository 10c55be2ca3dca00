# ============================================================================
# views.sdc  Functional constraints for the block's own timing views
# ============================================================================

# Same as the functional mode, without port drivers
set ::views_without_drivers 1
source [file join [file dirname [info script]] func.sdc]
