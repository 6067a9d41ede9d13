# expect: special nets: 2 and 2, 1 differ
/^    - VDD /,/;$/s/^      NEW M4 0 + SHAPE STRIPE ( 71772 176400 ) VIA45_1_2_58_58$/      NEW M4 0 + SHAPE STRIPE ( 71820 176400 ) VIA45_1_2_58_58/
