# expect: 200 signal pins on their sides
/^    - sym_in_data\[5\] + NET/,/FIXED/s/FIXED ( 42 [0-9]* ) N/FIXED ( 30000 180318 ) N/
