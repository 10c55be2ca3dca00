# ===========================================================================
# search_isolation_open.sed  Lock search input passed through unmasked
# ===========================================================================

s/^  assign search_input = cut\[CUT_BITS-1:CUT_BITS-135\] & {135{search_enable}};$/  assign search_input = cut[CUT_BITS-1:CUT_BITS-135];/
