# expect: every spare cell fixed
/^    - spare_c03_r02_xor /s/+ FIXED/+ PLACED/
