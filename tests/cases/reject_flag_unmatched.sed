# ===========================================================================
# reject_flag_unmatched.sed  RECT_REJECT set by the control reset alone
# ===========================================================================

s/^      int_status <= (int_status & ~int_clear_bits) | int_event;$/      int_status <= (int_status \& ~int_clear_bits) | int_event | {3'b000, ctl_rst_seen, 4'b0000};/
