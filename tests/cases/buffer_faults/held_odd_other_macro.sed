# the held odd word is taken from the other macro
s/macro_rdata\[hold_macro\]/macro_rdata[!hold_macro]/
