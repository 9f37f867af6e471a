s/return (19.0 > 6.0 - edges + fab_cycles ? 19.0 : 6.0 - edges + fab_cycles) + fab_cycles;/return (40.0 > 6.0 - edges + fab_cycles ? 40.0 : 6.0 - edges + fab_cycles) + fab_cycles;/
