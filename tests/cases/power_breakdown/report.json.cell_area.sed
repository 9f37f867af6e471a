s/"cell_area_um2": \([0-9]\)/"cell_area_um2": 9\1/
