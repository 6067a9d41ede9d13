# expect: die area
s/^DIEAREA ( 0 0 ) ( 115452 180360 ) ;/DIEAREA ( 0 0 ) ( 115560 180360 ) ;/
