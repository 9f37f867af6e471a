/timing_type : rising_edge;/,/cell_fall/s/values("1\([0-9][0-9]\)\./values("9\1./
