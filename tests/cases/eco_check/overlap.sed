# expect: the placement check failed
s/^    - spare_c05_r05_inv1 INVx2_ASAP7_75t_L + FIXED ( 82080 84240 ) N ;/    - spare_c05_r05_inv1 INVx2_ASAP7_75t_L + FIXED ( 81918 84240 ) N ;/
