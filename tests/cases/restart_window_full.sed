# ===========================================================================
# restart_window_full.sed  Mid-stream search starts reach the end of the window
# ===========================================================================

s|^      int        last_word  = (window_blocks - (searcher.schedule + lock_count - 1)) \* 132 / 40;$|      int        last_word  = window_blocks * 132 / 40;|
