s/\("build\/[a-z_/]*\/final\.gds": "\)[0-9a-f]\{8\}/\1deadbeef/
