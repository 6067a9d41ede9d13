# Shifts one VDD strap on M5 by 0.108 um in the special nets.
s/NEW M5 120 + SHAPE STRIPE ( 152772 1327 ) ( 152772 88853 )/NEW M5 120 + SHAPE STRIPE ( 152880 1327 ) ( 152880 88853 )/
