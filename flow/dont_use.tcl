set_dont_use $::env(LAYOUT_DONT_USE)
