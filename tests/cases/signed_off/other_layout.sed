s/\("build\/[a-z0-9_/]*\/final\.gds": "\)[0-9a-f]\{8\}/\1deadbeef/
