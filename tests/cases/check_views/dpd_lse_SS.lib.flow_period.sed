/timing_type : minimum_period;/,/}/s/values("[0-9.]*")/values("810.531")/
