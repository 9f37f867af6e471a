/^set_case_analysis/d
