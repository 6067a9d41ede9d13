# expect: the router counted 3
1,3d
