# ===========================================================================
# tracker_top_busy.sed  Top confirm tracker never offered to a pass
# ===========================================================================

s/^      free_rank\[t\] = tracker_hit\[t\] ? '0 : free_cursor;$/      free_rank[t] = (tracker_hit[t] || (t == TRACKERS - 1)) ? '0 : free_cursor;/
