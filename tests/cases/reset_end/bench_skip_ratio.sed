s/for (int r = 0; r < 4; r++) begin/for (int r = 0; r < 3; r++) begin/
