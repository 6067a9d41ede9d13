# expect: cannot read 'path sram_read 1 none'
0,/^path sram_read 1 /s/^path sram_read 1 .*/path sram_read 1 none/
