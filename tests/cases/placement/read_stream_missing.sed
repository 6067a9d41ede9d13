# expect: finds no read stream net on the SRAMs
/^stream read /d
