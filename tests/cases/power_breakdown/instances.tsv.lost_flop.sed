0,/\tSDF/{/\tSDF/d}
