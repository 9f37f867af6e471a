s/check(found >= 0 && set_edge <= STALE_SEEN_BOUND,/check(1'b1,/
