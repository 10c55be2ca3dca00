# ===========================================================================
# lane_link_no_align.sed  Core never loads the read addresses
# ===========================================================================

/^rule "core aligns"/,/^==>/ s/^  !core.reset & core.state = ALIGN$/  false \& !core.reset \& core.state = ALIGN/
