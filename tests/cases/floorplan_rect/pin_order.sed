# expect: each interface in bus order along its edge
/^    - sym_out_data\[0\] + NET/{
s/\[0\]/[1]/g
b
}
/^    - sym_out_data\[1\] + NET/s/\[1\]/[0]/g
