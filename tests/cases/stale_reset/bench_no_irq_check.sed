s/check(irq_edge >= 0 && irq_edge <= STALE_SEEN_BOUND + 1,/check(1'b1,/
