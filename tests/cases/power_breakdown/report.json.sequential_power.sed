s/"sequential_power_mw": \([0-9]\)/"sequential_power_mw": 1\1/
