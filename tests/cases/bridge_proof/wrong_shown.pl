# The core waits for its own level instead of the fabric's copy, so it sees itself at once.
s/    \.d   \(fab_core_in_reset\),\n    \.q   \(shown_seen\)/    .d   (core_held),\n    .q   (shown_seen)/ or die "shown synchronizer not found\n";
