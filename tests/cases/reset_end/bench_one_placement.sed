s/end_setting(pulses\[p\], 12);/end_setting(pulses[p], 1);/
