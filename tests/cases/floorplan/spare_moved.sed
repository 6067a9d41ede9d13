# expect: every cluster on the
/^    - spare_c03_r02_nand0 /s/FIXED ( \([0-9]*\) [0-9]* )/FIXED ( \1 0 )/
