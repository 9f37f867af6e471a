s/block_abort ? 4'd15 : flush_count/block_abort ? 4'd14 : flush_count/
