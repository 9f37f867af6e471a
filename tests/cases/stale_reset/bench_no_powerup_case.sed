s/else stale_powerup_case();/else power_up();/
