eco: no net eco_bad_missing
