# ===========================================================================
# lane_link_clock_stuck.sed  Stopped lane clock never starts again
# ===========================================================================

/rule "lane clock starts"/,/==>/ s/^    !lane\[i\].clock & lane\[i\].count < QUEUE$/    false \& !lane[i].clock \& lane[i].count < QUEUE/
