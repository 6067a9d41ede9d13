# expect: 660 rows of 660 across the core width, cut only at the SRAM halos (1 off
s/^\(ROW ROW_10 asap7sc7p5t 1080 3780 N DO\) 2098 /\1 2000 /
