# ===========================================================================
# mutant_marker_err_valid.sed  Failed marker checks in ALIGNED never counted
# ===========================================================================

s/^      ev_marker_err <= (aligned & blk_valid & marker_fail & ~ev_marker_err) | spread_fault;$/      ev_marker_err <= (aligned \& 1'b0 \& marker_fail \& ~ev_marker_err) | spread_fault;/
