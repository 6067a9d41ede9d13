# expect: unparsed line
2s/srcs:/sources:/
