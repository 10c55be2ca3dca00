# ===========================================================================
# lane_link_early_clear.sed  Read side reset before every acknowledgment
# ===========================================================================

/^rule "core resets read side"/,/^==>/ s/forall i : lane_t do core.ack\[i\] end/exists i : lane_t do core.ack[i] end/
