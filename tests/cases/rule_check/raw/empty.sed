# expect: is empty
d
