# expect: every spare gate input and spare flop data input on its cluster
s/( spare_c03_r02_nand0 B ) //
