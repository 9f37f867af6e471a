/^  SIZE /d
