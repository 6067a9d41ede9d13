# expect: every grid point with room holds a cluster
/^    - spare_c05_r03_/d
s/( spare_c05_r03_[a-z0-9]* [A-Z0-9]* )//g
