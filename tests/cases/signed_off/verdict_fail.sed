s/^ "verdict": "PASS",/ "verdict": "FAIL",/
