# ===========================================================================
# drop_spread_unset.sed  Highest drop count of the search starts never set
# ===========================================================================

s/^        if (result.drops > drop_spread\[1\])$/        if (result.drops < drop_spread[1])/
