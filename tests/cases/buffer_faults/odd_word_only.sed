# the pair is written only when its odd word is valid, so a block's closing even word is lost
s/(wr_valid || last_valid) && write_addr\[0\]/wr_valid \&\& write_addr[0]/g
