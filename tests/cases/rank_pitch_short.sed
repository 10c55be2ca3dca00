# ===========================================================================
# rank_pitch_short.sed  Rank probe headers placed 131 bits apart
# ===========================================================================

s/^      int first = SEARCH_START + 132 \* k + offset;$/      int first = SEARCH_START + 131 * k + offset;/
