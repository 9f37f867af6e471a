/$test$plusargs("reset_end")) core_reset_end_short();$/d
