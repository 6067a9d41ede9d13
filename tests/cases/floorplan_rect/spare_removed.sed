# expect: 56 spare clusters for the 57 grid points with room
/^    - spare_c05_r03_/d
s/( spare_c05_r03_[a-z0-9]* [A-Z0-9]* )//g
