s/\("build\/dpd_lse\/final\.gds": "\)[0-9a-f]\{8\}/\1deadbeef/
