/^  PIN hrdata\[5\]$/,/^  END hrdata\[5\]$/s/DIRECTION OUTPUT/DIRECTION INPUT/
